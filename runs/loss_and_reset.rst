Loss and reset mends (R37)
==========================

Four faults of the design were mended in the RTL and the power intent, and both levels were laid out and
signed off again in one build folder that started empty (R37). The tile's RTL did not change, and its layout
came out as in R36. The faults, as the bench runs of commit e2ee5a0 showed them on the RTL before the mend:

- A loss of VDD_ST that the power controller took in the cycle of a ``START`` reached the sequencer together
  with the start, in the idle state, and was dropped. The frame then waited for clamped tiles: ``BUSY``
  stayed 1 for good (loss 8 cycles after ``reg_req``, STATUS 0xB after powering up again).
- The clamps take the raw ``pwr_st_ack``, and the loss only its synchronized copy. A fall low at one rising
  edge let 63 to 64 wrong pixels out at each of eight phases, since the merge writes on tile 0's valid, and a
  fall of 0.2 ns between edges was not taken as a loss at all.
- ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` stayed high up to the fourth edge of ``core_rst_n``,
  and were unknown there at power-on in four states.
- The UPF named ``clamp_enable``, the halo store's enable, as the isolation signal of every tile output.

The mends (commit 8103151): the sequencer registers the loss and the read error apart from ``ABORT`` and starts
a frame that meets one in the idle state as aborted; an acknowledge hold that any fall clears at once gives the
loss, and the merge writes beats, and the sequencer commits the last one, only while its synchronized copy is
1; the three ports leave through a gate whose register ``core_rst_n`` clears at once; the bank enables are
kept nets that the UPF's nine strategies name. The bench (commits e2ee5a0 and f202f70) fails on the RTL before
the mend and passes on it, and the clamp check with ``--upf`` fails on the UPF and netlist before it
(``signal clamp_enable is no net of latite_ste``) and passes on them after it.

Layout trials
-------------

The top's flow is chaotic: a change of a few cells before routing moved the final slack by 20 ps either way.
Each trial ran the flow from synthesis or placement in the same folder, a few minutes a run. The sign-off
figures are partial runs with ``--only``.

======  =============================================================  ==========================================
trial   change                                                         result
======  =============================================================  ==========================================
R37a    the three ports gated by ``core_rst_n`` itself                 global route -81.7 ps: ``core_rst_n`` to
                                                                       ``pix_valid`` took 491.7 ps across the die
                                                                       against 410 ps (680 less the 270 ps budget)
R37b    the three port registers cleared by ``core_rst_n``             global route -41.1 ps: the registers leave
                                                                       the chains, and their data pins took hold
                                                                       buffers in shift mode
R37c    gate registers beside the ports (``read_open``,                final -30.0 ps (``pix_ready``); the ECO
        ``stream_open``)                                               took -8.0 ps to -30.0 ps
R37d    the hold and its first stage held beside the pin in the SW     global route -52.3 ps; at the clock tree
                                                                       ``pwr_st_ack`` to tile 3's clamps took
                                                                       22 buffers and 580 ps, -142.1 ps
R37e    the handshake pins below the middle channel of the south row   final +3.0 ps; sign-off slack passes,
                                                                       crossings fail (two unlisted), clock slew
                                                                       65.3 ps at TT (at most 60)
R37f    a moved port register over 60 ps of clock slew goes back;      final +9.8 ps; seven groups of sign-off
        crossings listed                                               pass, setup +6.5 ps, hold +7.9 ps
R37g    the hold and its first stage held beside the pin               final -10.9 ps; sign-off setup -5.5 ps,
                                                                       ``axi_rdata[144]``, seven hold buffers
R37h-j  the ECO takes hold buffers off inputs with hold to spare       sign-off setup -5.5 to -6.1 ps, 29 to 67
                                                                       ends
R37k    the hold's clear on a buffer of its own beside the pin         global route -42.5 ps; routed with the
                                                                       limit lowered for the trial, sign-off's
                                                                       extraction found that net open
======  =============================================================  ==========================================

R37a and R37b settled the port gates. A gate on ``core_rst_n`` is an asynchronous path that has to cross the
die inside the output budget, and a register cleared by ``core_rst_n`` has no scan twin in the kit, so its
functional data pin is timed in shift mode and padded there. A gate register of its own, cleared at once and
opened with its unit, keeps both the scan flops and the budgets.

R37d and R37e moved the handshake. The loss must close every bank at once, and from the SW corner the
repaired net needed 580 ps to the east banks, most of the 680 ps bound. Below the middle channel the farthest
bank is half the die away. R37e's clock slew came from the port register balancing: five registers moved to a
leaf whose other sinks stood 73 um away and saw 73.3 ps at SS. R37f sends such a move back.

R37g to R37k tried to give the merge's drop the order that it needs: the hold's first synchronizer stage has
to take a fall no later than the merge's edge registers. With both cells held beside the pin the top missed
setup by 5.5 to 6.1 ps in sign-off on the read port's data inputs, whose hold buffers the ECO's port repair
had swapped to slower cells, and the ECO's cleanup of hold buffers did not reach them (in its own extraction
those paths met). A buffer of its own for the hold's clear gave a net that sign-off could not extract. The flow
went back to R37f (commit 54fcf50), and the order stays open (``loss_order``, below).

Run R37
-------

The build folder started empty at commit 8c6f32b with the tile, whose inputs did not change later. The tile's
whole sign-off ran at commit 0e948b2 and the top's at commit 066787c, which holds the flow of R37f; the top's
layout was made again at that commit, figure for figure. The tile's sign-off ran the bench before the new
tests were merged into the ``power`` and ``reset_core`` runs (commit f202f70), which the tile's bench list
names.

::

    SIGNOFF PASS ste_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS latite_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.013496 ns (at least 0), axi_rdata[52] to u_fetch.port_data[52]$_DFF_P_/D
    hold/func/FF 0.012285 ns (at least 0), axi_rdata[213] to u_fetch.port_data[213]$_DFF_P_/D
    ir drop/VDD pass 1.3926 % (at most 1.8), 9.75 mV at clkbuf_12_0__f_core_clk (26.946, 110.43)
    loss order SS: margin -452.3 ps FAIL
    loss order FF: margin -221.1 ps FAIL

=================================  ======================  ======================
figure                             R36b                    R37
=================================  ======================  ======================
top sign-off                       PASS                    PASS
setup at SS, hold at FF            +9.2 ps, +8.4 ps        +13.5 ps, +12.3 ps
router's final setup, hold         +5.8 ps, +7.5 ps        +9.8 ps, +10.7 ps
drop of VDD, VSS, VDD_ST           1.488, 1.524, 0.564%    1.393, 1.449, 0.564%
flat timing, setup and hold        -1.8 ps, -0.1 ps        +3.4 ps, +8.7 ps
insertion, skew (flat, SS)         624.2 ps, 49.1 ps       619.4 ps, 38.4 ps
four-state runs, final netlist     pass                    fail on scan_out[17]
loss order                         not checked             -452.3 ps, -221.1 ps
=================================  ======================  ======================

The partial sign-off of the same layout in trial R37f gave +6.5 ps of setup and +7.9 ps of hold, and the
whole run +13.5 ps and +12.3 ps; the difference was not looked into. Flat timing now passes, so it left the
pending list. The four-state runs on the final netlist fail on ``scan_out[17]``, which became the end of a
register that takes ``reg_wdata``, unknown from the bench outside a write, when the chain order followed the
new pin places. The loss-order check (``make loss-order``, written in this round) fails at both corners: the
fall reaches the hold's clear through the repair's buffer chain along the net, repair cloned the hold, and
the first stage stands 250 um away. Both stand in the pending list. The hand-off views were not written from
R37, and the drop at the peak load was not run on R37's top.

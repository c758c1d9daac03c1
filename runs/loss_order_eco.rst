Loss order and the reg_clk chain's end (R38)
============================================

Run R37 left two of the project's own checks failing on the top's layout. The loss-order check found that the
acknowledge hold's first synchronizer stage took a fall of ``pwr_st_ack`` 452.3 ps (SS) and 221.1 ps (FF)
after the output merge's first edge register took it through the clamps. The four-state runs on the final
netlist failed on ``scan_out[17]``, because the ``reg_clk`` chain ended on ``u_reg_bridge.wdata_hold[7]``,
which samples ``reg_wdata`` at every ``reg_clk`` edge, and the four-state bench drives ``reg_wdata`` unknown
outside a write.

In R37 the hold itself stood beside the pin, but its clear hung on the eighth buffer of the chain that repair
built from the pin up the channel between tiles 6 and 5 and along the spine (350.7 ps after the pin at SS),
and its first stage and the NOR gate in front of it stood with the power controller, 250 um further west.

Trials
------

Each trial changed the top's flow and ran it from the changed stage. R38b and R38c ran the ECO stage on R37's
own routed database, R38d to R38f on the same database made again in the build folder of R38, whose stages up
to routing gave R37's figures exactly.

======  ===========================================================  ===========================================
trial   change                                                       result
======  ===========================================================  ===========================================
R38a    placement: the hold, the first stage and their data gates    final -32.8 ps (``pix_ready`` to
        held beside the pin, the clear alone on the port buffer      ``u_out_merge.pix_data``); global route
        with one more buffer for the rest of the net, and the        -74.6 ps against -45.7 ps in R37, and the
        chain's end chosen off the data ports                        ECO did not recover it
R38b    ECO: the registers and the cells that drive their data       final -586.6 ps: the hold's data pin is fed
        pins moved beside the port buffer                            through buffers, so its gate stayed with the
                                                                     controller, repair strung up to six BUFx2
                                                                     cells on the new 250 um nets, and setup
                                                                     repair set that end apart
R38c    ECO: the registers and the gates behind those buffers moved  final +2.9 ps and +10.9 ps; sign-off's slack
        beside the last buffer before the net first branches in     +6.6 ps and +12.4 ps; loss order +17.0 ps
        the spine, the clear on its output, the six buffers between  (SS) and +30.2 ps (FF); the four-state runs
        the moved cells taken out; the chain's end moved off the     pass; in the whole sign-off that followed,
        data ports                                                   124.0 ps of clock slew at the first stage
R38d    R38c with the clock leaves read before the cells move        clock slew 61.2 ps at ``clamp_open[7]``
                                                                     (leaf 21.1 um away); loss order -23.9 ps
R38e    R38d with the cells beside the port buffer                   final +2.8 ps and +10.9 ps; sign-off's
                                                                     slack and clocks pass (+6.6 ps, +11.7 ps);
                                                                     loss order +81.9 ps (SS), +58.3 ps (FF);
                                                                     whole sign-off PASS, flat timing -4.4 ps
R38f    R38e, and an input that still misses after the ECO's walk    final +9.8 ps and +10.9 ps; whole sign-off
        along its port's chain gets the cells of its worst path      PASS (+15.5 ps, +12.4 ps); flat timing
        swapped to the super-low threshold while hold holds          +9.7 ps; this is run R38
======  ===========================================================  ===========================================

R38a showed again how chaotic the top's flow is before routing: a change of eight cells near the south edge
moved the global route from -45.7 ps to -74.6 ps. The path that missed was ``pix_ready`` to the stream's
output registers, which carried hold buffers from earlier stages, two of them BUFx2 cells of the R
flavour on the shared tree at 52 and 54 ps each at SS, while the final layout met hold on those ends by 48.0 ps
at FF. The layout before routing was therefore left as in R37, and both changes went into the ECO stage, so
that the repairs that follow see them.

R38b moved the registers to the pin but not the gate in front of the hold's data pin, which R37 reached
through a chain of buffers. The path into that pin then crossed the 250 um between the pin and the controller
twice, the ECO's design repair strung weak buffers on the new nets, and setup repair set that end apart as an
outlier (-579.6 ps). From R38c on, the search for a data pin's driver walks through buffers, and the buffers
between moved cells are taken out.

R38c put the cells where the net first branches in the spine, 123.7 ps after the pin at SS in R37's
extraction. The whole sign-off of that layout failed on clock slew: the leaves were read after the cells
had moved, so the registers' old leaf at the controller seemed to have a sink 1.6 um away. With the leaves read
first (R38d), the nearest leaf stood 21.1 um away, its far sink ``clamp_open[7]`` saw 61.2 ps at TT, and its
clock was early enough that the first stage took the fall 23.9 ps after the merge's edge registers once the
5% derates were applied to both clocks. Beside the port buffer (R38e) the fall reaches the first stage 140.5 ps
after the pin instead of 250.6 ps, and the nets that now cross to the controller cross once, which the ECO
repairs.

R38e's whole sign-off passed (29 checks, setup +6.6 ps, hold +11.7 ps), and so did every own check but flat
timing, which missed by 4.4 ps at SS on one end, ``axi_arready`` to ``u_fetch.ar_valid``. That path ran from
the port through two buffers, a gate and then two hold buffers of the R flavour (``hold44135`` and
``hold44136``, 40 ps each at SS) that the route stage had added. The ECO's threshold swap walks only the chain
of single-load cells from the port, which ends at the gate, so the ECO's timing of that end against the tile's
clock stayed at -9.9 ps after every repair. R38f adds a second walk along the worst path of each input that
still misses.

::

    Startpoint: axi_arready (input port clocked by core_clk)
    Endpoint: u_fetch.ar_valid$_DFF_P_
         1    0.65    9.45   23.16  980.92 v hold24307/Y (BUFx3_ASAP7_75t_SL)
         1    2.35   11.58   18.92  999.84 v hold12105/Y (BUFx3_ASAP7_75t_SL)
         2   12.25   14.53   18.30 1018.14 v rebuffer877/Y (BUFx12f_ASAP7_75t_SL)
         1    0.66   14.52   39.60 1057.75 v _51971_/Y (AO32x1_ASAP7_75t_SL)
         1    0.54   14.91   40.38 1098.13 v hold44135/Y (BUFx4_ASAP7_75t_R)
         1    0.68   15.22   40.80 1138.93 v hold44136/Y (BUFx4_ASAP7_75t_R)
         1    0.55    8.11   17.62 1156.55 v hold24322/Y (BUFx3_ASAP7_75t_SL)
                                     -4.42   slack (VIOLATED)

The place stage still puts the hold beside the pin, and the ECO moves it with the other cells, since a
change before routing gives a new layout.

The ``reg_clk`` chain's last registers that sample ``reg_wdata``, ``reg_addr``, ``reg_write`` or the read
data move to the chain's start by three pin reconnections on the routed database, and the chain now ends on
``u_reg_bridge.req_hold``. The same rule keeps a synchronizer's first stage off a chain's end.

::

    eco: u_power_ctrl.ack_hold$_DFF_PN0_ beside load_slew11557, on clknet_leaf_27_core_clk 13.8 um away
    eco: 4 cells of the acknowledge hold beside load_slew11557, 6 buffers between them taken out
    eco: 2 registers that take data ports move from the end to the start of the chain to scan_out[17],
      which now ends on u_reg_bridge.req_hold$_SDFF_PP0_
    loss order SS: first stage u_power_ctrl.u_hold_sync.meta$_SDFF_PP0_/D at 140.5 ps after the pin
    loss order SS: earliest of 536 takers u_out_merge.edge_data[5][61]$_DFF_P_/D at 305.7 ps after the pin
    loss order SS: margin 81.9 ps PASS
    loss order FF: margin 58.3 ps PASS

Run R38
-------

The build folder started empty at commit c36f739. Synthesis, the tile's flow and views, and the top's stages
up to routing ran there once; their inputs did not change later, and the top's route stage gave R37's
figures exactly (-1.92 ps at SS, +4.18 ps at FF in the router's timing). The tile's whole sign-off ran at
c36f739. The top's first whole sign-off, on R38c's layout, failed the clock slew and was stopped. The ECO and
final stages then ran again for R38d to R38f. R38e's whole sign-off and own checks ran at commit 1ee801d, and
R38f's, which are run R38's, at commit f5f9c24.

::

    SIGNOFF PASS ste_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS latite_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.015505 ns (at least 0), axi_rdata[156] to u_fetch.port_data[156]$_DFF_P_/D
    hold/func/FF 0.012367 ns (at least 0), u_fetch.slot_low[0][2]$_SDFFE_PP0P_/QN to u_fetch.slot_low[1][4]$_SDFFE_PP0P_/SI
    ir drop/VDD 1.3923 % (at most 1.8), 9.75 mV at clkbuf_12_0__f_core_clk (26.946, 110.43)
    flat timing: PASS, summary in build/flat_timing/summary.txt
    loss order SS: margin 81.9 ps PASS
    loss order FF: margin 58.2 ps PASS

=================================  ======================  ======================
figure                             R37                     R38
=================================  ======================  ======================
top sign-off                       PASS                    PASS
setup at SS, hold at FF            +13.5 ps, +12.3 ps      +15.5 ps, +12.4 ps
router's final setup, hold         +9.8 ps, +10.7 ps       +9.8 ps, +10.9 ps
drop of VDD, VSS, VDD_ST           1.393, 1.449, 0.564%    1.392, 1.449, 0.564%
flat timing, setup and hold        +3.4 ps, +8.7 ps        +9.7 ps, +9.0 ps
insertion, skew (flat, SS)         619.4 ps, 38.4 ps       619.5 ps, 39.7 ps
four-state runs, final netlist     fail on scan_out[17]    pass
loss order, SS and FF              -452.3 ps, -221.1 ps    +81.9 ps, +58.2 ps
=================================  ======================  ======================

Every own check passes on R38: scan shift through all 18 chains of the top and both of the tile, the targets
check (SLVT 17.29% of 651,908 cells), flat timing in every mode at both corners, the drop maps, the clamp
check on both netlists and the power intent, the four-state runs on the final netlist and the loss order. The
tile's layout and sign-off give R37's figures. R38 is not a clean build of one commit, since the
top's ECO and final stages ran again at later commits. ``make handoff`` wrote the hand-off views from R38's
layouts at commit bdb575b (37 files, checked against its manifest). The drop at the stream's power was not run
on R38's top.

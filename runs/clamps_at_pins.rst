Clamps at the tile pins (R35 to R36)
====================================

Release 1.0 (R34) left the clamp check failing on the top's final netlist. Layout repair had put a VDD buffer
between 905 of the 984 tile outputs and their clamps, and such a buffer takes a floating input while VDD_ST is
off. Trials R33 to R33b had kept each clamp beside its tile pin, and each stopped at global routing on a path
from a clamp enable register through the clamps. Runs R35 to R35c were trials in scratch builds on the
synthesized netlist and floorplan of R34. R36 is the clean build that followed.

Cause
-----

Placed freely, the eight clamp enable registers stand together on one clock leaf beside the power controller
(R35 below), and each one's enable tree crosses up to half the die to its bank of 121 clamps. Hold repair then put the tile outputs' hold buffers after the clamp, which is also the end of the
enable's path. The hold buffers are needed because the top's registers see the clock later against the tile's
registers at FF than at SS, by about 40 ps on R34 (``u_out_merge.edge_data[4][13]`` at 431.4 ps against the
tile pin at 248.2 ps plus the tile's 143.7 ps of late latency at FF).

Fix
---

The place stage now sets each clamp 1.5 um outside its tile pin, marks the net between them so that no
repair may buffer it, and holds both through the timing-driven placement. Each bank's enable register and the
gate that drives its clamps stand at the middle of the bank, 4 um further into the spine. The clock tree stage
hangs each enable register on the earliest leaf within 80 um that keeps within 15 ps of the mean at both
corners. The enable tree then spans one tile edge, and the tile outputs' hold buffers after the clamp no longer
sit on a long path.

Trials
------

R35 had the clamps and the leaf choice but left the enable registers free. All eight stayed on one leaf beside
the power controller. Its clock tree missed setup by 71.8 ps, hold repair at global routing added 11,007
buffers in one round (R34: 7,070), and the stage stopped at -61.1 ps with an overflow of 1 (``pix_ready`` to
``u_out_merge.pix_data[471]``). R35a added the enable registers at the middle of their banks and ran through
the final stage.

===================================  ======================  ======================
figure                               R34                     R35a
===================================  ======================  ======================
clock tree stage, setup at SS        -33.8 ps                -33.1 ps
global route after repair            -19.1 ps, overflow 0    -24.4 ps, overflow 0
final, router's extraction, SS       -8.9 ps, TNS -0.03 ns   +7.2 ps, TNS 0
final, hold at FF                    +11.5 ps                +9.6 ps
sign-off's slack check               +3.5 ps, +11.3 ps       +12.9 ps, +8.4 ps
clamp check, final netlist           79 of 984, 1,751 faults 984 of 984, no fault
standard cell area                   10,106.5 um2            10,395.4 um2
===================================  ======================  ======================

Sign-off's figures of R35a come from ``signoff run --only slack,electrical`` on its layout, which passed both
groups. The clamp check passed on the routed and on the final netlist.

The tile grid again (R35b, R35c)
--------------------------------

R35b ran the same top flow on the tile of R34a, whose M5 straps stand 2.7 um apart. The top now reached
detailed routing at -4.3 ps, and before its ECO sign-off's extraction read +8.2 ps of setup and +1.3 ps of
hold. The ECO then times the stream ports against a tile's clock pin plus the tile's latency, which this tile
gives as 190.7 to 230.8 ps at SS and 136.7 to 162.7 ps at FF. Its hold repair on those references found 1,283
endpoints and added 1,426 buffers, and the final stage ended at -36.4 ps (TNS -9.2 ns),
from ``axi_arready`` and ``pix_ready``. R35c took the 11 ps port margin off the minimum delays, since the
tile's early latency is read with an ideal clock edge and is already low. Its final stage ended at -15.9 ps
(TNS -2.2 ns), on ``axi_rdata`` inputs with ten hold buffers each.

The output register stands behind an RVT clock gate, which took 60 to 87 ps at SS in these runs, while a gate
of the same kind took 22 ps at FF. Such registers are early against the mean at SS and late at FF, so hold
repair at FF pads the input paths that are tightest at SS. On this tile the top's tree also needed 11 delay
buffers against 9. R35d kept R35b's tile and swapped the top's
RVT clock gates for SLVT ones before the tree was built. Its clock tree stage missed by 11.5 ps (R35b: 39.5),
its global route by 22.7 ps before repair (R35b: 70.3) and by 0.03 ps after it, and it routed at -3.7 ps. The
ECO again lost setup on the port paths, and the final stage ended at -12.1 ps (TNS -0.21 ns). The balance
across the corners is not yet repaired, none of these trials went into a build, and the tile keeps its 5.4 um
straps.

Power over the stream
---------------------

Sign-off's power and drop checks ran on R35a's layout with the window of the workload's stream
(``stream_first_ns`` to ``stream_last_ns``, 744 to 3,617 ns)::

    FAIL  ir           2 of 3 items passed, 1571 s
            fail drop/VDD: 1.8676 % (at most 1.8), 13.1 mV at clock_sram_15 (26.568, 236.79)

The top's own cells drew 35.9 mW over the stream of R35a against 30.2 mW over the whole run of R34. The check gave
the tiles and memories 67.1 mW against 356.2 mW over the whole run, which was not explained, so only the VDD
figure is quoted. With the tile's 0.696% over the stream (R28s tile, 42.07 mW), both levels miss their share
at the peak load, and the item stays in signoff/pending.

Clean build R36
---------------

R36 ran ``make -j2 -k signoff`` from an empty build folder at commit cf03f64, which holds the fix of R35a, from
00:25 to 02:38 UTC (7,989 s). The top's layout equals R35a's, byte for byte in the DEF::

    SIGNOFF PASS ste_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL latite_ste (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  ir           2 of 3 items passed, 2053 s
            fail drop/VDD: 1.8636 % (at most 1.8), 13 mV at clock_sram_15 (26.568, 236.79)

The two clock buffers of the memories ``g_bank[0].g_macro[0]`` and ``g_macro[1]``, a mirrored pair that faces
one pin channel, stood side by side on one rail segment between two M5 straps, as in R34, and each drew about
18% more than there. The own checks, run after the top's sign-off failed, gave::

    PASS slvt: 17.08 % of cells by count over both levels (111853 of 654905, tile counted 8 times)
    scan shift: 18 chains at the top and 2 in the tile, all pass
    clamp check: synthesized and final netlist 984 of 984, no fault
    four-state runs on the final netlist: off and power, seeds 1 to 3, pass; both broken copies fail
    flat timing: setup -2.7 ps (func and tiles off, pix_ready to u_out_merge.pix_data[365]),
                 hold -0.6 ps at FF (u_fetch.axi_araddr[25] to its port)   FAIL

Two trials changed the top's clock tree stage to keep the memory buffers apart. R35e moved a buffer that
would stand within 2 um and four rows of another four rows along the channel, and R35f also swapped the
clock gates as in R35d. Both stopped at global routing, at -51.4 ps and -83.7 ps from ``pix_ready``, so the
clock tree stage was left as in R36 and the move went into the ECO stage, on the routed database.

ECO on the clean build (R36b)
-----------------------------

The top's ECO stage now moves, in its first round, each memory clock buffer that stands within 2 um across
and four rows of another by four rows along the pin channel, and routes its nets again (commit 43aeaa8). It
moved four buffers. R36b ran ``make flow-top gds-top`` in R36's build folder at that commit, which redid the
ECO and final stages, since only their script had changed, and then the top's whole sign-off and the own
checks. The tile and its sign-off are R36's::

    SIGNOFF PASS latite_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir  drop/VDD pass 1.4877 % (at most 1.8), 10.4 mV at clock_sram_15 (26.568, 236.79)

=================================  ======================  ======================  ======================
figure                             R34                     R36                     R36b
=================================  ======================  ======================  ======================
top sign-off                       PASS                    FAIL (ir)               PASS
setup at SS, hold at FF            +3.5 ps, +11.3 ps       +12.9 ps, +8.4 ps       +9.2 ps, +8.4 ps
router's final setup, SS           -8.9 ps                 +7.2 ps                 +5.8 ps
drop of VDD, VSS, VDD_ST           1.703, 1.476, 0.564%    1.864, 1.646, 0.564%    1.488, 1.524, 0.564%
clamp check, final netlist         79 of 984 (fails)       984 of 984              984 of 984
flat timing, setup at SS           +2.8 ps                 -2.7 ps (fails)         -1.8 ps (fails)
flat timing, hold at FF            +9.0 ps                 -0.6 ps (fails)         -0.1 ps (fails)
insertion, skew (flat, SS)         616.2 ps, 36.6 ps       624.2 ps, 48.5 ps       624.2 ps, 49.1 ps
=================================  ======================  ======================  ======================

Flat timing fails on the read port: ``axi_arready`` to ``u_fetch.axi_arvalid`` at -1.8 ps of setup, and
``u_fetch.axi_araddr[14]`` to its port at -0.1 ps of hold at FF. In flat timing the top's registers see the
clock 12.6 ps before the tiles' mean at SS and 20.5 ps before it at FF, against which these ports are timed,
while the top's own sign-off times them against its own registers and passes (+9.2 ps and, for the outputs,
+78.0 ps of setup). The other own checks pass: scan shift (18 chains at the top, 2 in the tile), SLVT 17.08%
of cells, utilization 67.96% and 76.27%, widest channel 11.792 um, the clamp check on both netlists, and the
four-state runs on the final netlist with both broken copies failing. ``make signoff`` would therefore still
end with an error, on flat timing, which is listed in signoff/pending. R36b is not a clean build: the tile,
the top's stages up to routing and the tile's sign-off come from R36, whose inputs they share byte for byte.

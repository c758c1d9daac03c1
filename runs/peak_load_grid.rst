Tile grid and the peak load (R39, R40)
======================================

Sign-off's power check averaged the whole workload run, whose first 744 ns are reset, register writes and
power-up, so the drop at the peak load (every tile streaming) was not judged. Over the stream alone the tile
of R28s, which R38 rebuilt byte for byte, dropped 0.696% of VDD_ST against its share of 0.6%. Both levels'
configurations now take the stream as the power window (``from_ns = "stream_first_ns"``,
``to_ns = "stream_last_ns"``, 744 to 3,617 ns in the workload run), and the tile's grid was made denser.

Tile grid
---------

On R38's routed tile the worst drops lay on the M1 and M2 rails between M5 straps, beside clock buffers
(``clkbuf_0__020475_`` 3.57 mV, ``clkbuf_leaf_27_core_clk`` 3.26 mV) and at the east edge beyond the last
strap (``u_lines.line1[30][10]``, 4.00 mV). Sign-off's own drop script was run again on copies of that
database whose M5 straps were drawn anew at other pitches, with the instance powers of R38's whole run. These
are estimates for choosing the pitch, not sign-off figures:

==========  ===========  ===========
M5 pitch    VDD_ST       VSS
==========  ===========  ===========
5.4 um      0.572%       0.527%
4.8 um      0.428%       0.432%
4.32 um     0.416%       0.382%
3.6 um      0.325%       0.347%
2.7 um      0.265%       0.258%
==========  ===========  ===========

The first row equals R38's sign-off figures. Over the stream R28s's drop was 1.217 times that of the whole
run, which puts 4.32 um at about 0.51% of VDD_ST. The 2.7 um grid of trial R31 had taken enough M5 tracks to
lengthen the tile's clock tree by 13 to 17 ps at SS, and the top did not close on it, so the pitch was set at
4.32 um (commit cd9bb5a), with 25% more straps than before where R31 had twice as many.

Top on the new tile (R39)
-------------------------

R39 ran ``make -j2 -k signoff`` from an empty build folder at commit cd9bb5a. The tile's tree came out 6.9 ps
longer at SS and 1.4 ps shorter at FF (latency file: 184.7 and 220.5 ps at SS, 121.2 and 142.3 ps at FF,
against 177.8, 213.9, 121.1 and 143.7). The tile's whole sign-off was stopped once at its start, because the
clone had no lock folder beside it and the lock check was not applicable, and started again with one; it
passed with the window, with the figures of R40 below. The top's flow ended at -38.3 ps, and its sign-off was
not run::

    summary global_route: ss setup -81.56 hold -3.04, ff setup 94.22 hold -62.21, tns max -15552.22
    summary global_route_repaired: ss setup -8.77 hold 28.18, ff setup 116.95 hold 4.05, tns max -2307.87
    summary final: ss setup -38.31 hold 27.21, ff setup 106.84 hold 9.03, tns max -12510.80

Hold repair at global route took 15,140 and then 5,747 buffers (R38: 920 and 5,987) and stopped at its
buffer limit. The clock tree stage had balanced the top's registers to the tiles on estimated wires (596.2 ps
against 600.8 ps at SS), but with the wires routed globally the top's registers came 59.4 ps after the tiles
at SS and 45.2 ps at FF. A separate global route of both clock tree databases read 62.8 and 48.1 ps for
R39 and 18.0 and 11.3 ps for R38. The tree builder had joined far cells in twos to
fours this time, which gave a register tree about 35 ps shorter on estimated wires (427.5 to 448.6 ps against 464.3 to 480.3), 11 delay cells at its root in
place of 8, and more wire than the estimate counted. The tiles' outputs were then captured late at FF,
and the hold misses before repair grew from 311 endpoints to 1,512.

The route stage now reads the balance again after global routing and takes delay cells out of the register
tree's root, or adds them, by the count that leaves the smaller gap at the worse corner (commit ccc07cc). On
R39's clock tree database it took four of the eleven out and left 8.6 ps at the worse corner::

    route: tiles against the register tree ss -59.4, ff -45.2 ps, 11 delay cells, -4 taken out, 8.6 ps left at the worse corner
    summary global_route_repaired: ss setup 2.41 hold 28.18, ff setup 125.63 hold 7.35, tns max -0.36
    summary route: ss setup -0.25 hold 28.17, ff setup 125.70 hold 7.35, tns max -1.25
    summary final: ss setup 6.99 hold 8.87, ff setup 139.54 hold 1.55, tns max 0.00

Clean build R40
---------------

R40 ran in a fresh clone of commit ccc07cc with an empty build folder: ``make -j2 -k flow-tile gds-tile
views-tile flow-top gds-top`` from 01:10 UTC, then the tile's whole sign-off (``make signoff-tile``), then the
top's (``signoff run signoff/latite_ste.toml -j 8 --record``, the command that ``make signoff-top`` runs,
called by hand so that the tile's sign-off did not run twice), and then every own check (``make scan-shift
targets clamp-check xprop-netlist flat-timing ir-maps loss-order``) and ``make handoff``. Nothing else was done
by hand. The tile's DEF, GDS and views equal R39's byte for byte, and the top's stages gave R39a's figures
exactly::

    SIGNOFF PASS ste_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS latite_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir  drop/VDD_ST pass 0.46929 % (at most 0.6), 3.28 mV at clkbuf_2_3__f__020474_ (114.48, 47.79)
    ir  drop/VSS    pass 0.505 % (at most 0.6), 3.54 mV at clkbuf_leaf_40_core_clk (46.656, 3.78)
    ir  drop/VDD    pass 1.463 % (at most 1.8), 10.2 mV at clock_sram_15 (26.568, 236.79)
    ir  drop/VDD_ST pass 0.682 % (at most 1.8), 4.77 mV at u_tile7 (145.456, 78.57)
    ir  drop/VSS    pass 1.459 % (at most 1.8), 10.2 mV at clkbuf_leaf_118_core_clk (29.808, 60.48)

==========================================  ======================  ======================
figure                                      R38                     R40
==========================================  ======================  ======================
power window                                whole run, 3,796 ns     stream, 2,873 ns
tile power                                  36.14 mW                43.69 mW
engine power                                387.1 mW                452.5 mW
tile drop, VDD_ST and VSS                   0.572%, 0.527%          0.469%, 0.505%
top drop, VDD, VSS and VDD_ST               1.392%, 1.449%, 0.564%  1.463%, 1.459%, 0.682%
tile setup at SS, hold at FF (sign-off)     +29.9 ps, +6.7 ps       +25.5 ps, +8.9 ps
top setup at SS, hold at FF (sign-off)      +15.5 ps, +12.4 ps      +10.5 ps, +0.9 ps
flat timing, setup and hold                 +9.7 ps, +9.0 ps        +7.6 ps, +0.9 ps
insertion and skew at SS (flat)             619.5 ps, 39.7 ps       619.1 ps, 83.6 ps
top registers against the tiles (flat, SS)  -9.7 ps                 -46.2 ps
loss order, SS and FF                       +81.9 ps, +58.2 ps      +67.2 ps, +74.0 ps
SLVT share                                  17.29%                  16.88%
mutants, tile and top                       27/30 19/20, 27/30      the same, with the same
                                            16/20                   survivors
==========================================  ======================  ======================

The scan shift check (18 chains at the top, 2 in the tile), the targets check, the clamp check on both
netlists and the power intent, and the four-state runs on the final netlist pass as well. ``make handoff``
wrote 37 files; its manifest names commit ccc07cc with a dirty tree, because the run itself rewrites the drop
maps and ``runs/signoff.csv``.

CI (``.ci/run`` with an empty HOME) passed 21 of 21 steps in 1,959 s on a fresh clone of commit ccc07cc.

What is left thin
-----------------

The top's hold at FF keeps +0.9 ps in sign-off and in flat timing, on ``u_fetch.port_data[249]`` to
``u_fetch.beat_data[249]`` through the scan input, against +12.4 ps in R38. With the final extraction the
top's registers come 46.2 ps before the tiles at SS, where the balance after global routing had read them
8.6 ps apart: the global route's estimate reads the register tree slower than the extraction does, by about
28 ps in R38 as well. The skew across both levels is 83.6 ps against the limit of 120 ps. Balancing the root
again on sign-off's extraction in the ECO stage, where the wires are known, was not tried.

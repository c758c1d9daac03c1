Closure for release 1.0 (R30 to R34)
====================================

Runs R30 to R33b were trials on the signed-off layouts of R28s (tile) and R29 (top), each in a scratch build.
They decided what went into the clean build R34, which rebuilt both levels from an empty build folder at one
commit.

Register names in the rtl check
-------------------------------

The top's configuration carried a ``[[retimed]]`` entry for ``u_fetch.slot_carry*`` and ``u_fetch.slot_high*``,
although nothing had been moved. The register comparison of the rtl check failed on 72 of 13,922 registers
without it. The RTL wrote ``{slot_carry[t], slot_low[t]}`` from one sum. The check's RTL reader turns an
unpacked array that is written through a concatenation into a vector with element 0 at the top, so its
``slot_carry[0]`` was strip 7's carry, while synthesis names the registers by element. The check then paired
``slot_carry[i]`` with ``slot_carry[7-i]``, and the 64 ``slot_high`` bits that add the carry failed with them.
The cone of the synthesized ``slot_carry[0]`` reads ``beat_data[31:5]``, as the RTL intends, and 20,000 random
states of the carries and ``slot_high`` cones matched the RTL.

The carry and the low bits are now assigned apart from a named sum (commit ccaecdf). Synthesis gives the same
netlist as before, line for line. The rtl check passes without ``[[retimed]]`` (115 s alone), and the twelve
bench runs pass.

Tile clock latency and port margins (R30)
-----------------------------------------

The top's ECO times the stream ports against a tile clock pin plus the tile's own tree. The tree's latency had
been typed in from R27. The tile's views stage now measures it on the routed tile, at the register nearest
the mean arrival, one session a corner, and the ECO fails when the file is missing.

===========  ===============  ===============
figure (ps)  typed (R27)      measured (R28s)
===========  ===============  ===============
SS early     181.4            177.8
SS late      219.0            213.9
FF early     123.4            121.1
FF late      143.8            143.7
===========  ===============  ===============

The tile is measured with an ideal edge at its clock pin, so its late latency at SS reads 5.1 ps under the
flat figure. The port margin went from 2 to 11 ps to cover that and leave 5 ps in flat timing, and the ECO's
setup margin from 5 to 15 ps (see below). R30 ran the ECO and final stages on R29's routed top.

==================================  ======  ======
figure                              R29     R30
==================================  ======  ======
sign-off slack, setup at SS (ps)    +3.3    +3.5
sign-off slack, hold at FF (ps)     +11.3   +11.3
flat timing, setup (ps)             +0.6    +3.1
flat timing, hold (ps)              +2.6    +9.0
router's extraction, setup (ps)     -8.2    -8.9
==================================  ======  ======

Flat setup is now held by the merge's output select and by ``axi_rresp[0]`` and ``axi_rdata[1]`` (+4.1 and
+4.3 ps), flat hold by paths inside tile 2 and tile 5 (+9.0 ps).

The two extractions on the merge's output select
------------------------------------------------

The flow's final timing on the router's extraction gave -8.2 ps on R29 (``u_out_merge.stored`` to
``u_out_merge.pix_data[161]``), where sign-off's extraction gave +5.4 ps on the same path in the same session
set-up. The data arrived 10.5 ps later and the capture clock 2.8 ps earlier on the router's figures. The
difference sits on the four long nets of the select tree, where the router's extraction gives 3 to 6% more
capacitance::

    net driver              router (fF)   sign-off (fF)
    rebuffer6097/Y          16.94         16.35
    load_slew41269/Y        21.54         20.58
    rebuffer6100/Y          20.08         19.06
    rebuffer8295/Y          15.72         14.86

No field solver is on this machine, so neither extraction can be shown right. Sign-off's is the one that the
design is judged by and the one that the hand-off's SPEF comes from. The cause of the thin path is in the
design: one register, ``stored``, drives the select of all 521 bits of the output register through 16
AND terms. R30's 15 ps setup margin did not reach it (+3.5 ps on sign-off's extraction). A copy of ``stored``
for each strip (R32) passed the twelve bench runs, but its new placement stopped the top at global routing
on another path (overflow 3, -43.8 ps from ``u_power_ctrl.clamp_open[5]`` to ``u_out_merge.edge_data[5][29]``),
so it did not go into R34. The item stays in signoff/pending.

Tile grid (R31)
---------------

The tile's worst drop of R28s, 4.0 mV (0.572% against 0.6%), sat on the rails beside the clock leaf buffers
between M5 straps, which stood 5.4 um apart. Over the workload's stream alone (below) the drop would come to
about 0.67%. R31 put M5 straps every 2.7 um, from the R25c floorplan.

================================  ==========  ==========
figure                            R28s        R31
================================  ==========  ==========
flow setup at SS (ps)             +24.4       +15.7
flow hold at FF (ps)              +9.1        +9.4
utilization after routing         76.3%       77.4%
power over the stream (mW)        42.07       42.35
IR drop of VDD_ST over the stream -           0.325%
================================  ==========  ==========

The R28s power figure over the stream used a window of 925 to 3,796 ns, set by hand, and R31's the same
window.

Power at the peak load
----------------------

Sign-off's power check took its activity from the whole workload run, whose first 744 ns are spent on
reset, registers and power-up. Each run costs about 70 minutes of the power check at the tile level.

=========================  ==============================================  ==========  ===========
run                        what the tiles stream                           tile (mW)   IR drop
=========================  ==============================================  ==========  ===========
workload, whole run        512 x 256 noise frame at 7 bits a pixel          36.14       0.572%
workload, 925 to 3,796 ns  the same, from about its first beat on           42.07       -
raw_strip, whole run       raw strip frame, then a dense frame held back     21.59       0.463%
                           by its input (164 beats per 1,000 cycles)
=========================  ==============================================  ==========  ===========

At 32 pixels a cycle the input carries at most 8 bits a pixel, so a frame of more noise slows the output,
and no bench run streams harder than the workload frame at the full rate. The bench now prints the times of
the first and last output beat (``stream_first_ns`` 744, ``stream_last_ns`` 3,617 in the workload run). A
``[power]`` window on them needs the tile grid of R31, which the top has not closed on (R34a below), so
sign-off still averages the whole run and the drop at the stream's power is listed as ``ir_peak_load``. The
runs ``latency64``, ``backpressure``, ``edges`` and ``tall_h20`` were not measured.

Clamps on the final netlist (R33, R33b)
---------------------------------------

The clamp check now runs on the top's final netlist. R29's passes on the synthesized netlist (984 of 984) and
fails on the final one: 905 tile outputs reach their clamp through a VDD buffer that repair put there (506
hold, 226 rebuffer, 136 slew and 35 wire buffers), which takes a floating input while VDD_ST is off.

R33 held each clamp 1.5 um from its tile pin and kept the nets between them out of every repair. Hold
repair then put the buffers after the clamp, on the path of the clamp enable, and the top stopped at global
routing. R33a added R32's copies of ``stored``, and R33b the grid of R31 and 30 ps of hold margin moved into
the tile's outputs as well.

======  ===================================================================  ========  ========
run     worst path at global routing                                         slack     overflow
======  ===================================================================  ========  ========
R33     ``u_power_ctrl.clamp_open[7]`` to ``u_halo_store.edge_rows[136]``    -56.2     1
R33a    ``u_power_ctrl.clamp_open[7]`` to ``u_halo_store.edge_rows[21]``     -44.9     1
R33b    ``u_power_ctrl.clamp_open[4]`` to ``u_out_merge.edge_data[4][13]``   -47.3     0
======  ===================================================================  ========  ========

On R33b's path seven hold buffers after the clamp take about 250 ps at SS, and the enable's register is
clocked 80 ps after the capturing register. A tile margin of 60 ps made the tile itself overflow at global
routing. Neither trial went into R34, so the final netlist's clamp check fails there too and stays in
signoff/pending. The four-state off and power runs pass on R29's final netlist, since a buffer passes the
unknown value to its clamp, which blocks it.

First clean build (R34a)
------------------------

R34a ran ``make signoff`` from an empty build folder at commit 6b87b1c, which had the grid of R31 and the
power window. The tile's flow gave R31's layout byte for byte. Its tree was longer than R28s's, since the M5
straps take tracks from the clock's layers: the latency file gave 190.7 and 230.8 ps at SS against 177.8 and
213.9. The top's flow on those views stopped at global routing::

    route: no detailed route, overflow 0 and setup -59.57 ps at global route
    pix_ready (input)  ->  u_out_merge.read_slot[14]     -59.57
    pix_ready (input)  ->  u_out_merge.pix_data[93]      -56.66

The TNS was -11.5 ns, against -0.2 ns on R29 at the same stage, and the clock tree stage already missed by
51.3 ps against 33.8. The run was stopped. The cause was not found in the time left, so the grid and the
window were taken out again (commit f54016b) and the clean build R34 was started on the tile of R28s.

Clean build of release 1.0 (R34)
--------------------------------

R34 ran ``make -j2 -k signoff`` and then ``make handoff`` in a checkout of commit f54016b with an empty build
folder, from 19:37 to 21:49 UTC (7,876 s for ``make signoff``, 26 s more for the views). Nothing was done by
hand. The tile's layout equals R28s's and the top's equals R30's, byte for byte in the DEF. The tile GDS was
streamed once, and the top's sign-off found the tile's run on it::

    SIGNOFF PASS ste_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS latite_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==========================  ==================================
figure                                 ste_tile                    latite_ste
=====================================  ==========================  ==================================
setup at SS, hold at FF                +29.9 ps, +6.7 ps           +3.5 ps, +11.3 ps (shift +308.3)
IR drop                                VDD_ST 0.572%, VSS 0.527%   VDD 1.703%, VSS 1.476%,
                                                                   VDD_ST 0.564%
power over the whole workload run      36.14 mW                    386.4 mW
die area (goal)                        17,795 um2 (17,900)         224,029 um2 (225,000)
mutants, all and control               26 of 30, 19 of 20          27 of 30, 16 of 20
coverage, lines and branches           100%, 98.0%                 100%, 98.5%
cells, sign-off's count                58,484                      32,638 (all levels 500,510)
=====================================  ==========================  ==================================

The own checks on the same layouts::

    PASS slvt: 16.76 % of cells by count over both levels (109205 of 651668, tile counted 8 times)
    PASS utilization: tile floorplan 67.96 %, final placed 76.27 %
    PASS channels: widest 11.792 um, 0 of 36 over the limit of 12 um
    flat timing: setup +3.1 (func), +2.8 (tiles off), +301.6 (shift) ps at SS; hold +9.0 ps at FF;
                 insertion 616.2 ps, skew 36.6 ps
    scan shift: 18 chains at the top and 2 in the tile, all pass
    four-state runs on the final netlist: off and power, seeds 1 to 3, pass; both broken copies fail
    clamp check: synthesized netlist 984 of 984; final netlist 79 of 984, 1,751 faults   FAIL

``make signoff`` therefore ended with an error, on the clamp check alone, which is listed in signoff/pending.
The manifest of the views names commit f54016b with a dirty tree, because the run itself rewrites two
committed files, ``runs/signoff.csv`` (``--record``) and the top's drop maps in ``doc/pictures``. Both are
committed after the run.

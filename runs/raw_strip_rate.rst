Output rate with one raw strip (bench trials and R25 to R29)
============================================================

The ``raw_strip`` run (512 x 64, four passes, one strip of each pass stored raw, 7 bits a pixel over the
frame) gave 984 output beats per 1,000 cycles at commit 17fe637, against the 1,000 that the specification
asks for at 7 bits a pixel. The trials below were made on the RTL in a scratch copy of 17fe637, each with the
bench in Verilator. A print in the sequencer, not committed, listed every cycle in which a step was due and
not given.

Cause
-----

Every refused step fell at the start of a block row, where the raw strip's tile had not raised
``seq_ready``. Once the window had started, steps were refused at block rows 3, 5, 6 and 8 of pass 0 (15,
10, 4 and 2 cycles) and at block row 12 of pass 2 (one cycle). Those after the first output beat count
against the rate. Decoding starts as soon as every tile holds its first block, so the raw strip starts with
a few beats and uses them up before the fetch has measured its drain rate and served it first.

Starting the frame only once the fetch can send no more bursts gives the raw strip a whole buffer. That left
three lost cycles, at block row 12 of passes 0 and 2. There the strip's credits stood at 0 to 5, so the
buffer was full of beats or requests. The beats of block 12 had been requested in time but arrived 35 to 45
cycles later, behind up to ten bursts of other strips in the read queue. Together with the two blocks that
must be in the buffer, the credits that wait for a four-beat burst and the input bus, the strip needs about
21 of its 24 beats in steady state, which leaves no room for a long queue. Two changes to the fetch's order
made it worse (serving fast strips beyond the queue limit, and a queue limit of eight bursts), so the buffer
size is the cause and not the order.

=============================================  =========  =========  ========  ============
RTL                                            raw_strip  latency64  workload  frame cycles
=============================================  =========  =========  ========  ============
17fe637, 24 beats                              984        998        1000      4,439
24 beats, frame starts with full buffers       997        997        1000      4,579
same, fast strips served beyond ten bursts     982        -          -         -
same, queue limit of eight bursts              977        999        1000      4,585
28 beats                                       986        998        1000      4,439
28 beats, frame starts with full buffers       1000       1000       1000      4,611
=============================================  =========  =========  ========  ============

Rates are output beats per 1,000 cycles. Frame cycles are those of the workload run from ``START`` to the
last beat. With 28 beats and the full-buffer start, all twelve bench runs pass.

Layout trial R25
----------------

The last row was taken through layout in a scratch build. The tile grew to 58,872 cells (55,831 before),
20,472 flops and 133.4 x 133.4 um at 68.3% utilization. Its flow ended at +18.2 ps setup at SS and +9.8 ps
hold at FF. The top grew to 673.5 x 332.6 um and missed setup by 46.1 ps after the clock tree and by 74.3 ps
after global routing and repair (TNS -11.9 ns), so the flow stopped before detailed routing. The worst
paths::

    u_clock_ctrl.g_tile[4].enable_hold  ->  u_clock_ctrl.g_tile[4].u_tile_icg.u_cell (ENA)   -74.29
    pix_ready (input)                   ->  u_out_merge.pix_data[328]                       -61.76
    u_fetch.port_valid                  ->  u_fetch.push_address[1]           (clock tree)  -46.13

The enable register of tile 4's clock gate stands beside the gate, but its output also drives the scan link
to tile 5's enable register, 143 um away, with 33.9 fF and 529 ps of slew. The output data registers sit
behind the output stage's clock gate. With the early derate their clock came 83 ps before the late-derated
mean arrival that the port budget counts from, although at the clock tree stage every gated branch was
within 8 ps of the mean (a trial step that delayed early gates found none to delay). The fetch's arbiter path runs
through the look-ahead on ``port_valid`` into the burst choice and the address multiplexer. R24 met all
three with a few picoseconds to spare.

R25b repeats R25 with one flow change, committed on the branch: the clock tree stage runs repair_design
after the enable registers move beside their tile gates. The scan link of tile 4's enable register got
buffers, and the top reached detailed routing.

=================================  ============  ==============  =============
top, SS setup and FF hold (ps)     R24           R25             R25b
=================================  ============  ==============  =============
clock tree                         +4.4          -46.1           -35.4
global route, repaired             -17.7         -74.3           -31.4
final, router's extraction         +0.14, +12.0  -               -3.1, +5.6
sign-off slack check               +2.0, +11.5   -               +1.8, +7.4
=================================  ============  ==============  =============

The sign-off figures of R25b come from ``signoff run --only parasitics,slack`` on its final layout, which is
no sign-off. Flat timing of R25b across both levels (``make flat-timing``, on that run's extraction of the
top and the tile's own sign-off extraction) fails the specification's insertion limit::

    session        setup_ps   hold_ps insert_ps   skew_ps offset_ps  result
    func_SS            -8.6      21.2     686.6      49.2      -8.5    FAIL
    func_FF           142.6       1.2     468.2      44.7       5.7    PASS

The insertion delay is 686.6 ps against 650 (R24: 647.0 ps). The new tile's own tree is shorter, 199 ps at
SS against 217 ps from its Liberty view, but the trunk from the clock port to the tile clock pins takes 448
ps against 400 ps in R24, and the top's registers follow the tiles. Setup across the levels misses by 8.6
ps. In the new tile the clock tree's root buffer (``clkbuf_0_core_clk``) stands 47 um inside the tile
instead of at the clock pin, so the pin's Liberty capacitance rose from 2.7 fF to 9.5 fF, and the top's
ICGx1 tile gates drive that wire. The root buffer has to go back to the pin, and the trunk be measured
again, before the change can be signed off.

R25c puts the tile's root buffer at its clock pin (commit c673b77 on the branch). The pin's capacitance
is 2.5 fF again, the tile's own tree 213 ps and the trunk to the tile pins about 406 ps, as in R24.
Sign-off's slack check of the top gives +0.9 ps setup and +7.3 ps hold, but flat timing still fails::

    session        setup_ps   hold_ps insert_ps   skew_ps offset_ps  result
    func_SS            -0.0      32.5     660.0     166.8      -3.7    FAIL
    func_FF           134.9      -1.3     453.9     116.1     -11.6    FAIL

The latest clock pins are the memories' (660.0 ps), and the earliest is tile 3's gate enable register
(493.2 ps), which the clock tree stage hung on an early leaf beside its gate. Both have to be balanced
before the top's whole sign-off is worth running.

The whole sign-off of the R25 tile (R25s, ``signoff run signoff/ste_tile.toml -j 8 --record`` on the branch,
68 minutes) fails on the mutants alone::

    PASS  slack        30 of 30 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 3943 s
    FAIL  mutants      1 of 2 items passed, 3965 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL ste_tile (not signed off): 24 passed; failed: mutants

Setup is +22.2 ps at SS and hold +9.4 ps at FF. Its bench figures are those of the table above
(raw_strip 1000). The new survivor, beside those of R09d, inverts bit 0 of a write address in the header's
queue (``u_header.queue_offset``), and the bench needs a case that catches it. R25c's tile differs from
R25's in its clock root and needs a sign-off of its own.

The top's whole sign-off was run on none of these layouts.

Clock tree of the top (R27)
---------------------------

Three causes were read from R25c's flat clock report, and commit 8dbc8b4 changed the clock tree stage for
each. Tile 3's enable register hung on the leaf nearest its gate, which drove only clock gates and came a
gated branch early. Such leaves have no register to read, so the enable registers now take the nearest
leaf whose registers are within 15 ps of the mean at both corners. The north banks' clock buffers copied
the input of a leaf buffer 44 to 93 um away and hung on that wire. Each memory's buffer now tries the
input of the leaf buffer and that of the buffer above it, and keeps the one that brings the memory
nearer the top's mean at SS. A trunk stage costs about 21 ps whether it drives 3 or 13 fF, so the trunk
steps 120 um instead of 80 um, six buffers instead of eight over its 525 um. The three changes were
judged at the clock tree stage from R25c's placement before the flow ran on.

R27 ran the top from the clock tree on with these changes. Sign-off's slack check (``--only
parasitics,slack``) gave +1.1 ps setup and +6.4 ps hold. Flat timing::

    session        setup_ps   hold_ps insert_ps   skew_ps offset_ps  result
    func_SS           -37.5      19.6     616.2      36.6      -4.1    FAIL
    func_FF           136.4      -4.2     426.8      37.3     -12.0    FAIL

Insertion and skew now meet their limits with 34 and 83 ps to spare. The misses were all at ports:
the read address outputs at SS setup (``axi_araddr[7]`` -37.5 ps, 49 outputs below 0) and the stream
outputs at FF hold (``pix_data[204]`` -4.2 ps, 260 outputs below 0). Every output's flat slack was lower
than in sign-off's own timing of the top by the same amount, 84.5 ps for setup at SS and 63.9 ps for hold
at FF, to 0.1 ps. The two references differ: flat timing takes a tile register near the mean as the
ports' reference, and the top's timing takes one of its own registers, which shares clock path with the
output registers. The ECO stage repaired the outputs against the top's reference, and the earlier stages
had padded the read address outputs with five hold buffers each (``axi_araddr[7]`` +96.5 ps of hold at FF
in the top's timing).

ECO against the tile's clock (R27e, R29a, R29)
----------------------------------------------

Timed against a tile's clock pin, every port's slack differed from its flat slack by one constant for
each check and corner, the tile's own tree: 181.4 ps early at SS and 143.8 ps late at FF for the outputs,
219.0 ps late at SS and 123.4 ps early at FF for the inputs (the last is the least of the input ports'
differences, so the ECO's hold guard for inputs errs on the safe side). Commits 267e9e9, 54ac168 and
4115091 make the ECO stage time the stream and read ports that way, with 2 ps of margin. It first
repairs hold, then swaps the cells of each port that misses setup to the super-low threshold, from the
port toward its register for an output and from the port forward for an input, while the port still
meets hold. Such a cell changes its delay less between the corners, so a swap gains several times more
setup at SS than it gives up hold at FF. In R29 the stage swapped 151 cells in its first round and 22 in
its second.

==============================================  ==============  ==============  ============
ECO on R27's routed layout                      flat setup SS   flat hold FF    worst port
==============================================  ==============  ==============  ============
R27, against the top's register                 -37.5           -4.2            axi_araddr[7]
R27e, outputs against the tile (267e9e9)        -2.6            +2.4            axi_rresp[1]
R29a, inputs too (54ac168)                      -1.4            +2.7            axi_rdata[35]
R29, walk along inputs fixed (4115091)          +0.6            +2.6            -
==============================================  ==============  ==============  ============

R27e ran the ECO and final stages in a scratch folder on R27's routed database. R29a and R29 ran the whole
top flow at their commits and gave R27's layout up to the ECO, figure for figure. In R29a the walk along
an input stopped after its first cell, because a net's terminals include its driver. Flat timing of R29
passes in every mode at both corners::

    session        setup_ps   hold_ps insert_ps   skew_ps offset_ps  result
    func_SS             0.6      32.5     616.2      36.6      -4.0    PASS
    func_FF           128.9       2.6     426.7      37.2     -11.9    PASS
    shift_SS          301.3      32.5     616.2      36.6      -4.0    PASS
    shift_FF          494.0       2.6     426.7      37.2     -11.9    PASS

The router's own extraction of R29's final layout still shows -8.2 ps of setup at SS (``u_out_merge.stored``
to ``pix_data[161]``), where the worst setup slack on sign-off's extraction is +3.3 ps. That figure stands in
``signoff/pending`` as ``flow_latite_ste_setup``, so that the flow check in CI lists it.

Bench case for the header queue (R28s)
--------------------------------------

R25s's new survivor sends one lane's row offset into the next lane's entry when the header's queue
shifts. That only matters when a lane has not taken the second queued block before the head leaves, which
needs a block whose header is parsed before its last beat arrives. With 28 beats and a full-buffer start
no run starved the tiles, so no run caught it. The ``raw_strip`` run now ends with a dense frame (one
block in three raw, the others near the raw size) at a 200-cycle read latency with read data in half the
cycles. In a scratch copy of the RTL the mutant was applied for each of the four lanes and in both write
orders, and that frame failed every variant while the other runs passed. A thirteenth run was tried first,
but sign-off allows twelve bench runs, so the frame went into ``raw_strip``. The same trials found that on
the 28-beat design the wrap frame alone catches the word wrap mutant of ``rtl/ste_lane.sv:47`` (``>`` to
``>=``), first by the input buffer's address assertion and, with that assertion made a print, by 24 wrong
pixels. The ``edges`` frame catches it too.

The whole sign-off of the tile R28s (``signoff run signoff/ste_tile.toml -j 8 --record`` at commit
7263f68, on R25c's tile layout, 63 minutes) ends in SIGNOFF PASS::

    PASS  slack        30 of 30 items passed, 1261 s
    PASS  mutants      2 of 2 items passed, 3687 s
    PASS  gatesim      24 of 24 items passed, 3751 s
    PASS  ir           2 of 2 items passed, 3781 s
    SIGNOFF PASS ste_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup is +29.9 ps at SS, hold +6.7 ps at FF, IR drop 0.572% (limit 0.6%), mutants 86.7% (26 of 30, limit
85%), control mutants 90%, line coverage 100% and branch coverage 98%. Four survivors of the draw remain:
``rtl/ste_tile_lines.sv:166`` (a halo row gate enabled without a valid halo column),
``rtl/ste_lane.sv:363`` (lane 0's count not cleared on a load), the lane's ring valid write address and
the header's ``taken`` read address. The trials above applied the last three by hand and no run caught
them. Reading the RTL, the count wraps to 0 at that load anyway, a ring is never read before a take writes
it, and two neighbouring lanes always take a block in the same step relative to a shift. None of this was
proved. The control draw leaves two survivors, a write of the header's ``queue_span`` and lane 1's
``two_words`` reset.

The remaining three were then applied by hand to a scratch copy and run through the twelve runs, with
every output beat and read address compared against the unchanged design. The halo row mutant loads
slot 3, row 0 with the edge columns in the gap before transfer 12. The slot's old contents have had
their last read by then, and transfer 12 writes the new ones before their first read, so no beat
changed. The ``queue_span`` mutant, as the trial builds it, writes one lane's span into the second
queue entry in every cycle. That entry is only written while its block's row lengths are the ones in
the parser, so it never changes a valid entry, and no beat changed in 387 to 43,832 such writes a run.
Both are argued from the RTL, not proved. Lane 1's ``two_words`` under its mutant keeps its power-up
value. The trial starts every register at 1, which is the right value for every row of two words or
more and only costs an extra read for a shorter row, so all twelve runs pass. From a zero or random
start every run fails from its first beat. No test at the ports can set the power-up state, so this one
stays listed.

Whole sign-off of the top (R29s)
--------------------------------

The first whole run of the top on R29 was stopped during DRC, after 26 checks had passed. Its power check had found no earlier run of
the tile, because ``make gds-top`` had streamed the tile's GDS again (the worktree's fresh checkout made
``scripts/stream_gds.py`` newer than the GDS), and the new file differed from the one that R28s signed off
in its date fields. The tiles then counted with no power, and the top's VDD_ST drop came out as 0.00%. The
tile's GDS of R28s was put back, the top's GDS streamed again from it, and the whole run repeated
(``signoff run signoff/latite_ste.toml -j 8 --record`` at commit 4115091). Its power check counts each
tile with the 36.14 mW of R28s::

    PASS  slack        63 of 63 items passed, 885 s
    PASS  power        4 of 4 items passed, 1484 s
            note: each ste_tile counts with the 36.14 mW of its own run
    PASS  gatesim      24 of 24 items passed, 2095 s
    PASS  ir           3 of 3 items passed, 2473 s
    PASS  mutants      2 of 2 items passed, 3186 s
    PASS  drc          3 of 3 items passed, 5682 s
    SIGNOFF PASS latite_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +3.3 ps at SS in the functional and tiles-off modes and +340.4 ps in shift mode, hold +11.3 ps at
FF. The drop is 1.703% on VDD (worst in the north memories' pin channel), 1.476% on VSS and 0.564% on VDD_ST,
against 1.8%. The mutants run catches 27 of 30 and 16 of 20, with the same survivors as R22s and R24s
(``rtl/latite_ste.sv:378`` is now line 381). Scan shift and the targets script pass on R29, and flat timing
of R29 passes on the extractions of R29s and R28s (figures above, run again after R29s).

==================================  ==============  ==============
figure                              R24s (24 beats)  R29s (28 beats)
==================================  ==============  ==============
raw_strip, beats per 1,000 cycles   984             1000
top setup at SS, sign-off           +2.0            +3.3
top hold at FF, sign-off            +11.5           +11.3
flat setup at SS                    +2.2            +0.6
flat hold at FF                     +9.9            +2.6
insertion delay                     647.0           616.2
skew                                38.5            36.6
VDD drop                            1.727%          1.703%
tile IR drop                        0.547%          0.572%
die                                 660.1 x 326.2   673.5 x 332.6
==================================  ==============  ==============

With both whole sign-offs at SIGNOFF PASS and the own checks passing, the branch was merged, and the raw-strip
rate and the bench gap at the word wrap left ``signoff/pending``.

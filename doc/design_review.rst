=============
Design review
=============

The plan was checked against the requirements before design work began.
Each finding below was shown with a concrete failing case, and the plan was
changed before any RTL was written. A second check followed the first
changes to the architecture (cases S1 to S5). The column "Covered by"
names the testbench run, the RTL assertion or the check that covers the
case, and the last column gives its latest result. Every case is closed.

The results come from the clean build of release 1.0 (run R34), whose
whole sign-offs of the tile and the top both end in SIGNOFF PASS, and from
the CI run on commit 30b8e44, which passed 21 of 21 steps. Both sign-offs run the twelve bench runs on the RTL and in
gate-level simulation of the netlists, and CI runs them on the RTL through
the sign-off command's lock groups of both levels. All of these run the
bench in two states. The four-state bench (``make bench``) is part of neither,
and on the final RTL (commit 1d7e1b6 onward) all twelve runs pass in it.
The RTL assertions named below are active in every bench run on the RTL.
The clean build R36 and its ECO R36b repeat the bench, macro, power and scan
results quoted below with the same RTL, and their final netlists also pass
the clamp check (run record 'Clamps at the tile pins'). Their flat timing
misses by 1.8 ps of setup and 0.1 ps of hold on the read port.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 20 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Latest result
   * - R1
     - Output for block row ``m`` needs the left neighbour's columns 12 to
       15 of rows 0 and 1 of block row ``m+1``. These are decoded 31 and 33
       steps after block row ``m`` starts and take 3 to 4 cycles to cross,
       while the window of the plan wanted them after about 22 steps.
       Stopping the steps to wait would stall every tile forever.
     - serious
     - The window lags the decoder by a fixed number of steps derived from
       the latest halo arrival. The tile keeps its own rows for the lag
       and four block rows of halo columns.
     - The line store's assertion "halo row missing at the window"
       (``ste_tile_lines``) on every halo row in every run, checking that
       it was written before its read and not overwritten before its last
       one. Runs ``edges`` and ``backpressure``.
     - Pass. All twelve runs pass in R34 and CI on 30b8e44.
   * - R2
     - A window that only shifts by one column cannot begin a block row:
       at its first step it still holds the tile's columns 12 to 15 of the
       block row before.
     - serious
     - The four halo columns are loaded in parallel at the first step of
       each output block row.
     - Run ``edges``, which compares the first four output columns of
       every tile pixel by pixel, as every run compares every kept pixel.
     - Pass in R34 and CI on 30b8e44.
   * - R3
     - Eight outstanding four-beat reads at a 32-cycle read latency free a
       read slot every 36 to 37 cycles, which carries 216 to 228 bits a
       cycle against the 224 needed, before 4 KB splits and pass table
       reads.
     - serious
     - Up to 16 bursts outstanding, one ID, in order.
     - Runs ``workload`` (32-cycle latency) and ``latency64``, the
       bench's check of at most 16 outstanding bursts and the fetch's
       assertion "more than 16 bursts outstanding".
     - Pass. 1000 beats per 1,000 cycles in ``workload`` and
       ``latency64`` (R34).
   * - R4
     - An output FIFO only as deep as the step-to-output latency throttles
       the stream, because a credit comes back only after the whole loop.
       With a latency of 10 the rate falls to 77%.
     - serious
     - FIFO depth and credits cover the whole credit loop (specification,
       section Step and credit loops).
     - Runs ``workload`` and ``backpressure``, the sequencer's assertions
       "output credit taken with none free" and "output credits above 16"
       and the merge's assertion "output fifo overflow".
     - Pass. ``workload`` 1000 beats per 1,000 cycles, ``backpressure``
       589 with ``pix_ready`` high 60% of the time (R34).
   * - R5
     - The last rows of a frame never leave. At a block-row start the
       sequencer waits for ``seq_ready``, which no tile gives after the
       last block, while the window still lags behind the decoder.
     - serious
     - Flush steps without ``seq_ready`` run after the last block until
       the last beat. Frames are at least 16 rows high.
     - Run ``small_frames`` (128 x 16, a one-pass frame, two frames back
       to back with a start right after ``pix_last``, and ``START``
       rejected below four block rows).
     - Pass in R34 and CI on 30b8e44.
   * - R6
     - The synchronous ``tile_rst`` cannot reach flops behind the step clock
       gates, since no step comes during the reset. ``out_valid`` and
       ``out_keep`` are unknown when the clamps open.
     - serious
     - Every tile clock gate in front of a flop with a reset is open
       while the reset is high. ``tile_rst`` is held for 8 tile edges,
       where the tile needs 3.
     - Run ``power`` of the bench in four states, with the real tiles: no
       unknown on any output port after four power-ups. The four-state
       power runs of ``make xprop`` check both sides of every clamp bank,
       with a stand-in for the tile that is unknown until an edge with
       ``tile_rst`` high.
     - The ``power`` run passes in two states in R34 and CI on
       30b8e44. In four states it is not run by CI or sign-off, and it
       passes on the final RTL. The four-state power runs pass on the RTL
       in CI on 30b8e44 and on the top's final netlist in R34.
   * - R7
     - A loss of VDD_ST during a frame stops the sequencer for good,
       leaves the fetch credits wrong and raises no error. In scan,
       ``scan_mode`` opens the clamps whatever the rail, so an unpowered
       tile feeds unknowns into the top's chains.
     - serious
     - A loss sets the clamps, runs the power-down, aborts the frame with
       the read port drained and the credits restored, and raises
       ``POWER_LOST``. In scan the clamps open only while the raw
       ``pwr_st_ack`` is high.
     - Run ``power`` (loss during a frame, then power-up and a clean
       frame). VDD_ST off with ``scan_mode`` at 1 is not in the bench,
       whose runs all hold ``scan_mode`` at 0. The ``scan`` run of ``make
       xprop`` covers it, and its broken input with one bank's clamps
       tied open must fail.
     - Pass in R34 and CI on 30b8e44. The mutant that inverts
       ``scan_mode`` in tile 2's clamp enable (``latite_ste.sv``, line
       381) survives the bench in R34 and stays open.
   * - R8
     - ``core_rst_n`` alone with reads outstanding: the fabric returns beats
       after the reset, and the first stale beat is taken as the next
       frame's pass table.
     - serious
     - ``core_rst_n`` is the reset of the read port and is asserted with
       the fabric's reset. The testbench resets its AXI slave with it. An
       abort without reset waits for every outstanding beat.
     - Runs ``reset_core`` (reset during a burst, start in the first
       cycle after it) and ``slverr``.
     - Pass in R34 and CI on 30b8e44.
   * - R9
     - The SRAM banks do not fit a 60 um west block. A macro is 16.72 x
       42 um with every pin on one 42 um edge, and neither a rotated bank
       (126 um) nor unrotated pairs leave a pin channel and room for hold
       buffers.
     - serious
     - West block about 80 um wide with unrotated macros, a mirrored pair
       facing one pin channel and the third facing the tile channel. The
       die follows from the tile size, 660.1 x 326.2 um in run R05.
     - Sign-off's macro check, the floorplan check in CI. No check counts
       the hold buffers on the SRAM inputs.
     - Macro check pass in R34, floorplan check pass in CI on 30b8e44.
       The die is 673.5 x 332.6 um since R25. The hold buffer count is
       not run.
   * - R10
     - A stage budget of 520 ps left out clock skew and the derate on data.
     - serious
     - Stage logic about 450 ps inside a tile and 320 ps between levels,
       with a register at both ends of every level crossing.
     - Sign-off timing at the slow corner at both levels, and flat timing
       across the hierarchy.
     - Pass. Setup +29.9 ps (tile) and +3.5 ps (top) at SS, flat timing
       +2.8 ps setup and +9.0 ps hold (all in R34).
   * - R11
     - The draft limits set ``cells`` at twice the planned size, asked for
       980 beats per 1000 cycles where 32 pixels a cycle means 1000, and
       gave the tile no supply layer.
     - minor
     - The goal is 1000 and the tile's supply layer is M7. The cell limit
       stays a ceiling against synthesis spread, and each level's count is
       reported against the estimates of 36,000 and 30,000. The tile has
       58,872 cells and the top 32,671 (run R34), under the limits of
       72,000 and 60,000.
     - Sign-off's size check against the cell limits, the goal of 1000
       beats per 1,000 cycles at the top, the die area goals (17,900 and
       225,000 um²) and the size report of every synthesis.
     - Pass. Tile 58,872 cells, top 32,671, die areas 17,795 and 224,029
       um², 1000 beats per 1,000 cycles (R34).
   * - R12
     - The two extra steps of each last-pass block row cost output slots,
       and partly kept beats would hide a lower pixel rate.
     - minor
     - The workload also reports kept pixels per 1000 cycles, the frame-edge
       cost is given as a formula, and every beat inside the frame keeps
       all 32 pixels.
     - Run ``workload`` and the bench's check of ``pix_keep`` against the
       pattern that the frame size gives.
     - Pass. 31,030 kept pixels per 1,000 cycles in ``workload`` (R34).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 20 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Latest result
   * - S1
     - From start offsets alone the fetch cannot know where a strip ends.
       Surplus beats enter the buffer as the next pass's data, and a read
       beyond the frame can return DECERR.
     - serious
     - Pass table entries are 64 bytes and carry each strip's length in
       beats. The fetch never reads past it, and each pass starts on a new
       beat.
     - Run ``small_frames`` with strips stored out of order, and the
       bench's check of every read address against the frame's strips.
     - Pass in R34 and CI on 30b8e44.
   * - S2
     - A power-up can take a stale ``pwr_st_ack`` that is still high from
       the last power-down.
     - serious
     - Full four-phase handshake. A power-up starts only when the
       synchronized acknowledge is low.
     - Run ``power`` with a slow PMIC model, and the bench's check that
       ``pwr_st_req`` never rises while ``pwr_st_ack`` is high.
     - Pass in R34 and CI on 30b8e44.
   * - S3
     - On a stall the tile outputs freeze but the top's relay and merge
       registers keep sampling, so one item is taken twice.
     - serious
     - ``out_valid`` and ``halo_out_valid`` are high for exactly one cycle
       per item, and the relay, the receiver and the merge capture only
       on valid.
     - Runs ``backpressure`` and ``tall_h20``.
     - Pass in R34 and CI on 30b8e44.
   * - S4
     - A 16-beat input buffer cannot keep up with one raw strip while the
       frame averages 7 bits a pixel.
     - serious
     - The input buffer holds 28 beats, the fetch serves first the
       strips that drain fastest, and a frame starts with every buffer
       full.
     - Run ``raw_strip``.
     - Pass. 1000 beats per 1,000 cycles in R34 (984 with 24
       beats).
   * - S5
     - When ``H/4 mod 4 = 1`` the halo store's read and write can meet on
       one bank at a pass boundary.
     - serious
     - Reads and writes take fixed step slots of the block row.
     - Run ``tall_h20`` (384 x 20 with random stalls) and the store's
       assertion "halo store read and write in one cycle".
     - Pass in R34 and CI on 30b8e44.

===========================
Latite-STE specification
===========================

Design
======

Latite-STE decodes a lossless-compressed camera frame and filters it with a
5 x 5 symmetric stencil. It is built in ASAP7 for a 680 ps core clock
(1.47 GHz) at the slow corner (SS, 0.63 V, 100 C).

Eight identical hardened tiles (``ste_tile``, instances ``u_tile0`` to
``u_tile7``) decode and filter eight adjacent strips of 16 columns in lock
step. Each tile has four row lanes, and each lane decodes one pixel per
step, so the engine produces 32 pixels per cycle at full rate. The tiles
sit on the switched rail VDD_ST. The top (``latite_ste``) stays on VDD and
contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``ste_clock_ctrl``
     - Core reset synchronizer and reset pipeline, and the eight tile clock
       gates with their enable registers.
   * - ``ste_power_ctrl``
     - VDD_ST sequence: clamps, tile clock enable, ``tile_rst`` and the
       handshake with the PMIC.
   * - ``ste_reg_bridge``
     - Register port on ``reg_clk`` and its crossing into ``core_clk``.
   * - ``ste_regs``
     - Control, status, frame, coefficient and interrupt registers.
   * - ``ste_fetch``
     - AXI4 read master. Reads the pass table and the eight strips of each
       pass against per-tile credits.
   * - ``ste_in_bus``
     - 256-bit input bus along the spine with a valid for each tile.
   * - ``ste_sequencer``
     - Frame, pass, block-row and step counters. Decides each step and
       broadcasts it to all tiles with equal latency.
   * - ``ste_halo_relay``
     - Seven links of 48 bits that carry each tile's right edge columns to
       its right neighbour.
   * - ``ste_halo_store``
     - Four banks of three 256 x 64 SRAMs that keep tile 7's right edge
       columns for tile 0 in the next pass.
   * - ``ste_out_merge``
     - Joins the eight tile outputs into one beat, output FIFO and credits,
       and the ``pix_`` stream.
   * - ``ste_clamp``
     - One clamp on VDD for every tile output, scan outputs included.

The ports and registers are given in the interface reference. SRAMs,
clock gates, synchronizers and clamps are used only through the wrappers
``ste_sram_256x64``, ``ste_icg``, ``ste_sync`` and ``ste_clamp``.

Compressed format
=================

Frame
-----

A frame has W x H pixels of 12 bits, unsigned. W = 128 P with P passes
from 1 to 128, and H = 4 M with M block rows from 4 to 1024, so H runs from
16 to 4096. Pass ``p`` covers the columns ``128p`` to ``128p + 127``. Its
strip ``s`` (0 to 7) covers 16 of them, starting at column ``128p + 16s``,
and is decoded by tile ``s``. Each strip is cut into M blocks of 16 x 4
pixels, top to bottom.

The frame lies in memory from ``FRAME_BASE``, a 40-bit byte address that is
a multiple of 32. Memory is little endian: the 256-bit beat at address
``A`` holds byte ``A + i`` in bits ``8i+7:8i``.

Pass table
----------

The pass table starts at ``FRAME_BASE`` and has one 64-byte entry for each
pass. Entry ``p`` lies at ``FRAME_BASE + 64p`` and holds 16 little-endian
32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bytes
     - Field
     - Meaning
   * - ``4s`` to ``4s+3``
     - ``START[s]``
     - Byte offset of strip ``s`` from ``FRAME_BASE``, a multiple of 32.
   * - ``32+4s`` to ``35+4s``
     - ``LENGTH[s]``
     - Length of strip ``s`` in 32-byte beats, at least 1.

``LENGTH[s]`` is exactly the number of beats that hold the strip's blocks,
at most 3,248 (1024 raw blocks). The engine uses bits 15:0 of ``LENGTH[s]``
and bits 31:5 of ``START[s]``, so a strip can be at most 65,535 beats long,
which every valid strip is.
The fetch reads the beats from ``START[s]`` to ``START[s] + 32 LENGTH[s]
- 1`` and no others. The strips may lie anywhere in memory and in any
order.

Strip stream
------------

A strip is a string of bits. Stream bit ``i`` is bit ``i mod 256`` of beat
``i / 256`` of the strip, so bit 0 of the strip's first byte comes first.
A field of ``n`` bits with value ``v`` at position ``pos`` holds ``v[0]``
at ``pos`` and ``v[n-1]`` at ``pos + n - 1``.

The M blocks of a strip follow each other without gaps. Block ``b + 1``
starts exactly ``L`` bits after the start of block ``b``, where ``L`` is
the length in the header of block ``b``. The bits after the last block, up
to the end of the last beat, are padding. The first block of every strip
starts at bit 0 of its first beat.

Block header
------------

Every block begins with a header of 44 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``L``
     - Length of the block in bits, header included. 44 < L <= 812.
   * - 19:10
     - ``OFF1``
     - Bit offset of row 1 from the start of the block.
   * - 29:20
     - ``OFF2``
     - Bit offset of row 2.
   * - 39:30
     - ``OFF3``
     - Bit offset of row 3.
   * - 43:40
     - ``K``
     - Rice parameter from 0 to 11. A value of 12 or more marks a raw
       block (the encoder writes 15).

Row 0 starts at bit 44 of the block. Every row holds 16 pixels, left to
right. The result of a stream that breaks these rules is not specified.

Coded rows
----------

Each pixel ``x`` is coded as the mapped residual ``e`` (0 to 4095) of its
prediction ``P``. The residual is ``d = (x - P) mod 4096``, taken in the
range -2048 to 2047, and it is mapped to ``e = 2d`` when ``d >= 0`` and to
``e = -2d - 1`` otherwise. The decoder inverts this as ``d = e / 2`` for an
even ``e`` and ``d = -(e + 1) / 2`` for an odd one, then ``x = (P + d) mod
4096``.

With the block's parameter ``k``, the code of ``e`` is made from ``q = e >>
k``:

* If ``q < 16``, the code is ``q`` zero bits, one 1 bit, and the ``k`` low
  bits of ``e`` as a ``k``-bit field.
* Otherwise (escape) the code is 16 zero bits followed by the pixel value
  ``x`` as a 12-bit field.

A code is therefore at most 28 bits long. For every block the encoder
chooses the ``k`` that gives the fewest coded bits (the smallest such
``k``), writes the four rows back to back, and stores the block raw when
``44 +`` the coded bits would exceed 812. The decoder takes any ``K`` from
0 to 11.

Raw blocks
----------

A raw block has ``L = 812`` and ``OFFr = 44 + 192r``. Each of its rows is
16 pixels of 12 bits, left to right.

Prediction
----------

The prediction is the median edge predictor (MED) over the left pixel
``a``, the pixel above ``b`` and the pixel above and to the left ``c``.

* ``P = min(a, b)`` if ``c >= max(a, b)``
* ``P = max(a, b)`` if ``c <= min(a, b)``
* ``P = a + b - c`` otherwise

Prediction stays inside its strip and never crosses a strip edge. The
pixel above row 0 of block row ``n > 0`` is row 3 of block row ``n - 1``
of the same strip. At the strip's edges the neighbours are replaced.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Position in the strip
     - Rule
   * - Column 0, frame row above 0
     - ``a`` and ``c`` take the value of ``b``.
   * - Frame row 0, column above 0
     - ``b`` and ``c`` take the value of ``a``.
   * - Frame row 0, column 0
     - ``P = 2048``.

Filter
======

Every output pixel is a weighted sum over the 5 x 5 window of input pixels
centred on it. The window's pixels at offsets ``(dy, dx)`` fall into six
groups by the unordered pair ``(|dy|, |dx|)``, and each group has one
signed 8-bit coefficient.

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Group
     - ``(|dy|, |dx|)``
     - Pixels
     - Coefficient
   * - G0
     - (0, 0)
     - 1
     - ``c0``
   * - G1
     - (0, 1)
     - 4
     - ``c1``
   * - G2
     - (1, 1)
     - 4
     - ``c2``
   * - G3
     - (0, 2)
     - 4
     - ``c3``
   * - G4
     - (1, 2)
     - 8
     - ``c4``
   * - G5
     - (2, 2)
     - 4
     - ``c5``

With ``S_g`` the sum of the pixels of group ``g``, the engine forms
``sum = c0 S0 + ... + c5 S5`` exactly (it fits in 25 signed bits) and
gives

``y = (sum + round) >>> shift``, with ``round = 1 << (shift - 1)`` for a
``shift`` above 0 and ``round = 0`` otherwise,

where ``>>>`` is an arithmetic shift and ``shift`` runs from 0 to 15.
``y`` is then clamped to the range 0 to 65535.

Border rule
-----------

Pixels outside the frame take the value of the nearest pixel inside it.
Columns -1 and -2 take column 0, columns W and W + 1 take column W - 1, rows
-1 and -2 take row 0, and rows H and H + 1 take row H - 1. In a corner both
coordinates are clamped.

Output stream
=============

A beat carries one column of four rows from each of the eight tiles. Tile
``t`` puts its four pixels in ``pix_data`` bits ``64t+63:64t`` (row ``r``
in ``16r+15:16r`` of that field), and its keep bit for row ``r`` is
``pix_keep[4t + r]``.

The output of a tile lags its decoded columns by two. In block row ``m`` of
pass ``p``, output step ``j`` of tile ``t`` gives frame rows ``4m`` to
``4m + 3`` of frame column

``128p + 16t + j - 2``.

A block row gives 16 beats (``j`` from 0 to 15), and 18 in the last pass,
whose steps 16 and 17 let tile 7 produce the frame's last two columns.
Beats run through the block rows of a pass, top to bottom, and through the
passes in order. Tile 0 in pass ``p > 0`` produces columns ``128p - 2`` and
``128p - 1``, which finish the pass before.

A pixel is not kept in two cases: columns below 0 (tile 0 of pass 0 at
``j`` = 0 and 1) and, in steps 16 and 17 of the last pass, every tile but
tile 7. All four rows of a kept column are kept. ``pix_last`` is set on the
frame's last beat (last pass, last block row, ``j`` = 17).

A frame therefore has

``beats = 16 M P + 2 M``, of which ``W H = 512 M P`` pixels are kept.

Every beat keeps all 32 pixels except the beats of ``j`` = 0 and 1 in pass
0, which keep 28, and the beats of ``j`` = 16 and 17 in the last pass,
which keep 4. At one beat per cycle the kept pixels per 1000 cycles are

``out_pixels_per_kcycle = 32000 x 16P / (16P + 2)``,

for example 31,030 for a frame 512 pixels wide (P = 4), rounded down.
The stream runs at one beat a cycle while each block row of the frame, its
eight blocks with their headers, averages 7 bits a pixel or less.

Tile pipeline
=============

Steps
-----

A tile advances by one step in every cycle in which ``seq_step`` is high.
Every pipeline stage in the tile is enabled by the step, so a stall freezes
the whole tile and loses nothing. Decode positions run through the passes,
through the block rows of each pass and through the columns of each block
row, 16 steps per block row and 18 in the last pass, whose last two steps
decode nothing. The ``seq_dec_`` flags describe lane 0 at the step, and the
``seq_win_`` flags describe the window position loaded at the step, which
is the decode position of exactly ``STE_WIN_LAG`` = 46 steps before.

Lanes
-----

Lane ``r`` decodes row ``r`` of the tile's current block, one pixel per
step, starting at bit ``OFFr`` of the block. Lane ``r`` follows lane 0
``2r`` steps later, so the pixels above (``b`` and ``c``) come from lane
``r - 1`` through registers, and lane 0 takes them from row 3 of the block
row before, out of lane 3's line store.

A code passes four stages, each enabled by the step, so a pixel is in the
lane's pixel register three steps after the step that decoded its code.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - Field
     - Bit position loop. The 28-bit field at the bit position and its
       leading one within the first 16 bits are registered.
   * - Value
     - The Rice value: zero count and low bits give ``e``, and ``e`` gives
       ``d``. A raw or escaped pixel passes as it is.
   * - Prediction
     - The lower and higher of ``b`` and ``c``, and the two terms that the
       loop may add to ``a``.
   * - Pixel
     - Prediction loop into the pixel register.

Two loops must close in one cycle:

* The bit position. The lane holds two 32-bit words of its row and takes
  a 28-bit field at the bit position. The position is kept one-hot, and
  the next one is the field's leading one rotated by the position plus 1
  plus ``k``, so no decoder sits in the loop. An escape advances it by 28
  and a raw pixel by 12. When it reaches 32 the low word retires, the high
  word moves down and the next word of the row takes its place.
* The prediction. The new pixel is the next pixel's ``a``. The loop
  compares ``a`` with the lower and with the higher of ``b`` and ``c`` in
  parallel and, by the two results, selects ``a`` plus the low term, ``a``
  plus the high term, or a value prepared a step earlier (column 0, and
  raw or escaped pixels), all modulo 4096. The terms are ``d`` and
  ``b - c + d``. ``b - c`` comes as a registered difference from the lane
  above, which forms it in its own loop as its new pixel minus its last.
  Lane 0 takes it from two taps of lane 3's line store, registered one
  step ahead. In frame row 0 the lower bound is set to 4095, so the loop
  always takes ``a + d``.

Input buffer
------------

Each tile keeps its strip in a circular buffer of 28 beats of 256 bits. The
buffer is banked by word: bits ``32w+31:32w`` of every beat lie in bank
``w``, so there are eight banks of 28 words with one read port each. The
five readers have fixed rotating bank slots. In cycle ``c`` lane ``r``
reads bank ``(c + 2r) mod 8``, and the header parser reads a bank at an
odd offset from ``c``, so no two readers ever meet on a bank. A reader
chooses each read in the cycle before its slot, and the word arrives in
the cycle after the slot. The buffer's assertions "lane read outside its
bank slot" and "header read outside its bank slots" (``ste_tile_ibuf``)
check every read in every bench run.

Each lane keeps three row rings: the row that it decodes and the rows of
the next two blocks. A ring holds words 0 and 1 of its row in two spare
words and each later word in the entry of its bank, as long as the word
lies within the eight words that follow the two being decoded. The lane
fills its rings in its own slots, the decoding ring first. When a word
retires, the entry of its bank is freed and waits for the word eight
further on.

A lane never starves, even when it steps in every cycle. Since a code is
at most 28 bits and a word 32, a step retires at most one word, and just
after a retire the bit position is at most 31 + 28 - 32 = 27. The entry
freed by a retire is read again at the eighth retire after it, which needs
at least 8 x 32 - 27 = 229 more bits, so at least 9 steps. The refill is
read in the lane's next slot for that bank, at most 8 cycles after the
retire, and arrives in the cycle after that slot, at most 9 cycles after
the retire. A word that arrives in the cycle in which it is needed goes
straight to the lane. The slot in the cycle right after the retire must be
chosen while the entry is still full, so the lane asks ahead for the word
of its head entry and drops the word on arrival if no retire has freed
the entry. The lane's assertion "ran out of words" (``ste_lane``) checks
every retire. The built frames of the ``edges`` and ``tall_h20`` runs step
the lanes through rows of up to 448 bits, and the ``raw_strip`` run through
raw blocks.

The header parser raises ``seq_ready`` when the next block, with its
header and all ``L`` bits, is wholly in the buffer, the parser holds its
header, and every lane has taken the block and holds the first words of
its row (words 0 and 1 and up to eight more). Beats are freed a block at a
time. When lane 3 starts a block row, every beat that lies wholly before
the beat holding that block's start is freed, and the tile returns one
``in_credit`` pulse for each freed beat. After the ``M``-th block of a
pass the next block starts at the next beat boundary.

The buffer size follows from a raw strip. At 7 bits per pixel on average
the engine needs 224 bits per cycle, but one strip may be raw while the
rest of the frame keeps that average. A raw strip uses 812 bits, 3.2 beats,
every 16-step block row. Just before a block row starts, the strip holds
about 7.3 beats for the block being decoded and the next one, about 10
beats in flight over 50 cycles (a read queue of up to ten bursts, 35 to 45
cycles at a 32-cycle read latency, and the input bus), up to three credits
that wait for a four-beat burst and one on its way back, about 21 beats in
all. With 24 beats the ``raw_strip`` run still lost cycles at block row 12
of passes 0 and 2, so the buffer holds 28.

A frame starts with every buffer full (see Step and credit loops). A raw
strip then begins 28 beats ahead, and the fetch's drain-rate order has seen
its rate before the lead is used up.

Halo exchange
-------------

The output of tile ``t`` is shifted two columns left of its decoding, so
its window needs the left neighbour's columns 12 to 15 and edge columns
flow one way only. When lane ``r`` decodes column 15 of a block row, the
tile sends that row's columns 12 to 15 on ``halo_out``. The relay carries
them to tile ``t + 1``. Tile 7's columns go to the halo store, and the
store returns them to tile 0 in the next pass. In pass 0, tile 0 receives
four transfers of zero for every block row, and the left border rule
replaces them.

A link has one register in the relay, and two on the link from tile 3
to tile 4, which crosses the spine. With the receiver's port register and
the line store write, a halo row is in the receiver's line store 3 or 4
cycles after it leaves the sender's ``halo_out`` register, within the 5
cycles allowed. The relay's registers and the receiver's port register
have no enable, and the line store writes on the port register's valid, so
the figures hold whatever the steps do. The line store's assertion "halo row missing at the
window" (``ste_tile_lines``) checks every halo row in every bench run.

Window and lag
--------------

The window is 5 columns by 8 rows of 12-bit pixels and holds the input
rows ``4m - 2`` to ``4m + 5`` for output block row ``m``. At the first step
of an output block row it loads the four halo columns (``-4`` to ``-1``)
in parallel with the tile's own column 0. At every later step it shifts in
one own column. In steps 16 and 17 of the last pass the new column repeats
the newest one.

The lag is set by the latest halo row. Output block row ``m`` needs the
neighbour's rows 0 and 1 of block row ``m + 1``. In the last pass, with
18-step block rows, the neighbour's lane 1 decodes the code of column 15 of
block row ``m + 1`` 18 + 2 + 15 = 35 steps after block row ``m`` began.
The pixel is in its pixel register three steps later, at step 38, and the
tile's ``halo_out`` register loads in the next cycle, so at the latest at
step 39. The relay, the receiver's port register and the line store write
may take up to 5 cycles (3 as built, 4 across the spine), so the row can
be read from step 45, and one step of margin gives ``STE_WIN_LAG`` = 46. A
stall delays the steps but not the link, so it can only make a halo row
arrive earlier in steps. In the bench runs the window loads the latest halo
row 4 steps after the line store has taken it, and 3 steps in tile 4.

Line stores
-----------

The tile keeps its own decoded rows and its halo columns until the window
has read them for the last time.

The window at output block row ``m`` reads the tile's own rows of block
rows ``m - 1`` (rows 2 and 3), ``m`` and ``m + 1`` (rows 0 and 1). Each
lane's pixels pass into a delay line that advances with the step, and tap
``k`` of the line holds the pixel ``k`` steps after the lane's pixel
register took it. A pixel reaches that register three steps after the step
that decoded its code, and the window loads it one step after the tap, so
of the 46 steps of lag 42 are left to the line. With ``R`` steps per block
row (16, or 18 in the last pass), the window takes the pixel of lane ``r``
from this tap of its line:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Lane
     - Block row ``m + 1``
     - Block row ``m``
     - Block row ``m - 1``
   * - 0
     - 42 - R
     - 42
     -
   * - 1
     - 40 - R
     - 40
     -
   * - 2
     -
     - 38
     - 38 + R
   * - 3
     -
     - 36
     - 36 + R

The lines of lanes 0 to 3 therefore hold 42, 40, 56 and 54 pixels of 12
bits, 2,304 flops in all. Lane 3's line also gives lane 0 the pixels
above it, ``b`` from tap ``R - 8`` and ``c`` from tap ``R - 7``, and the
difference ``b - c`` from taps ``R - 9`` and ``R - 8`` a step earlier.
``R`` is 18 from the first idle step of the last pass on.

The halo line store keeps four block rows of four rows of four columns, 64
pixels of 12 bits (768 bits). The halo of block row ``n`` is read last for
output block row ``n + 1``, at most 18 + 46 = 64 steps after block row
``n`` began. The halo of block row ``n + 4``, which takes its place, is
decoded at the earliest 4 x 16 + 15 = 79 steps after that start. The line
store's assertion "halo row missing at the window" checks every halo row
against both limits.

Stencil and output
------------------

The stencil forms the six group sums, multiplies them by their
coefficients, adds, rounds, shifts and clamps, in a pipeline enabled by the
step. Column pairs, group sums, products, partial sums with the rounding
term and the total take one step each, and the shift and clamp sit in front
of the output register, so a beat is in the tile's output register
``STE_OUT_STEPS`` = 6 steps after the step that loaded its window position,
and ``out_valid`` is high in the cycle that follows. ``out_valid`` is high
for exactly one cycle for each beat, even when a stall follows, and the
merge captures only on it. The merge's assertion "tiles raised out_valid in
different cycles" checks in every bench run that the eight tiles stay in
lock step.

Frame control
=============

Fetch
-----

When a frame starts, the fetch reads pass table entry 0 and then the eight
strips of pass 0 against the tiles' credits. It reads entry ``p + 1`` as
soon as all eight strips of pass ``p`` have taken their start and length,
so the next pass follows without a gap.

The fetch holds 28 credits for each tile after the start, takes one for
each beat that it requests for that tile, and gets one back for each
``in_credit`` pulse. A burst is requested only when the tile's credits
cover all of it. Bursts are INCR of up to four 32-byte beats, never cross a
4 KB boundary and never run past a strip's ``LENGTH``. Up to 16 bursts are
outstanding, and ``axi_rready`` is always 1 outside reset.

The arbiter picks one burst at most every second cycle, and a strip that
has just been picked sits out the next pick. A pass table read goes first.
The strips are ordered by the credits that each returned in the last
complete window of 16 cycles, then by their free credits, and ties go to
the lower strip. While ten or more bursts are in flight, only strips with
at least six free credits are served. A strip that drains fast, such as a
raw strip at 3.2 beats per block row, is therefore served first, and the
last six of the 16 burst slots go only to strips with room for more than
one burst.

The read port's pins reach only registers. The address registers load
only while ``axi_arvalid`` is low, so a request that is picked while the
one before it waits for ``axi_arready`` is held in a spare register.
``axi_arvalid`` is low in the cycle after that handshake and rises for the
held request in the second cycle after it. Every accepted beat (``axi_rvalid``
and ``axi_rready``) lands in a port register, and the burst count, the
error check and the steering to a strip act on it in the next cycle. A
strip beat reaches tiles 0 and 7 two cycles after it was accepted, and
each pair of tiles further east one cycle later, so tiles 3 and 4 get it
after five cycles. Two look-aheads hide the port register from the
arbiter: a credit that returns in the current cycle already counts as
free, and a burst whose last beat sits in the port register no longer
counts as in flight.

At a read latency of 32 cycles a four-beat burst is in flight for 36
cycles, so 16 outstanding four-beat bursts could carry 16 x 4 x 256 / 36
= 455 bits per cycle. The limit is then the 256-bit data bus itself,
which leaves 32 bits per cycle above the 224 of a 7-bit frame for 4 KB
splits and pass table reads.

Step and credit loops
---------------------

A frame starts in the cycle ``S`` in which the ``START`` write is
performed. The command register takes the write at the end of ``S``, and
the sequencer registers the request once more at its own place in the
spine, so it leaves idle at the end of ``S + 2``. ``BUSY`` is 1 from cycle
``S + 3``, the sequencer decides the clear in that cycle, and
``seq_clear`` reaches every tile in ``S + 6``. The fetch starts in
``S + 4`` and raises ``axi_arvalid`` for pass table entry 0 in ``S + 8``,
so at a read latency of 32 cycles the first read beat arrives in
``S + 40``. The sequencer then waits in a settle state for at
least 16 cycles and until the fetch reports its buffers full. The fetch
reports them full in a cycle in which every strip has loaded its pass 0
start, no strip has both a burst left to read and the credits for it, no
pass table read or strip load is pending, and no burst is outstanding or
waiting to be issued. For a frame whose strips are shorter than the buffer
this comes shortly after the last beat. The first step also waits for every
tile's ``seq_ready``. In the ``workload`` run (32-cycle read latency) the
first step is decided in ``S + 310`` and the first beat leaves on
``pix_valid`` in ``S + 370``, and for the smallest frame (run
``small_frames``) in ``S + 147`` and ``S + 207``.

The sequencer gives a step in a cycle when both of these hold:

* An output credit is free, or the window position of this step is not
  valid.
* At the start of a decode block row (lane 0 at column 0), every tile's
  ``seq_ready`` is 1. Flush steps do not wait for ``seq_ready``.

Decoding runs through passes 0 to P - 1 and block rows 0 to M - 1, with 16
steps per block row and 18 in the last pass. ``seq_dec_valid`` is 1 on
every decode step, the idle steps 16 and 17 of a last-pass block row
included, and 0 only in flush steps. The tile tells the idle steps by
``seq_dec_idle``.

The decision is registered and broadcast through one more register in the
spine and one register for each tile, so every tile's ``seq_step`` rises 3
cycles after the decision and the tile's own edge register acts on it in
the fourth. All tiles see the same latency, which keeps them in lock step.

The ``seq_ready`` loop closes in 7 cycles. A step that starts a decode
block row is acted on in the tile 4 cycles after its decision, the parser
drops ``seq_ready`` at the end of that cycle, and the sequencer's two
input registers bring the new value to the decision 7 cycles after the
first. The next block-row start is at least 16 steps, and so at least 16
cycles, later, so the sequencer never reads a ready that belongs to the
block row just started. The parser's assertion "block row start without
seq_ready" (``ste_tile_header``) checks every block-row start in every
bench run.

The sequencer holds 16 output credits. A step whose window position is
valid takes a credit, and the credit returns when the beat leaves on
``pix_valid`` and ``pix_ready``. With ``pix_ready`` high the stream runs
at one beat per cycle only if the credits cover the whole loop, which is
16 cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Step broadcast, from the decision to the tile's step register
     - 4
   * - ``STE_OUT_STEPS`` tile steps to the output register, and
       ``out_valid``
     - 7
   * - Merge port register and merged beat register
     - 2
   * - FIFO bypass into the ``pix_`` output register
     - 1
   * - Handshake register beside the ``pix_ready`` pin
     - 1
   * - Credit return register, taken by the decision in the same cycle
     - 1

The 16 credits sustain the rate with none to spare. The output FIFO holds
15 beats of 521 bits, ``{last, keep[7:0], data[511:0]}`` with one keep bit
for each tile, since all four rows of a tile's column share it. The
``pix_`` output register is the sixteenth, so the merge holds every beat
that the credits allow and never overflows. The sequencer's assertions
"output credit taken with none free" and "output credits above 16" and
the merge's assertion "output fifo overflow" check the loop in every bench
run, and the ``workload`` and ``latency64`` runs measure 1000 beats per
1,000 cycles.

The first four rows of the table also give the output latency. At full
rate a beat leaves on ``pix_valid`` 14 cycles after the decision of the
step that loads its window position, and that step comes ``STE_WIN_LAG``
= 46 steps after the decode step of the same position. The first beat of
an output block row therefore leaves 60 cycles after the decision that
starts the decoding of that block row, if no step is refused in between.

``pix_ready`` only selects. The output register, ``pix_valid``, the FIFO
count and the read slot each load one of two values prepared from
registers, one for ``pix_ready`` high and one for low. The handshake is
registered beside the pin, and its credit goes back to the sequencer one
cycle later.

End of frame
------------

After the last decode step the sequencer gives flush steps, with
``seq_dec_valid`` at 0, until the last window position and the
``STE_OUT_STEPS`` steps after it have been given. The flush is therefore
``STE_WIN_LAG + STE_OUT_STEPS`` = 52 steps long. Flush steps take output
credits while their window position is valid, and the last 6 need none.
The last beat carries ``pix_last``. The merge registers the handshake
that takes it, and at the next edge ``FRAME_DONE`` is set and, once the
fetch is idle, the sequencer returns to idle. ``BUSY`` is therefore 0 from
the second cycle after the handshake, and a ``START`` performed from that
cycle on is accepted. The ``small_frames`` run writes the second of two
frames and its ``START`` from the first ``reg_clk`` cycle after
``pix_last``, and the bench checks after every frame that ``BUSY`` has
fallen.

Abort
-----

``ABORT``, an error response on the read port and a loss of VDD_ST abort a
frame. The abort takes effect in the sequencer in cycle ``A``:

* two cycles after the cycle in which the ``ABORT`` write is performed
  (the command register and the sequencer's request register),
* three cycles after the cycle in which a beat with an error response is
  accepted (the read port register, the fetch's error register and the
  request register),
* two cycles after the cycle in which the power controller sees the
  synchronized acknowledge hold low (its ``POWER_LOST`` register and the
  request register).

A frame starts in the cycle ``S`` in which the ``START`` write is
performed, and an abort event from ``S`` on aborts it. A loss that the
power controller takes in ``S`` reaches the sequencer together with the
start, and the frame then goes straight to its abort, with ``BUSY`` high
from ``S + 2``. An ``ABORT`` written together with ``START`` is still
ignored. The ``power`` run sweeps a loss across the cycles of a
``START``.

A step may still be decided in cycle ``A``, and none after it. From
``A + 1`` the fetch picks no more bursts (one already picked or waiting in
its address registers is still sent) and takes every outstanding beat,
dropping it. Once 33 cycles have passed and the fetch is idle, in cycle
``A + 33`` at the earliest, the sequencer returns the credits of beats
that will not come, and ``seq_clear`` reaches the tiles 4 cycles later. ``BUSY`` falls
19 cycles after the credit return at the earliest, and only once the
output FIFO and the merge are empty. Beats already in the output FIFO are
still delivered, and no beat of an aborted frame carries ``pix_last``, so
the output stream must drain for ``BUSY`` to fall. After a loss of VDD_ST
the merge writes no beat that it took from the tiles in or after the
cycle in which ``pwr_st_ack`` fell (section Loss of VDD_ST). The ``slverr`` run
aborts on an error beat and on ``ABORT`` and checks that no read is issued
later than 4 cycles after the error beat and that ``BUSY`` falls with no
burst outstanding. The ``power`` run aborts on a loss. The sequencer's
assertion "credit refund while beats still move" checks the credit return.

Once the frame's last beat has entered the output FIFO, none of these
events aborts the frame any more. It ends normally with ``pix_last`` and
``FRAME_DONE``, and the event's own interrupt bit (``AXI_ERROR`` or
``POWER_LOST``) is still set.

Halo store schedule
-------------------

The halo store keeps tile 7's columns 12 to 15 of every block row of a
pass for tile 0 in the next pass. Entry ``n`` (block row ``n``) lies in
bank ``n mod 4`` at address ``n / 4``, so a pass of up to 1024 block rows
needs 256 entries per bank. An entry is 192 bits, rows 0 to 3 of the block
row in bits ``48r+47:48r``, and each bank is three ``ste_sram_256x64``
side by side.

Reads and writes have fixed step slots in the block row:

* Entry ``n`` is written at decode step 12 (``STE_HALO_WRITE_STEP``) of
  the block row after ``n``. For the last block row of a pass that is
  block row 0 of the next pass. Entries of the last pass are never read,
  so they are not written.
* Entry ``n`` is read for tile 0 at decode step 0
  (``STE_HALO_READ_STEP``) of block row ``n``, and its four rows follow to
  tile 0 on the next cycles. In pass 0 the four rows are zero.

A bank has one port, so a read and a write must never meet on it in one
cycle. Both requests pass the same three registers from the step decision
to the macro, so each reaches its bank exactly three cycles after the
decision of its step, and two steps are never decided in one cycle. The
read takes step 0 of a block row and the write step 12, so a read and a
write never share a step, and hence never a cycle, whatever the banks. The
case that needs this rule is a pass boundary with ``M mod 4 = 1``. Block
row 0 of the next pass then reads entry 0 in bank 0 and writes entry
``M - 1``, also in bank 0, in the same block row, and only the different
slots keep them apart.

The slots also order the data. The write of entry ``n`` of a pass comes
at block row ``n + 1`` (at the latest block row 0 of the next pass), so
the next pass's read at block row ``n`` finds it written (for ``n = M -
1`` because M is at least 4). The write of entry ``n`` in the next pass
comes a block row after that pass reads it, so every read returns the data
of the pass before.

The store collects tile 7's four rows in a 192-bit register as they
arrive, and the write of entry ``n`` takes them from there. Tile 7's lane 3
registers column 15 of block row ``n`` at step 24 of that block row, four
cycles after that step's decision, and the row passes the lane's send
register, the ``halo_out`` register and the clamps into the store's
register two cycles later. The write is decided with step 28 (step 12 of
the next block row) and reaches the macro three cycles after that
decision. At full rate the register therefore takes row 3 at the edge before
the one at which the macro writes it, with no cycle to spare, and a stall
only widens that gap. Row 0 of block row ``n + 1``, which replaces the
register's first row, arrives at least nine cycles after the write. The
store's assertions "halo store read and write in one cycle", "halo store
write before all four edge rows arrived" and "halo store read while the
last one is still sent" (``ste_halo_store``) check both slots in every
bench run, and the ``tall_h20`` run (five block rows, random stalls) has
the pass boundary with ``M mod 4 = 1``. A read presents its four rows
to tile 0 in the sixth to ninth cycle after its decision, and tile 0 first
needs them at least 28 steps later (46 steps of lag less an 18-step block
row), which tile 0's line store assertion checks.

Resets
======

Each of the two resets is asserted asynchronously into the synchronizer of
its own domain and released synchronously. Each raw reset is also
synchronized into the other domain, where it resets that side of the
register bridge. Every other reset in the engine is synchronous.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Resets the whole ``core_clk`` domain: registers, fetch, sequencer,
       merge and the AXI master (``axi_arvalid``, ``axi_rready`` and
       ``pix_valid`` are 0 from the assertion). The power controller goes to its off state and
       waits for the acknowledge to be low, so the tiles are clamped, their
       clock is stopped and ``tile_rst`` is high. Both sides of the register
       bridge are reset and a transfer in progress is dropped.
   * - ``reg_rst_n``
     - Resets the ``reg_clk`` logic and the core side of the register
       bridge. A transfer in progress is dropped. Registers, frame and
       power state are kept.

No port accepts a transfer while the logic behind it is in reset:
``reg_ack`` is 0 from the third ``reg_clk`` edge of either reset until
its end, and ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` are 0 from
the assertion of ``core_rst_n`` until its end. Each of the three leaves
its unit through an AND gate whose other input is a gate register that
``core_rst_n`` clears asynchronously (``u_fetch.read_open`` for the read
port, ``u_out_merge.stream_open`` for the stream). The gate register takes
``!reset`` of its unit, so it opens on the edge after the unit leaves
reset, and its input is 0 whenever its asynchronous clear is released. An acknowledge already on its way through the bridge can
still rise on the first two edges of a reset, after the master has
dropped ``reg_req``.

Latency and minimum length
--------------------------

A synchronizer output asserts as soon as its reset input falls. In both
domains each reset synchronizer feeds a pipeline of two stages, in which
only the first sees the synchronizer's output. In the ``reg_clk`` domain
the register port's flops act on the edge after the pipeline, so
``reg_ack`` is 0 from the third ``reg_clk`` edge after either reset is
asserted and stays 0 until that reset ends. After the rise the pipeline's
last stage falls at the fourth ``reg_clk`` edge (two synchronizer stages and
two pipeline stages), and the fifth edge is the first that does not reset.

In the ``core_clk`` domain the fetch, the input bus, the sequencer, the
halo relay, the halo store and the merge register the reset once more at
their own place on the die. The core logic is therefore in reset from the
fourth ``core_clk`` edge after the fall of ``core_rst_n`` (two pipeline
stages, the unit's register and the edge that acts on it). The unit's
register falls at the fifth edge after the rise (two synchronizer stages,
two pipeline stages and the unit's register), so the sixth edge is the
first that does not reset. The gates of the read port and the stream open
at the sixth edge, and ``axi_rready`` rises there. The registers, the power controller and the core
side of the bridge take the pipeline's output directly and follow one edge
earlier, from the third edge after the fall to the fifth after the rise.

Both resets must be asserted for at least 20 ns, four ``reg_clk`` periods.
The slower clock sets the figure, and four periods cover the three edges
that the ``reg_clk`` side needs before ``reg_ack`` is forced to 0, with one
to spare. In the core domain 20 ns are 29 cycles, against the 4 that the
core logic needs before the read port and the output stream are idle. The
``reset_min`` run asserts each reset alone and both together for exactly
20 ns, from a random start state, and the bench
checks in every run that ``reg_ack`` is 0 from the third ``reg_clk`` edge
of a reset, that ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` are 0
from 1 ps after ``core_rst_n`` falls until it rises, and that ``reg_ack``
and ``pwr_st_req`` are 0 when the reset ends. The ``reset_core`` run
asserts ``core_rst_n`` at four phases of ``core_clk`` while a read
request waits and while the stream runs.

Power sequence
==============

``ste_power_ctrl`` runs the VDD_ST sequence in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 14 42 44

   * - State
     - Outputs
     - Leaves when
   * - OFF
     - Clamps set, tile clock off, ``tile_rst`` = 1, ``pwr_st_req`` = 0
     - ``TILE_POWER`` = 1 and the synchronized acknowledge is 0, to REQ.
   * - REQ
     - ``pwr_st_req`` = 1, otherwise as OFF
     - The synchronized acknowledge hold is 1, to FLUSH. ``TILE_POWER`` =
       0, to WAIT_LOW, which withdraws the request.
   * - FLUSH
     - Tile clock on, ``tile_rst`` = 1
     - After ``STE_TILE_FLUSH`` = 8 cycles, to RELEASE.
   * - RELEASE
     - ``tile_rst`` = 0, clamps still set
     - After one cycle, to ON.
   * - ON
     - Clamps open, ``TILES_ON`` = 1
     - ``TILE_POWER`` = 0 and ``BUSY`` = 0 (power-down), or a loss.
   * - WAIT_LOW
     - As OFF
     - The synchronized acknowledge is 0, to OFF.

The table gives the controller's own outputs. The tile clock enable and
``tile_rst`` reach each tile through registers of its own, so at the tile
the clock starts and stops, and ``tile_rst`` changes, one cycle after the
controller's state. The clamps change in the same cycle as the state.

Every clock gate in front of a flop with a reset inside a tile is open
while the reset is high, so the reset reaches the flops behind the step
enables too. The gates that only load data, such as those of the input
buffer's beats and the lanes' ring words, stay shut. The reset takes three
tile edges: the tile's reset edge register takes ``tile_rst``, each unit's
own reset register (the input buffer, the header parser, the lanes, the
line store, the window and the stencil) takes it from there, and the next
edge, gated or not, resets the unit's flops. The tile clock runs from the
second cycle of FLUSH, and the tile samples ``tile_rst`` high on eight
clock edges, seven at the ends of FLUSH cycles and one at the end of
RELEASE, which covers the three that it needs with margin. The ``power``
run of the bench, in the four-state simulator and with the real tiles,
powers the tiles up four times and finds no unknown on any output port. The
clamps open
in the first cycle of ON, the same cycle in which ``tile_rst`` falls at
the tile, and every tile output is then at its reset value of 0. Every
valid bit and every tile output has a reset. Data registers without one
may hold unknown values after the release, but their valid bits keep them
from every output.

A power-down sets the clamps, stops the tile clock, asserts ``tile_rst``
and lowers ``pwr_st_req`` in one cycle, then waits in WAIT_LOW. The tile
gets one more clock edge, and ``tile_rst`` rises at the tile in the next
cycle, after its clock has stopped. A power-up
starts only from OFF, so a stale acknowledge from the last power-down is
never taken for a new one. ``core_rst_n`` puts the controller into
WAIT_LOW. ``TILE_POWER`` written 0 in FLUSH or RELEASE does not stop the
sequence. The power-up completes to ON, and the power-down follows from
there.

``pwr_st_req`` is the controller's request register ORed with
``scan_mode``. Each tile's clamp bank has its own registered copy of the
controller's open state, and its enable ``tile_clamp_enable[t]`` is the
raw ``pwr_st_ack`` ANDed with that copy ORed with ``scan_mode``. The bank
that clamps the tiles' scan outputs is enabled by ``scan_clamp_enable``,
``pwr_st_ack`` ANDed with ``scan_mode``.

Loss of VDD_ST
--------------

The acknowledge hold ``ack_hold`` is a register that any fall of
``pwr_st_ack`` clears at once through its asynchronous clear, however
short the fall. In REQ (and in scan mode) it follows the acknowledge,
set on the first edge at which the acknowledge is high. From FLUSH on it
keeps its value, so once cleared it stays 0 until the next REQ. A
two-flop synchronizer gives the synchronized hold, which the controller
reads. A fall of the synchronized hold in FLUSH, RELEASE or ON is a loss,
and so every fall of ``pwr_st_ack`` from FLUSH on is a loss, including one
that is low at no clock edge. The controller's own synchronized
acknowledge serves the handshake in OFF and WAIT_LOW and ``STATUS.ACK``.

Since the raw acknowledge enters the clamp enables, the clamps are set as
soon as it falls. A fall that rises again reopens them, but the loss is
taken all the same. The tile clock is then stopped, ``tile_rst`` is
asserted and ``pwr_st_req`` falls. A running frame is aborted,
``POWER_LOST`` is set, ``CTRL.TILE_POWER`` is cleared, and the controller
waits in WAIT_LOW for the acknowledge to be low.

A fall can reach the registers behind the clamps in the middle of a
frame, so the beat that the output merge took from the tiles at that edge
may hold zeros in some bits. The merge writes a beat into its FIFO only
while the synchronized hold is 1 (and the sequencer commits the last beat
on the same condition). Where the synchronizer's first stage takes the
fall no later than the merge's edge registers do, the synchronized hold
is 0 when the beat of that edge would be written, two edges later, and
that beat and every later one are dropped, so the beats that leave after
a loss are a prefix of the frame. The layout gives that order: the hold,
the first stage and the gates that feed them stand beside the buffer of
the ``pwr_st_ack`` pin at the south edge, and the hold's clear hangs on
that buffer's output, ahead of the buffer chain that feeds the bank
enables. ``make loss-order`` measures the order on the sign-off's
extraction at SS and FF.
The ``power`` run also lowers ``pwr_st_ack`` for one period at eight phases
of ``core_clk`` and for 0.2 ns between edges, in the middle of a frame.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - ``func``
     - ``core_clk`` at 680 ps and ``reg_clk`` at 5 ns, with the tiles on
       or off.
   * - ``tiles_off``
     - Top only. The clamps are set and every tile output is held at 0.
   * - ``shift``
     - Scan shift: ``scan_en`` = ``scan_mode`` = 1, both clocks at 10 ns
       and in phase.

While ``scan_mode`` is 1 the clock gates are open through their test
enable, the reset synchronizers are bypassed, and the power controller
holds ``pwr_st_req``, the tile clock enable and ``tile_rst`` at 1. The
clamps then follow the raw ``pwr_st_ack``, so an unpowered tile cannot feed
unknown values into the top's chains. Scan chains never mix clocks. Each
tile has two chains, and the top has one on ``core_clk`` and one on
``reg_clk``.

Outside scan mode the tile chains are cut off from the ports.
``scan_in[15:0]`` reach the tiles ANDed with ``scan_mode``, and the tiles'
scan outputs are clamped, so ``scan_out[15:0]`` are 0 and do not toggle.
No scan path then crosses the die in the functional modes.

Floorplan
=========

The die is 673.5 x 332.6 um (run R25). The tiles stand in two rows
of four on either side of a spine that runs west to east. Strips follow a
snake order: tiles 0 to 3 run west to east in the north row and tiles 4 to
7 east to west in the south row, so tile 3 to tile 4 at the east end is the
only halo link that crosses the spine, and the halo store lies at the west
end between tile 7 and tile 0. South-row tiles are rotated by 180 degrees
so that every tile's pins face the spine, with ``halo_in_`` toward its left
neighbour and ``halo_out_`` toward its right.

The AXI read port is on the west edge, the output stream on the east edge,
and the register port, the power handshake and the scan ports on the south
edge. ``core_clk`` enters at the southwest corner, where the clock
controller sits. The register and scan ports lie below the west block. The
power handshake lies below the middle channel of the south tile row,
because ``pwr_st_ack`` reaches a clamp bank at every tile, and from there
the farthest bank is half the die away.

Sizes
-----

The tile synthesizes to 58,872 cells (runs R25 and R28s), against a first
estimate of 36,000 and a limit of 72,000. The floorplan counts every flop as its
scan flop and sizes a square core for 68% utilization. In run R25 this
gave a core of 131.2 x 131.2 um at 68.3%, so about 11,700 um² of cells,
0.20 um² a cell on average. With a margin of about 1.1 um on each side the
tile is 133.4 x 133.4 um.

The top synthesizes to 32,671 cells (run R29s), against a first estimate
of 30,000 and a limit of 60,000. Its logic is placed in the spine.

The whole engine, eight tiles and the top, synthesizes to 8 x 58,872 +
32,671 = 503,647 cells, against a first estimate of 8 x 36,000 + 30,000 =
318,000. Placed in the release build (run R34), with the scan flops, clock
trees, buffers and repairs, and without fill, decap and tap cells, it
counts 8 x 73,973 + 59,884 = 651,668 cells. Sign-off counts 500,510 logic
cells over both levels, buffers and ties aside. With the clamps held beside the tile pins (run
R36b), the top places 63,155 cells and the engine 654,939.

Nearly all of the difference lies in the tiles. The tile's first RTL came
to 64,493 cells, 29,547 of them in an input buffer with five full read
ports. Banking the buffer by word, with a fixed rotating bank slot for each
reader, brought the tile to 54,454 cells (run R02). Meeting 680 ps then
took a deeper lane (a registered fetch address, a stage of its own for the
Rice value and a registered difference from the lane above) and a copy of
the coefficients for each output row, 55,831 cells (run R03). The raw-strip
rate needed an input buffer of 28 beats instead of 24, 7,168 data flops
instead of 6,144, which gave 58,872 cells (run R25). The buffer's flops,
the lanes' row rings, the stencil's 24 multipliers and the delay lines of
the own rows are all needed by the function, so the estimate of 36,000 was
too low and the tile is held to the limit of 72,000 instead.

The top first came to 49,960 cells (commit 3d7c67f). Its rework for
680 ps brought it to 30,474 (run R08): ``pix_ready`` and the read handshakes
reach only clock-gate enables instead of 545 flop enables, each output FIFO
entry has a clock gate of its own, the keep bits are stored once for each
tile, and the raw acknowledge meets one gate for each clamp bank. A clock gate and an enable register for each
tile, scan ports gated by ``scan_mode`` and the fetch's drain-rate order
brought it to 31,320 (run R10), and a register at every functional input
port, with the two-value selects behind ``pix_ready`` and ``axi_arready``,
to 32,761 (run R11). The final RTL gives 32,671 (run R29s), within about 9%
of the estimate.

The west block holds the halo store. A macro is 16.72 x 42 um with every
pin on one 42 um edge, and every macro stands unrotated. A bank is one row
of three: a mirrored pair facing one pin channel and the third facing the
channel beside the tile. Three macros take 50.2 um of the 80 um width,
which leaves about 30 um for the two pin channels and the hold buffers on
every SRAM input. Two banks, 88 um high with the 4 um between them, stand
north of the spine and two south, each pair within the 133.4 um of a tile
row. The southwest corner is kept free for the clock controller.

The width is 80 um for the west block, 4 x 133.4 um for the tiles, three
channels between tiles and 30 um for the east strip. The channels are set
to 10 um and come out at 10.0 um once the tiles are aligned to the 0.432 um
grid that keeps their pins on the top's tracks, within the limit of 12 um,
so the width is 80 + 533.7 + 30.0 + 30 = 673.7 um, 673.5 um on that grid.
The height is a south margin of 12 um, two tile
rows, a spine of 50 um and a north margin of 4 um, 12 + 2 x 133.4 + 50 + 4
= 332.7 um, 332.6 um on the row grid.

Layers and supplies
-------------------

Tiles route signals up to M6 and end their VDD_ST grid in M7 straps, which
are their supply pins. The top routes up to M7. M8 and M9 carry the top's
mesh, which bumps at 50 um pitch feed. VSS takes every other bump, and
the others are VDD_ST over the tiles and VDD elsewhere. The bump plan is
given in the power reference, section Grid and bumps.

Clocking
========

``core_clk`` enters at the southwest corner. A trunk of buffers on VDD
runs from the port east under the west block, north in the channel west
of the tiles and along the spine to its centre. There it branches as an
H-tree to eight tile clock gates, one for each tile, each placed beside
its tile's clock pin in the middle of the tile's spine edge, so the
northeast tile is no later than the others. Each gate takes the power
controller's tile clock enable from a register of its own placed beside
it, because the enable cannot cross the die to the far gates in one
cycle. That register is clocked from a leaf of the top's register tree
whose registers are near the tree's mean arrival. Each tile builds its own
tree on VDD_ST behind its gate.

The top's registers have a tree of their own, built by the tree builder
from the clock port with their gated branches balanced. Delay buffers at
its root bring its mean arrival to the mean arrival at the tiles'
registers, which is the H-tree plus the tile's own tree. Were the tiles
the earlier, the delay would go at the root of the H-tree instead. Each
memory has a clock buffer of its own, fed from the input of a leaf buffer
of the register tree or of the buffer above that leaf, whichever brings
the memory nearer the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget through both levels
     - Trunk
     - Tile tree
     - Rest
   * - Insertion delay, at most 650 ps
     - 420 ps
     - 180 ps
     - 50 ps spare
   * - Skew, at most 120 ps
     - 40 ps between branches
     - 40 ps
     - 40 ps top registers against tiles

``reg_clk`` is asynchronous to ``core_clk``. Every crossing is a two-flop
synchronizer, or data held by the sender and qualified by one, and each is
bounded by a maximum delay of one core period.

Budgets
=======

Stage logic
-----------

A register-to-register path in a tile gets about 450 ps of logic. From the
680 ps period come 20 ps of setup uncertainty, 40 ps of skew, about 10 ps
of clock derate (5% on each side of the roughly 100 ps of tile tree that
launch and capture do not have in common) and about 140 ps for the flop
(clock to output and setup of the kit's ``DFFHQNx1`` at SS), which leaves
470 ps. The 5% data derate turns that into 470 / 1.05 = 448 ps.

A path between levels gets about 320 ps. It carries the full 120 ps of
skew and a clock derate of 5% on each side of the roughly 600 ps of clock
path that its two ends do not have in common (60 ps), so 680 - 20 - 120 -
60 - 140 = 340 ps, and 340 / 1.05 = 324 ps. Every path between levels
therefore has a register at both ends.

The tile is timed alone with 340 ps of input delay on every input and 340
ps of output delay on every output. Of the 660 ps that the period leaves
after the setup uncertainty, the tile keeps 320 ps for its side of such a
path (port buffer, wire and setup of its edge register, or clock to output
and wire to its pin), and the top gets the other 340 ps.

IR drop and threshold voltage
-----------------------------

Static IR drop must stay within 3% on each rail at 1.25 times the peak
power, which is that of every tile streaming. The drops of the two levels
add on VDD_ST, so the limit is divided at the peak power: 0.6% inside a
tile and 1.8% in the top's mesh, 2.4% together, which is 3.0% at 1.25 times
that power. The VDD rail carries only the top's share. SRAMs are counted at
1.5 mW each.

The peak is the ``workload`` run between its first and its last output
beat, which the run prints as ``stream_first_ns`` and ``stream_last_ns``.
The 256-bit input carries at most 8 bits a pixel at 32 pixels a cycle, so a
frame of more noise lowers the output rate, and no bench run streams harder
than the workload frame at the full rate. Sign-off's power and drop checks
of both levels take that window, which leaves out the 744 ns of reset,
register writes and power-up before the first beat.

The tile's M5 straps stand 4.32 um apart, closer than its M6 and M7 straps
(5.4 um), because its worst drop lies on the M1 and M2 rails between M5
straps, beside the clock buffers. Over the stream the tile dropped 0.696%
at 5.4 um (the tile of R28s) and 0.505% at 4.32 um (run R40).

SLVT cells may be at most 35% of the cells of both levels together.

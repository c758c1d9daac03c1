=======================
Latite-STE interface
=======================

This document gives what is seen at the ports and registers of the engine
(``latite_ste``) and of its hardened tile (``ste_tile``). The compressed
format, the filter and the order of output pixels are given in the
specification. Every signal is active high unless its name ends in ``_n``.

Top ports
=========

Clock and reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 680 ps. Enters at the southwest corner.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. Asserted asynchronously and synchronized
       inside. It resets the whole core domain, the AXI master included,
       and the register port.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 5 ns, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - Register port reset, active low. It resets the register port
       only.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Request of a four-phase transfer.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge. Driven from a register.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high in a read.
   * - ``reg_irq``
     - out
     - 1
     - ``reg_clk``
     - Interrupt, a level: the OR over the bits of ``IRQ_STATUS`` AND
       ``IRQ_ENABLE``, synchronized to ``reg_clk``.

AXI4 read master
----------------

Every AXI port is on ``core_clk``. The write channels and the ID, lock,
cache, protection and QoS signals are not present.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_araddr``
     - out
     - 40
     - Byte address of the burst, a multiple of 32.
   * - ``axi_arlen``
     - out
     - 8
     - Beats minus one, 0 to 3.
   * - ``axi_arsize``
     - out
     - 3
     - Always 5 (32 bytes).
   * - ``axi_arburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``axi_arvalid``
     - out
     - 1
     - Address valid.
   * - ``axi_arready``
     - in
     - 1
     - Address ready.
   * - ``axi_rdata``
     - in
     - 256
     - Read data. Byte ``A + i`` of the beat at address ``A`` is in bits
       ``8i+7:8i``.
   * - ``axi_rresp``
     - in
     - 2
     - Response of the beat. Any value other than OKAY aborts the frame.
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of a burst.
   * - ``axi_rvalid``
     - in
     - 1
     - Read data valid.
   * - ``axi_rready``
     - out
     - 1
     - Read data ready.

Output stream
-------------

Every output stream port is on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pix_valid``
     - out
     - 1
     - A beat is offered.
   * - ``pix_ready``
     - in
     - 1
     - The receiver takes the beat.
   * - ``pix_data``
     - out
     - 512
     - 32 filtered pixels of 16 bits. Strip ``s`` is in bits
       ``64s+63:64s`` and row ``r`` of the column in ``16r+15:16r`` of
       that field.
   * - ``pix_keep``
     - out
     - 32
     - Bit ``4s+r`` is 1 when the pixel of strip ``s``, row ``r`` belongs
       to the frame.
   * - ``pix_last``
     - out
     - 1
     - Last beat of the frame.

Power handshake and scan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pwr_st_req``
     - out
     - 1
     - ``core_clk``
     - Request that VDD_ST be on. The power controller's request register
       ORed with ``scan_mode``.
   * - ``pwr_st_ack``
     - in
     - 1
     - asynchronous
     - VDD_ST is on and within its range. Synchronized inside with two
       flops, and held by a register that any fall clears at once.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, static during a test.
   * - ``scan_in``
     - in
     - 18
     -
     - Scan chain inputs. Bits ``2t`` and ``2t+1`` feed the chains of
       tile ``t``, ANDed with ``scan_mode``. Bit 16 feeds the top's
       ``core_clk`` chain and bit 17 the top's ``reg_clk`` chain.
   * - ``scan_out``
     - out
     - 18
     -
     - Scan chain outputs, numbered as ``scan_in``. Bits 15:0 leave
       through a clamp bank enabled by ``pwr_st_ack`` ANDed with
       ``scan_mode``, so they are 0 outside scan mode. Bits 17:16 are the
       ends of the top's chains and are free outside scan mode.

Registers
=========

The register file lies in the ``core_clk`` domain and is reached through
the register port. Registers are 32 bits wide. An unmapped address
(0x28 to 0xFC) reads 0 and ignores writes. A field that is not listed
reads 0. Every field resets to 0 on ``core_rst_n``. The register port
reset ``reg_rst_n`` leaves every register as it is.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - bit 0 ``TILE_POWER``: 1 requests the tiles powered. The hardware
       clears it on a loss of ``pwr_st_ack``.
   * - 0x04
     - ``COMMAND``
     - W, reads 0
     - bit 0 ``START``, bit 1 ``ABORT``.
   * - 0x08
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``: a frame runs, flushes or aborts.
       bit 1 ``TILES_ON``: VDD_ST is on, the tile reset is released and
       the clamps are open.
       bit 2 ``POWER_BUSY``: the power controller is in REQ, FLUSH,
       RELEASE or WAIT_LOW.
       bit 3 ``ACK``: ``pwr_st_ack`` after its synchronizer.
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C
     - bit 0 ``FRAME_DONE``, bit 1 ``AXI_ERROR``, bit 2 ``POWER_LOST``,
       bit 3 ``START_REJECTED``.
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - bits 3:0, one enable for each bit of ``IRQ_STATUS``.
   * - 0x14
     - ``FRAME_BASE_LO``
     - RW
     - bits 31:5: frame base address bits 31:5. Bits 4:0 read 0.
   * - 0x18
     - ``FRAME_BASE_HI``
     - RW
     - bits 7:0: frame base address bits 39:32.
   * - 0x1C
     - ``FRAME_SIZE``
     - RW
     - bits 6:0: ``P - 1`` (passes of 128 columns).
       bits 25:16: ``M - 1`` (block rows of 4 lines).
   * - 0x20
     - ``COEF_A``
     - RW
     - ``c0`` bits 7:0, ``c1`` 15:8, ``c2`` 23:16, ``c3`` 31:24, each
       signed.
   * - 0x24
     - ``COEF_B``
     - RW
     - ``c4`` bits 7:0, ``c5`` 15:8 (signed), ``shift`` 19:16.

Interrupt events
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Set when
   * - ``FRAME_DONE``
     - the beat with ``pix_last`` is taken on the output stream.
   * - ``AXI_ERROR``
     - a read beat returns a response other than OKAY. The frame is
       aborted unless its last beat has entered the output FIFO.
   * - ``POWER_LOST``
     - ``pwr_st_ack`` falls while ``pwr_st_req`` is high after the
       acknowledge was seen high. A running frame is aborted unless its
       last beat has entered the output FIFO, and ``TILE_POWER`` is
       cleared.
   * - ``START_REJECTED``
     - ``START`` is written while ``BUSY`` is 1, while ``TILES_ON`` is 0,
       or while ``M - 1`` is less than 3.

Frame control
-------------

A frame starts when ``START`` is written while ``BUSY`` is 0,
``TILES_ON`` is 1 and ``M - 1`` is at least 3. ``BUSY`` then rises, the
tiles clear their frame state and the fetch reads the first pass table
entry. ``FRAME_DONE`` is set and ``BUSY`` falls two cycles after the beat
with ``pix_last`` is taken. The frame registers (0x14 to 0x24) must not
change during a frame, so writes to them are ignored while ``BUSY`` is 1.

``ABORT``, an error response on the read port and a loss of VDD_ST each
abort a running frame, until its last beat has entered the output FIFO. A
frame runs from the ``core_clk`` cycle in which its ``START`` write is
performed, so a loss that the power controller takes in that cycle aborts
it.
The fetch starts no more bursts (one already picked or waiting in its
address registers is still sent) and takes every beat still outstanding,
dropping its data. The tiles stop stepping and are cleared once the read
port is drained. Beats already in the output FIFO are still delivered. The
beats that an aborted frame delivers are a prefix of the frame, and how
many is free. None of them carries ``pix_last``. ``BUSY`` falls when all
of this has drained, which needs the output stream to take the remaining
beats.

Handshakes
==========

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. It holds all four until ``reg_ack`` rises.
2. The engine performs the access once in the ``core_clk`` domain and
   then raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The next transfer may start once
   ``reg_ack`` is low.

The four inputs are registered on ``reg_clk``. The registered request is
synchronized into ``core_clk`` with two flops and qualifies the registered
address and data, which are stable by then. The core side's acknowledge
returns through a two-flop synchronizer on ``reg_clk`` and a register that
drives ``reg_ack``. A write has taken effect in the core
domain before ``reg_ack`` rises, and a read returns the register as it
was in one ``core_clk`` cycle of the transfer.

While either reset is asserted, no transfer is accepted. ``reg_ack`` is 0
from the third ``reg_clk`` edge after either reset is asserted and stays
0 until the reset ends. ``reg_irq`` is 0 from the third ``reg_clk`` edge
of ``reg_rst_n`` and follows the interrupt again from the sixth edge after
the reset ends. A request that is high when both resets have ended is
served normally.

AXI4 read
---------

The engine keeps the AXI4 rules and adds these of its own:

* Every burst is INCR of 32-byte beats with ``axi_arlen`` at most 3, and
  never crosses a 4 KB boundary.
* At most 16 bursts are outstanding. There is one ID, so data returns in
  the order of the addresses.
* After every address handshake ``axi_arvalid`` is low for at least one
  cycle. A request that waits behind a stalled one is raised in the
  second cycle after the stalled one's handshake.
* The engine reads the two beats of a pass table entry and, for each
  strip, exactly the ``LENGTH`` beats from its ``START``. It never reads
  past them.
* A response other than OKAY on any beat aborts the frame and sets
  ``AXI_ERROR``. The engine still takes every outstanding beat.
* ``core_rst_n`` is the reset of this port and must be asserted together
  with the reset of the fabric that serves it. From its assertion until it
  is released, ``axi_arvalid`` and ``axi_rready`` are 0. A beat of a read sent before
  the reset must not arrive after it.

Output stream
-------------

A beat is transferred in a cycle in which ``pix_valid`` and ``pix_ready``
are both high. Once ``pix_valid`` is high it stays high, and
``pix_data``, ``pix_keep`` and ``pix_last`` stay unchanged, until the
beat is taken. ``pix_ready`` may be low for any number of cycles and may
depend on ``pix_valid``. From the assertion of ``core_rst_n`` until its
release, ``pix_valid`` is 0.

Power handshake
---------------

``pwr_st_req`` and ``pwr_st_ack`` form a four-phase handshake with the
PMIC that switches VDD_ST:

1. With the synchronized acknowledge low, the engine raises
   ``pwr_st_req``.
2. The PMIC switches VDD_ST on and raises ``pwr_st_ack`` once the rail is
   within its range.
3. To power down, the engine sets the clamps, stops the tile clock,
   asserts the tile reset and lowers ``pwr_st_req``.
4. The PMIC switches VDD_ST off and lowers ``pwr_st_ack``. The engine
   waits for the synchronized acknowledge to be low before it may raise
   ``pwr_st_req`` again.

A fall of ``pwr_st_ack`` while ``pwr_st_req`` is high, after the
acknowledge was seen high, is a loss of VDD_ST, however short it is, even
one that is low at no ``core_clk`` edge. The clamps close as soon as it
falls. An acknowledge that is
high while ``pwr_st_req`` is low only delays the next power-up until it
falls. The engine sets no time limit on either phase.

Tile ports
==========

Every tile port is on ``core_clk``. Every input but the clock and the scan
ports is registered at the tile edge, and every output is driven from a
register. Every output is active high and idles at 0, which is also the
value that the clamps force.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Width
     - Meaning
   * - ``core_clk``
     - 1
     - Tile clock, gated in the top.
   * - ``tile_rst``
     - 1
     - Synchronous reset. Every tile clock gate is open while it is high.
   * - ``in_data``
     - 256
     - Input beat, broadcast to all tiles.
   * - ``in_valid``
     - 1
     - ``in_data`` is a beat of this tile's strip.
   * - ``seq_step``
     - 1
     - Advance the tile by one step.
   * - ``seq_clear``
     - 1
     - One-cycle pulse, never together with ``seq_step``. Clears all frame
       state (buffer pointers, parser, halo pointers and pipeline valid
       bits). The ``cfg_`` inputs are kept.
   * - ``seq_dec_start``
     - 1
     - Lane 0 begins a block row (its column 0) at this step.
   * - ``seq_dec_idle``
     - 1
     - Lane 0 is at column 16 or 17 of a last-pass block row and decodes
       nothing.
   * - ``seq_dec_valid``
     - 1
     - A decode step: 1 on every step of the decode positions, the idle
       steps 16 and 17 of a last-pass block row included, and 0 only in
       flush steps.
   * - ``seq_win_valid``
     - 1
     - The window position loaded at this step is a real output position.
   * - ``seq_win_first``
     - 1
     - Column 0 of an output block row: the four halo columns are loaded
       in parallel.
   * - ``seq_win_edge``
     - 1
     - Column 16 or 17 of a last-pass block row: the new column repeats the
       newest one.
   * - ``seq_win_top``
     - 1
     - The output block row is the first of its pass.
   * - ``seq_win_bottom``
     - 1
     - The output block row is the last of its pass.
   * - ``seq_win_long``
     - 1
     - The output block row belongs to the last pass (18 steps).
   * - ``seq_win_left``
     - 1
     - Left frame border (tile 0, pass 0 only): the halo columns take the
       tile's own column 0.
   * - ``seq_win_keep``
     - 1
     - The output of this tile at this position is kept.
   * - ``seq_win_last``
     - 1
     - The frame's last output position.
   * - ``cfg_coef``
     - 48
     - ``c_g`` in bits ``8g+7:8g``, signed. Static during a frame.
   * - ``cfg_shift``
     - 4
     - Rounding shift. Static during a frame.
   * - ``cfg_rows``
     - 10
     - ``M - 1``. Static during a frame.
   * - ``halo_in_data``
     - 48
     - Columns 12 to 15 of one row of the left neighbour, column 12 in
       bits 11:0.
   * - ``halo_in_valid``
     - 1
     - ``halo_in_data`` is valid in this cycle.
   * - ``scan_en``
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - 2
     - Scan chain inputs.

The ``seq_dec_`` and ``seq_win_`` flags are read only in a cycle in which
``seq_step`` is 1. The ``seq_dec_`` flags describe lane 0. Lane ``r``
sees the same sequence of flags ``2r`` steps later, through delay
registers inside the tile that advance with the step. The ``seq_win_``
flags describe the window position loaded at this step.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Width
     - Meaning
   * - ``in_credit``
     - 1
     - One-cycle pulse for each freed input buffer beat, at most one a
       cycle. Freed beats that are not yet returned wait in a counter.
   * - ``seq_ready``
     - 1
     - The next block, header and all its bits, is wholly in the input
       buffer, the parser holds its header, and every lane holds the first
       words of its row of the block.
   * - ``halo_out_data``
     - 48
     - Columns 12 to 15 of one decoded row, column 12 in bits 11:0 and
       column 15 in bits 47:36.
   * - ``halo_out_valid``
     - 1
     - High for exactly one cycle for each row sent.
   * - ``out_data``
     - 64
     - Four filtered pixels of one column, row ``r`` in bits
       ``16r+15:16r``.
   * - ``out_keep``
     - 4
     - Keep bits of the four pixels.
   * - ``out_valid``
     - 1
     - High for exactly one cycle for each beat, even if a stall follows.
   * - ``out_last``
     - 1
     - The beat of the frame's last output position.
   * - ``scan_out``
     - 2
     - Scan chain outputs. Tied low in the RTL and connected when the
       chains are stitched.

Tile transfers
--------------

An input beat is written into the tile's buffer in every cycle with
``in_valid`` high. The fetch never sends more beats to a tile than it
holds credits for. After ``seq_clear`` it holds 28 credits for each tile,
one for each buffer entry.

``halo_out`` carries one row of the tile's columns 12 to 15 each time a
lane decodes column 15. Each decoded block row (``seq_dec_valid``) gives
exactly four transfers, rows 0, 1, 2 and 3 in that order. Flush steps give
none. The receiver takes ``halo_in_data`` in every cycle with
``halo_in_valid`` high, whether or not the tile steps. Transfer ``k``
after ``seq_clear`` is row ``k mod 4`` of block row ``k / 4``, where block
rows are counted through all passes of the frame.

Each beat is loaded into the tile's output register ``STE_OUT_STEPS`` = 6
steps after the step that loaded its window position, and ``out_valid`` is
high in the next cycle. ``out_keep``, ``out_last`` and
``out_data`` are valid in the cycle of ``out_valid``.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one
register, state or resource. Where the table says that the order is free,
either outcome can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Write to 0x14 to 0x24 while ``BUSY`` is 1
     - Ignored. The transfer completes normally.
   * - Write to ``CTRL`` or ``IRQ_ENABLE`` while ``BUSY`` is 1
     - Performed.
   * - ``START`` while ``BUSY`` is 1, while ``TILES_ON`` is 0, or with
       ``M - 1`` below 3
     - ``START_REJECTED`` is set and nothing else changes. ``BUSY``,
       ``TILES_ON`` and ``FRAME_SIZE`` are taken in the ``core_clk`` cycle
       in which the write is performed.
   * - ``ABORT`` while ``BUSY`` is 0
     - Nothing happens.
   * - ``START`` and ``ABORT`` in one write
     - While ``BUSY`` is 0 the frame starts and the ``ABORT`` is ignored.
       While ``BUSY`` is 1 the ``START`` is rejected and the frame is
       aborted.
   * - ``ABORT`` while a frame is already aborting
     - Nothing more happens.
   * - ``ABORT``, an error response or a loss of VDD_ST after the frame's
       last beat has entered the output FIFO
     - The frame is not aborted and ends with ``pix_last`` and
       ``FRAME_DONE``. The interrupt bit of the event is still set.
   * - Error response on a beat that is dropped because the frame is
       already aborting
     - ``AXI_ERROR`` is set. Only the first error of a frame raises it.
   * - ``TILE_POWER`` written 0 while ``BUSY`` is 1
     - The frame goes on. The power-down starts when ``BUSY`` falls.
   * - ``TILE_POWER`` written 1 while a power-down waits for the
       acknowledge to fall
     - The power-up starts once the synchronized acknowledge is low and the
       power sequence is back in its off state.
   * - Loss of VDD_ST while ``BUSY`` is 1, or in the cycle in which a
       ``START`` that is accepted is performed
     - The frame is aborted, ``POWER_LOST`` is set and ``TILE_POWER`` is
       cleared. ``FRAME_DONE`` is not set. A loss taken before that cycle
       clears ``TILES_ON``, and the ``START`` is rejected.
   * - Write of ``TILE_POWER`` in the cycle of a loss of VDD_ST
     - The loss wins and ``TILE_POWER`` is 0.
   * - ``TILE_POWER`` written 0 and then 1 while ``BUSY`` is 1
     - Nothing happens. The power-down waits for ``BUSY`` to fall and finds
       ``TILE_POWER`` at 1.
   * - ``TILE_POWER`` written 0 while the power-up waits for the
       acknowledge
     - The request is withdrawn, and the controller waits for the
       acknowledge to be low before it can power up again.
   * - ``TILE_POWER`` written 0 after the acknowledge has risen, before
       ``TILES_ON``
     - The power-up completes to ``TILES_ON``, and the power-down follows
       at once.
   * - ``START`` in the cycle after the last beat is taken
     - ``BUSY`` and ``FRAME_DONE`` change two cycles after the beat with
       ``pix_last`` is taken. A ``START`` performed from then on is
       accepted.
   * - Write of 1 to an ``IRQ_STATUS`` bit in the cycle in which the same
       event occurs
     - The event wins and the bit stays set.
   * - ``reg_rst_n`` during a register transfer
     - The transfer is dropped and ``reg_ack`` is 0 from the third
       ``reg_clk`` edge of the reset until its end. A write that the core side had already performed stays in
       effect. If the master still holds ``reg_req`` high after the reset,
       the access is performed again.
   * - ``core_rst_n`` during a register transfer
     - The transfer is dropped and every register returns to 0. A request
       still high after both resets is served normally.
   * - Read and write of one halo store bank in one cycle
     - Cannot occur. The read of each block row and the write of each block
       row take fixed steps of the block row, and these steps differ
       (specification, section Halo store schedule). An assertion in the
       store checks it.

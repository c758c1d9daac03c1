=======================
Latite-STE integration
=======================

The engine is one hard block, ``latite_ste``, which contains eight copies
of the hard tile ``ste_tile`` on the switched rail VDD_ST. The SoC has one
engine. It reads a compressed frame from memory through an AXI4 read port,
is controlled through a request and acknowledge register port, and sends
the filtered frame on a 512-bit stream to the next ISP stage. This
document lists what the SoC must provide around it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``core_clk``
     - 680 ps (1.47 GHz)
     - 10 ns
     - Enters at the southwest corner. Uncertainty allowed for the
       source is 20 ps for setup and 8 ps for hold.
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - Asynchronous to ``core_clk`` in functional mode. The engine
       synchronizes every crossing. In scan shift both clocks come from
       the tester in phase.

The engine's clock tree takes at most 650 ps of insertion delay from the
``core_clk`` pin to the tile flops, with at most 120 ps of skew, so it can
be balanced with neighbouring ISP stages. Both clocks must run whenever
either reset is asserted or released, since every flop behind the
synchronizers has a synchronous reset.

Port timing
===========

Every input is expected to be driven by the equivalent of a
``BUFx4_ASAP7_75t_R`` and every output to load about 5 fF. The external
parts of the paths are budgeted as follows. Each budget counts from the
mean clock arrival at the engine's registers, tile registers included, as
flat timing across both levels measures it. The top's own timing sees the
tiles through their abstracts and counts from its own registers, which
differ from that mean by up to 85 ps at the slow corner (run R27), so the
top's layout flow repairs the ports against a tile's clock pin plus the
tile's own tree.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Interface
     - External delay
     - Clock and notes
   * - AXI4 read (west edge)
     - 340 ps
     - ``core_clk``, inputs and outputs. The fabric is distant.
   * - Output stream (east edge)
     - 270 ps
     - ``core_clk``, inputs and outputs. The receiver is the adjacent
       ISP stage.
   * - Register port (south edge)
     - 2.25 ns
     - ``reg_clk``, inputs and outputs.
   * - Power handshake (south edge)
     - none
     - Asynchronous. ``pwr_st_ack`` passes a two-flop synchronizer.
   * - Scan (south edge)
     - 2 ns
     - 10 ns shift clock.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any
time, asynchronously. Each must stay asserted for at least 20 ns, and they
may be released in either order.

``core_rst_n`` must be asserted together with the reset of the AXI fabric
that serves the read port. The engine forgets its outstanding reads in
reset, so a beat of an earlier read that arrived after the reset would be
taken as data of the next frame. ``reg_rst_n`` resets only the register
port and may follow the SoC's register interconnect.

After ``core_rst_n`` every register is 0 and the tiles are off. Software
brings them up by writing ``CTRL.TILE_POWER`` = 1 and waiting for
``STATUS.TILES_ON`` before it starts a frame.

Power
=====

The tiles share VDD_ST, which the SoC's PMIC switches. The top, the clamps,
the SRAMs and the power controller stay on VDD. The UPF of the engine
defines both supplies and places the clamps on VDD in the top, enabled from
the always-on side. VSS is common and joined in metal.

The PMIC must keep to the four-phase handshake of the interface reference,
section Power handshake:

* Raise ``pwr_st_ack`` only after ``pwr_st_req`` has risen, and only once
  VDD_ST is within its range.
* Keep ``pwr_st_ack`` high while ``pwr_st_req`` is high and the rail is
  good. A fall in that time is taken as a loss of VDD_ST. The engine clamps
  the tiles and aborts any frame.
* After ``pwr_st_req`` falls, switch VDD_ST off and lower ``pwr_st_ack``.
  The engine does not request the rail again until it sees the acknowledge
  low.

The engine sets no time limit on the PMIC. The acknowledge is synchronized
inside, so it may change at any time. During scan test the engine holds
``pwr_st_req`` high, and the PMIC must power VDD_ST and raise
``pwr_st_ack`` so that the clamps open and the tile chains can be shifted.

The IR drop budget assumes 1.25 times the power of the workload run, with
1.5 mW per SRAM. Inside the engine it is divided into 0.6% of the rail in
a tile and 1.8% in the top's mesh. The drop is taken from the bumps, so the
package and the SoC's grid must hold the bumps at the nominal voltage.

Bumps and pins
==============

The die is 673.5 x 332.6 um (run R25). The top's mesh on M8 and M9 is fed
by 98 bumps at 50 um pitch. VSS takes every other bump. The others are
VDD_ST over the tiles and VDD over the west block and the spine.
The power reference, section Grid and bumps, gives the
net and place of each bump.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - West
     - AXI4 read port (``axi_``)
   * - East
     - Output stream (``pix_``)
   * - South
     - Register port (``reg_``), power handshake (``pwr_st_``), scan
       (``scan_``)
   * - Southwest corner
     - ``core_clk`` and ``core_rst_n``

Signals are routed up to M7 in the top.

Tile abstracts
==============

The tile is delivered as its own hard block with a LEF abstract, Liberty
timing views for the slow and fast corners, a netlist and GDS. Its signal
pins are on M5 along the edge that faces the spine, its signals are routed
up to M6, and its supply pins (VDD_ST and VSS) are its M7 straps, which the
top's mesh contacts from M8. The top places the eight copies in two rows,
the south row rotated by 180 degrees. The tile's own clock tree is on
VDD_ST and starts at the clock pin in the middle of its spine edge.

The abstracts are needed only to rebuild the top. The SoC integrates
``latite_ste`` as one block from its own LEF, Liberty, netlist, SPEF, SDC
and GDS, which the build produces.

Scan
====

The engine has 18 scan chains, each on one clock.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Chain bits
     - Flops
   * - ``2t`` and ``2t + 1``
     - Tile ``t`` (0 to 7), ``core_clk``
   * - 16
     - Top, ``core_clk``
   * - 17
     - Top, ``reg_clk``

Shift runs at 100 MHz with ``scan_en`` = ``scan_mode`` = 1. ``scan_mode``
must stay at 1 for the whole test. It opens every clock gate through its
test enable, bypasses the reset synchronizers so that the reset ports
control the flops directly, and holds the power controller's outputs on.
The tile chains see ``scan_in`` only while ``scan_mode`` is 1, and they
leave through a clamp bank that is open only while ``scan_mode`` and the
raw ``pwr_st_ack`` are both high. Outside scan mode ``scan_out[15:0]`` are
0, and ``scan_in[15:0]`` may be left at any value.

What the SoC must provide
=========================

* ``core_clk`` at 1.47 GHz and ``reg_clk`` at 200 MHz, both switchable to
  100 MHz for scan shift, where they must be in phase. ``scan_en`` is timed
  against both, with its 2 ns budget.
* ``core_rst_n`` asserted together with the reset of the AXI fabric, and
  ``reg_rst_n``, each for at least 20 ns.
* An AXI4 read slave with a 256-bit data bus that accepts INCR bursts of up
  to four beats, keeps 16 of them outstanding with one ID in order, and
  returns every beat of every burst. A read latency of 32 cycles gives the
  full rate. Errors are reported on ``axi_rresp`` and stop the frame.
* A receiver for the output stream that accepts one beat per cycle at full
  rate. It may stall at any time.
* A register master on ``reg_clk`` that keeps to the four-phase handshake,
  and an interrupt input for ``reg_irq``, a level on ``reg_clk``.
* A PMIC that switches VDD_ST with the four-phase handshake above.
* Bumps at 50 um pitch over the engine: 25 on VDD, 34 on VDD_ST and 32
  on VSS.
* The compressed frame in memory in the format of the specification,
  section Compressed format, written by an encoder that keeps its rules.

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
be balanced with neighbouring ISP stages. Flat timing of release 1.0 (run
R34) measured 616.2 ps of insertion and 36.6 ps of skew at SS, and 427.0 ps
and 37.4 ps at FF, and of the clean build R40 619.1 ps and 83.6 ps at SS
and 425.4 ps and 66.4 ps at FF, over every register of both levels and the
SRAMs. Both clocks must run whenever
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
   * - Power handshake (south edge, below the middle channel of the south
       tile row)
     - none
     - Asynchronous. ``pwr_st_ack`` passes a two-flop synchronizer and
       clears the acknowledge hold at once.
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
  good. A fall in that time, however short, is taken as a loss of VDD_ST.
  The engine clamps the tiles and aborts any frame.
* After ``pwr_st_req`` falls, switch VDD_ST off and lower ``pwr_st_ack``.
  The engine does not request the rail again until it sees the acknowledge
  low.

Every one of the 984 tile outputs is held at 0 by an AND clamp on VDD in
the top while the tile is off. The power controller sets the clamps
before it lowers ``pwr_st_req`` and releases them only after the tile's
reset, and a loss of the raw acknowledge closes them at once. Each clamp
stands 1.5 um from its tile pin, and the net between them holds no other
cell, so no cell on VDD takes a floating input while VDD_ST is off (clamp
check on the final netlists of R36, R36b and R40). Release 1.0 (R34) did not
meet this: layout repair had left a VDD buffer between 905 tile outputs and
their clamps.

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

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/``,
one folder a level, from the signed-off layouts in ``build/``. It builds
no layout. It stops with the name of the file if an input or a view is
missing or empty, and it runs again only when the content of an input
changes. The figures in this section come from the views of the release
build, run R34 at commit f54016b, which wrote them in 26 s after both
whole sign-offs.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - The final GDS that sign-off judged. The top's holds the tile's
       layout. The SRAMs stay black boxes, as the kit has no layout of
       them.
   * - LEF abstract
     - ``LEVEL.lef``
     - The tile's is the abstract that the top was built and signed off
       with. The top's is written by the router from its final database,
       with every layer that it occupies blocked.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models. The tile's are those that the top's sign-off read.
       The top's are written from its final database, one router session
       a corner, on sign-off's extraction of that corner and with the
       tile's model of the same corner. The SRAM has a typical view only,
       which is read at every corner.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - The final netlist of the layout. The second adds the supply ports
       and the supply pins of every cell, fillers and taps included, for
       use with the UPF.
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Sign-off's extraction of the final layout. It extracts once with
       one rule file, so the three files of a level are the same byte for
       byte.
   * - SDC
     - ``LEVEL_MODE.sdc``
     - One file a mode: ``func`` and ``shift``, and ``tiles_off`` at the
       top. See Constraints below.
   * - UPF
     - ``LEVEL.upf``
     - The power intent of the level.
   * - IR drop
     - ``ir_LEVEL_NET.png``, ``ir_LEVEL_NET.voltage.csv``
     - The drop map and the voltage of every supply pin of each rail, from
       the level's sign-off. The top's VDD_ST file holds one point a tile,
       at the tile's supply pin.
   * - Manifest
     - ``MANIFEST.tsv``
     - One row a file. See Manifest below.

The twelve SRAMs (``fakeram_256x64``) are black boxes in the GDS, and the
kit gives them a typical timing view only. DRC and LVS inside them were
not run, and every figure of a path into or out of an SRAM is an estimate,
at every corner. The SoC must put the memory's own layout in its place.

The worst static drops in the maps are those of the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Rail
     - Worst drop
     - Run
   * - ``latite_ste``
     - VDD
     - 10.241 mV (1.463%)
     - R40
   * - ``latite_ste``
     - VSS
     - 10.213 mV (1.459%)
     - R40
   * - ``latite_ste``
     - VDD_ST
     - 4.774 mV (0.682%)
     - R40
   * - ``ste_tile``
     - VDD_ST
     - 3.28 mV (0.469%)
     - R40
   * - ``ste_tile``
     - VSS
     - 3.535 mV (0.505%)
     - R40

The load is the power of the ``workload`` run over its stream, from the
first output beat to the last: 452.5 mW for the engine in R40, of which
43.69 mW for each tile and 1.5 mW for each SRAM (specification, section IR
drop and threshold voltage).

Constraints
-----------

The project's constraints source ``common.sdc`` by a path from the root
of the repository, and they time each port from the register nearest the
mean clock arrival, which a procedure of the sign-off command finds on the
layout. The hand-off files stand alone. Each holds the files that it
sources in place, so ``tiles_off`` holds ``func`` and ``common``. Each
port budget names the register that sign-off's timing of that mode took
at SS, and the files end by propagating every clock through the built
tree.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Clock
     - Budgets count from
   * - ``latite_ste``
     - ``core_clk``
     - ``u_out_merge.g_entry[2].data[157]$_DFF_P_/CLK``
   * - ``latite_ste``
     - ``reg_clk``
     - ``u_reg_bridge.wdata_hold[5]$_SDFF_PP0_/CLK``
   * - ``ste_tile``
     - ``core_clk``
     - ``u_ibuf.g_beat[0].stored[116]$_DFF_P_/CLK``

At TT and FF sign-off took other registers near the mean, for example
one in ``u_out_merge.g_entry[13]`` and ``u_reg_bridge.wdata_hold[4]`` at
the top's FF corner. Hold at FF with these files therefore counts from a
register a little off that corner's mean.

Manifest
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Column
     - Contents
   * - file, level, view
     - The file in ``build/handoff/``, its level and its kind.
   * - corner or mode
     - SS, TT or FF, the mode of an SDC, the rail of a drop map, or ``-``.
   * - bytes, sha256
     - Size and hash of the delivered file.
   * - source
     - The file that it is a copy of, or that it is written from.
   * - commit, tree
     - ``git rev-parse --short HEAD`` when the views were written, and
       whether the tree was clean or dirty.
   * - sign-off report
     - The name and verdict of the report of the run that the file belongs
       to. The tile's abstract and models belong to the top's run, which
       read them.
   * - hash in report inputs
     - The hash that the report lists for the source, or ``-`` where it
       lists none.

A copied file whose hash differs from the one in the report stops the
build, and ``make handoff`` checks every file against the manifest on each
call.

Reading the top's timing models
-------------------------------

The models are written from the functional constraints without their
driving cells, so an input is timed from a zero transition and the SoC's
own driver takes the place of ``BUFx4_ASAP7_75t_R``. A setup value counts
from the edge at the clock port and includes the engine's clock tree. It
holds no clock uncertainty, which the SoC adds. The late clock-to-output
arcs carry no derate, and the early ones (the groups with an
``sdf_cond``, as the file's comment says) none either. The SoC's timing
must therefore apply the top's derates of 0.95 early and 1.05 late to the
model's output arcs. The models leave out exceptions given with ``-to`` or
``-through``, namely the bounds between the two clocks and on
``pwr_st_req``, so the model is tighter than the top on those paths.

The models were compared at SS with the top's own timing of the same
ports on the final layout, with the same SPEF and the same constraints. An
input is compared by its setup value against the top's requirement at
the port, the period less uncertainty, slack and the port's arrival. An
output is compared by its late delay at the port's 5 fF against the top's
arrival at the port. The table gives a few ports of each interface.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Port
     - Clock
     - Own slack (ps)
     - Own (ps)
     - Model (ps)
     - Model less own (ps)
   * - ``axi_rdata[190]``, to its first register
     - ``core_clk``
     - 13.52
     - -278.48
     - -278.49
     - -0.01
   * - ``axi_rdata[0]``
     - ``core_clk``
     - 24.60
     - -289.56
     - -289.56
     - 0.00
   * - ``axi_rvalid``
     - ``core_clk``
     - 26.47
     - -291.43
     - -286.78
     - +4.65
   * - ``pix_ready``
     - ``core_clk``
     - 13.54
     - -208.50
     - -208.51
     - -0.01
   * - ``reg_wdata[0]``
     - ``reg_clk``
     - 2502.38
     - 107.83
     - 107.83
     - 0.00
   * - ``pix_data[161]``, from its register
     - ``core_clk``
     - 146.78
     - 795.82
     - 758.64
     - -37.18
   * - ``pix_valid``
     - ``core_clk``
     - 169.03
     - 773.57
     - 737.85
     - -35.72
   * - ``axi_araddr[6]``
     - ``core_clk``
     - 55.86
     - 807.08
     - 769.37
     - -37.71
   * - ``reg_rdata[0]``
     - ``reg_clk``
     - 2347.93
     - 495.93
     - 472.69
     - -23.24

The setup values agree with the top's own timing within 0.01 ps on every
compared input except ``axi_rvalid``, whose falling edge into
``u_fetch.port_valid`` is 4.65 ps tighter in the model. That makes the
model safe there, and the cause was not found. The output delays are 17
to 38 ps earlier in the model, about 5% of the arrival, which is the late
derate. With no load on ``pix_data[161]`` the top's arrival is 761.86 ps
with its derates and 725.58 ps without, against 726.45 ps in the model.
Its early arrival is 646.00 ps, which is 0.95 times the model's 680.00 ps.

The driving cells cost the inputs about 8 to 10 ps. Sign-off's timing of
R29s at SS, with them, gives ``pix_ready`` +3.3 ps and ``axi_rdata[190]``
+5.2 ps, against 13.54 and 13.52 ps here. The comparison is written to
``build/handoff_work/port_model_ss.tsv`` on each run, next to the full
reports of both named paths.

Scan
====

The engine has 18 scan chains, each on one clock. The lengths are those of
the release build (run R34).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Chain bits
     - Flops
     - Length
   * - ``2t`` and ``2t + 1``
     - Tile ``t`` (0 to 7), ``core_clk``
     - 10,236 each
   * - 16
     - Top, ``core_clk``
     - 13,825
   * - 17
     - Top, ``reg_clk``
     - 81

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

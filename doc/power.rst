=====================
Latite-STE power
=====================

Power intent
============

The eight tiles share the switched rail VDD_ST, which the SoC's PMIC turns
on and off outside the chip. The design therefore contains no power switch.
The top, the clamps, the halo store and the power controller stay on VDD.
VSS is common to both.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Supply
     - Domain
     - Contents
   * - VDD
     - ``PD_TOP`` (``latite_ste``)
     - Everything outside the tiles, including every clamp cell
   * - VDD_ST
     - ``PD_TILES`` (``u_tile0`` to ``u_tile7``)
     - The eight tile instances, each with its own grid
   * - VSS
     - both
     - Ground, joined in metal

``upf/latite_ste.upf`` holds the intent of the top. It builds the tile list
in a loop, makes the supply sets ``SS_AON`` (VDD, VSS) and ``SS_TILE``
(VDD_ST, VSS), and ties ``SS_AON`` to the primary and default isolation
supply of ``PD_TOP``. ``upf/ste_tile.upf`` is the intent of the hardened
tile alone: one domain ``PD_TILE`` on VDD_ST, with the supply ports VDD_ST
and VSS that its grid uses.

Both rails run at the same level, so no level shifter is needed. The port
states give 0.63 V, the voltage of the slow-corner views at which the
layout is built, because a crossing check compares them with the voltage
of those views.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14

   * - Power state
     - VDD
     - VDD_ST
     - VSS
   * - ``RUN``
     - ON
     - ON
     - GND
   * - ``TILES_OFF``
     - ON
     - OFF
     - GND

Clamps
======

The isolation strategy ``ISO_TILE_OUT`` covers every output of
``PD_TILES``. It clamps to 0, sits in the parent (the top, on VDD) and is
active while ``clamp_enable`` is low. The strategy is implemented by the
clamp banks that the RTL already contains, each an ``ste_clamp`` with one
``AND2x2_ASAP7_75t_R`` per bit (data on A, enable on B). No cell is
inserted for it.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Bank in ``latite_ste``
     - Bits
     - Tile outputs, from the top down
     - Enable
   * - ``g_clamp[t].u_clamp``, one for each tile ``t``
     - 121
     - ``out_last``, ``out_valid``, ``out_keep`` (4), ``out_data`` (64),
       ``halo_out_valid``, ``halo_out_data`` (48), ``seq_ready``,
       ``in_credit``
     - ``pwr_st_ack & (clamp_open[t] | scan_mode)``
   * - ``u_scan_clamp``
     - 16
     - ``scan_out`` (2) of every tile, tile ``t`` in bits ``2t+1:2t``
     - ``pwr_st_ack & scan_mode``

Each tile output idles at 0, so a clamped tile looks idle. ``clamp_open``
is a register of the power controller with one bit for each tile bank
and one for the halo store's input from tile 7, all loaded together by
the sequence below. The raw acknowledge closes the clamps in the same
instant as the PMIC reports a loss, without waiting for the two-flop
synchronizer. The scan bank stays closed outside scan
mode whatever the rail, so the tile chains reach no port in functional
operation. Synthesis keeps the clamp cells as written (they are marked
dont-touch). Tile inputs are not isolated, and the tile scan inputs are
ANDed with ``scan_mode`` in the top.

Power sequence
==============

The controller runs on ``core_clk``. Each tile has its own registered copy
of ``tile_rst``, and each tile clock gate takes the tile clock enable from
a register of its own beside the gate. The tile therefore sees the reset
change, and its clock start or stop, one cycle after the state machine
changes them. The clamps follow the state in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 40

   * - State
     - ``pwr_st_req``
     - Tile clock
     - ``tile_rst``
     - Clamps
     - Leaves when
   * - WAIT_LOW
     - 0
     - off
     - 1
     - set
     - synchronized ack is 0, to OFF (also the state after ``core_rst_n``)
   * - OFF
     - 0
     - off
     - 1
     - set
     - ``CTRL.TILE_POWER`` = 1 and synchronized ack is 0, to REQ
   * - REQ
     - 1
     - off
     - 1
     - set
     - synchronized ack is 1, to FLUSH; ``TILE_POWER`` = 0, to WAIT_LOW
   * - FLUSH
     - 1
     - on
     - 1
     - set
     - after 8 cycles (``STE_TILE_FLUSH``), to RELEASE
   * - RELEASE
     - 1
     - on
     - 0
     - set
     - next cycle, to ON
   * - ON
     - 1
     - on
     - 0
     - open
     - ``TILE_POWER`` = 0 and not ``BUSY``, to WAIT_LOW

A fall of the synchronized acknowledge in FLUSH, RELEASE or ON is a loss.
The controller then goes to WAIT_LOW at once and pulses ``power_lost``,
which aborts the frame, sets ``IRQ_STATUS.POWER_LOST`` and clears
``CTRL.TILE_POWER``. The clamps were already closed by the raw
acknowledge.

While ``scan_mode`` is 1, ``pwr_st_req``, the tile clock enable and
``tile_rst`` are forced to 1 and the clamps follow the raw acknowledge.
A tile chain then shows whatever its flops hold after the rail comes up.
Note that a stitched chain shifts instead of taking the reset, so it
carries unknown values until it has been shifted through once, and a test
program must allow for that.

Grid and bumps
==============

The top's mesh is on M8 and M9, in straps 2.0 um wide at a 3.2 um step.
VSS takes every other strap of both layers across the whole die, which
joins the ground of both supplies in metal. The straps between carry
VDD_ST over the tile rows and VDD over the spine, the memories and the
east strip. The M9 strap nearest each tile channel carries VDD_ST across
the spine, so the two tile rows form one net. The mesh connects down to
the tiles' M7 straps and to the top's own grid, which is on VDD and VSS
up to M7. M7 keeps a 10.8 um pitch, because the top's long wires along
the east strip need its tracks. Over each
memory the M5 straps stand at 2.7 um, half the core pitch, because a
memory takes its current through M4 pins 0.1 um wide and the path along
them must stay short.

The bumps stand at 50 um pitch in 14 columns and 7 rows. The first two
columns lie over the west block, where the memories draw most of the
top's current, and one row lies along the middle of the spine. VSS takes
every other bump in both directions. The others are VDD_ST over the tiles
and VDD elsewhere, so the west block, the spine and the east strip have
bumps of both VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Net
     - Bumps
     - Position
   * - VDD
     - 17
     - West block and spine, alternating with VSS
   * - VDD_ST
     - 32
     - Over the tiles, alternating with VSS
   * - VSS
     - 49
     - Every other bump

Each memory's clock buffer stands midway between the nearest VDD and VSS
M5 straps beside its clock pin, outside the memories' halos. Placed at
the pin, it sat at the end of a short row in the memories' pin channel,
3 to 4.5 um from the nearest strap of one supply, where the rails are fed
from one side only; in R18 these buffers gave the die's worst drop
(14.1 mV on VSS, 2.010 %). The clock tree stage
(``flow/latite_ste/cts.tcl``) places them. In the whole sign-off R29s the
top's drop is 1.703 % on VDD, 1.476 % on VSS and 0.564 % on VDD_ST, against
a limit of 1.8 %. The worst VDD drop lies in the pin channel of the north
memories, the worst VSS drop at a clock buffer of the west block.

Each bump feeds the M9 straps of its own net that lie under its 16 um
pad, at three points along the pad, 4 um apart. The grid stage
(``flow/latite_ste/pdn.tcl``) writes these points, and
``signoff/latite_ste.sources.toml`` holds the committed copy that
sign-off reads as the sources of the grid.

Checks
======

``signoff`` takes every supply as on. It does not read the UPF and does not
judge which supply a cell is on, missing clamps, or behaviour with a domain
off. The following checks cover that ground.

Four-state simulation
---------------------

``tools/run_xprop.sh [SEED ...]`` runs the testbenches of ``tests/xprop``
in the simulator (seeds 1, 2 and 3 by default) and writes the logs to
``build/power/xprop``. In the first three runs the real ``latite_ste`` RTL
is bound by the configuration ``xprop_config`` to
``ste_tile_power_model`` in place of every ``ste_tile``. That stand-in
drives every output unknown while VDD_ST is off, stays unknown after the
rail returns until a clock edge with ``tile_rst`` high, and then holds 0
as a tile does after reset (its scan outputs follow ``scan_in`` while
``scan_en`` is 1). The scan run therefore needs the acknowledge to follow
the rail by at least one tile clock edge, which the PMIC model gives. ``xprop_pmic`` models the PMIC with its rail
``vdd_st``, random delays (rail 50 to 400 ns after the request, acknowledge
20 to 100 ns after the rail, off 50 to 300 ns after the request falls) and
a collapse of the rail.

Every ``core_clk`` cycle, from the release of both resets, each run
asserts that no top output carries an unknown bit. From time 0 it asserts
that the outputs of every clamp bank and the top's nets that they feed
carry none, that every tile output is wholly unknown while VDD_ST is off,
and that no tile output is unknown while the rail is on and ``TILES_ON``
is set. Idle inputs are driven unknown where their protocol allows it
(``reg_addr``, ``reg_wdata``, ``axi_rdata``, ``axi_rresp`` and
``scan_in`` outside scan).

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - Sequence
     - Seen (seeds 1 to 3)
   * - ``off``
     - VDD_ST off and ``TILE_POWER`` = 0 for 4,000 cycles, ``STATUS``
       read back as 0
     - pass, 4,075 to 4,079 cycles checked
   * - ``power``
     - power-up to ``TILES_ON``, power-down, power-up, collapse of the rail
       in ON (``POWER_LOST`` set, ``TILE_POWER`` cleared), power-up again
     - pass, 3 ups, 1 down, 1 loss, 1,176 to 1,437 cycles with the tiles on
   * - ``scan``
     - ``scan_mode`` = 1 and 10 ns clocks, VDD_ST held off for 200 cycles
       with ``pwr_st_req`` high, then on, random ``scan_in`` and
       ``scan_en``
     - pass, 221 to 235 cycles off with the request high, 300 or 301
       with the clamps open
   * - ``reset``
     - whole RTL with the real tiles: both resets held for 20 ns, released
       in random order, then ``reg_rst_n`` alone and ``core_rst_n`` alone;
       no control output (``reg_ack``, ``reg_irq``, ``axi_arvalid``,
       ``axi_rready``, ``pix_valid``, ``pix_last``, ``pwr_st_req``)
       unknown from 20 ns on
     - pass, about 2,000 cycles checked

The same script then builds four broken inputs in ``build/power/xprop/bad``
and requires each to fail with the message shown.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Input
     - Change
     - First failure seen
   * - ``clamp_open``
     - ``latite_ste.sv`` with the enable of bank 3 tied to 1
     - ``tile 3: unknown past the clamps`` at 680 ps
   * - ``scan_bypass``
     - ``latite_ste.sv`` with ``scan_out`` taken from the tile pins
       around the clamps
     - ``scan_out unknown`` once the checks start
   * - ``rail_ignored``
     - stand-in whose outputs are 0 instead of unknown
     - ``tile 0: output known while VDD_ST is off`` at 680 ps
   * - ``request_reset``
     - ``ste_power_ctrl.sv`` without the reset value of the request
       register
     - ``control output unknown`` (``pwr_st_req``) at 20.4 ns

Clamp check on the netlist
--------------------------

``scripts/check_clamps.py NETLIST`` reads the synthesized top netlist and
the kit's Liberty files (pin directions, and which cells are registers,
clock gates or memories). It takes the tile pins from ``rtl/ste_tile.sv``
where the netlist declares no ``ste_tile`` module. Every net driven by an
output pin of a tile instance must have no other driver and reach only the
data input of a clamp cell (``AND2x2_ASAP7_75t_R``, inside an ``ste_clamp``
instance when the netlist keeps its hierarchy). The fan-in of the clamp's
other input, traced back through logic, must end only at registers, clock
gates, memories or top inputs, never at a tile pin or a constant. The
script exits with 1 and lists each offending net.

On the top synthesized from the RTL of commit 15c45b1 it found 984 of 984
tile output bits clamped. With ``--verbose`` it lists nine enable nets:
eight come from ``pwr_st_ack``, ``scan_mode`` and one bit of the register
``u_power_ctrl.clamp_open`` each, and the scan bank's from ``pwr_st_ack``
and ``scan_mode`` alone. The failing
case is ``tests/cases/clamps_bad``. A copy of the synthesized netlist in
which the loads of one clamp output were moved to the tile net before it
gave four faults on that one net and exit status 1.

Reading the UPF
---------------

OpenROAD's ``read_upf`` stops at the first line (``upf_version``). Fed
command by command on the synthesized top, it takes the two domains, the
isolation strategy and the interface cell (6 of 28 commands) and refuses
every supply command, the port states and the power state table. The
router reads both files whole. Its crossing report on the synthesized top
lists 2,794 nets between VDD and VDD_ST: 1,810 into the tiles, which need
nothing, and the 984 tile outputs. It takes a clamp as isolation only when
the Liberty marks the cell as an isolation cell, so with the kit's Liberty
it reports those 984 outputs as lacking isolation. With a run-time copy of
the Liberty in which ``AND2x2_ASAP7_75t_R`` is an isolation cell (enable
pin B), it names the clamp of each of the 984 outputs and reports none
bare, and on the netlist with one clamp bypassed it reports exactly that
net.

What is not covered
-------------------

* No tool here checks the UPF against IEEE 1801 as a whole.
* The simulations run on RTL without delays. A rail that collapses before
  the PMIC lowers ``pwr_st_ack`` would pass unknown values for that time,
  and glitches on ``clamp_enable`` are not seen. The PMIC must lower the
  acknowledge no later than VDD_ST leaves its range.
* The stand-in models the rail only, not the tile's logic. The real tile
  RTL runs only in the ``reset`` run, where the tiles stay off.
* The gate-level netlist is not simulated with the rail switched.
* The clamp check is structural. It does not prove the function of the
  enable, and in a flattened netlist it accepts any ``AND2x2_ASAP7_75t_R``
  as the clamp because the ``ste_clamp`` boundary is gone.
* Current into the inputs of an unpowered tile, and leakage in
  ``TILES_OFF``, are not analysed.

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

Nine isolation strategies cover the outputs of ``PD_TILES``, one for each
clamp bank: ``ISO_TILE0`` to ``ISO_TILE7`` each take the 121 outputs of
one tile but its scan outputs, with the bank's enable
``tile_clamp_enable[t]`` as isolation signal, and ``ISO_TILE_SCAN`` takes
the scan outputs of every tile, with ``scan_clamp_enable``. Each clamps to
0, sits in the parent (the top, on VDD) and is active while its signal is
low. The strategies are implemented by the clamp banks that the RTL
already contains, each an ``ste_clamp`` with one ``AND2x2_ASAP7_75t_R``
per bit (data on A, enable on B). No cell is inserted for them. The nine
enables are kept nets in the RTL, so the synthesized netlist holds them
by name, and the clamp check (``make clamp-check``) runs the UPF and
requires each clamp of the synthesized netlist to be enabled by the net
that its strategy names, through buffers at most.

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
     - ``tile_clamp_enable[t] = pwr_st_ack & (clamp_open[t] | scan_mode)``
   * - ``u_scan_clamp``
     - 16
     - ``scan_out`` (2) of every tile, tile ``t`` in bits ``2t+1:2t``
     - ``scan_clamp_enable = pwr_st_ack & scan_mode``

Each tile output idles at 0, so a clamped tile looks idle. ``clamp_open``
is a register of the power controller with one bit for each tile bank
and one for the halo store's input from tile 7, all loaded together by
the sequence below. The raw acknowledge closes the clamps in the same
instant as the PMIC reports a loss, without waiting for a synchronizer.
The loss itself is taken from the acknowledge hold, which any fall clears
at once and which stays clear until the next power-up (specification,
section Loss of VDD_ST), so a fall too short for the synchronizer that
reopens the clamps is still a loss. The scan bank stays closed outside scan
mode whatever the rail, so the tile chains reach no port in functional
operation. Synthesis keeps the clamp cells as written (they are marked
dont-touch). The layout flow keeps their instance names but may change
their drive and threshold and swap their two inputs, so the final netlist
of R29 holds ``AND2x2``, ``AND2x4`` and ``AND2x6`` clamps in the R, L and
SL flavours, with the tile output on A or on B. Tile inputs are not
isolated, and the tile scan inputs are ANDed with ``scan_mode`` in the top.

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

Each tile carries its own VDD_ST and VSS grid: the rails on M1 and M2,
straps on M5 every 4.32 um, pairs of M6 straps and M7 straps every 5.4 um.
The M7 straps are the tile's supply pins. The M5 straps stand closest,
because the tile's worst drop lies on the rails between them.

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
(``flow/latite_ste/cts.tcl``) places them. In the whole sign-off R40, over
the workload's stream, the top's drop is 1.463 % on VDD, 1.459 % on VSS
and 0.682 % on VDD_ST, against a limit of 1.8 %, and the tile's own drop
is 0.469 % on VDD_ST and 0.505 % on VSS, against 0.6 %. The worst VDD drop
lies at the clock buffer of the first north memory (``clock_sram_15``),
the worst VSS drop at a clock buffer of the west block.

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

Four-state simulation of the final netlist
------------------------------------------

``tools/run_xprop_netlist.sh [NETLIST [SEED ...]]`` (``make
xprop-netlist``, part of the own checks of ``make signoff``) runs the
``off`` and ``power`` runs on the top's final netlist, seeds 1, 2 and 3 by
default, and writes the logs to ``build/power/xprop_netlist``. The same
testbench, PMIC model and configuration bind the stand-in to every
``ste_tile`` instance. The cells run on the kit's models with their
timing off. The kit models the R flavour only, so the run writes a copy of
each model for L and SL, which differ in timing alone. The memories run
on the same model as the RTL runs.

The netlist keeps no hierarchy, so ``tests/xprop/netlist_probes.py`` reads
it and writes the probes that replace the checks on the clamp banks. It
finds the clamp cells by instance name and, for each, the input that a
tile output reaches directly or through buffers. Every ``core_clk`` cycle
from time 0 the probes fail on an unknown clamp output, on a tile side
that is not wholly unknown while VDD_ST is off, and on an unknown tile
side while the bank's ``u_power_ctrl.clamp_open`` register is set and the
rail is on. The top outputs are checked from the release of both resets,
as in the RTL runs, which covers the control outputs after reset.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Netlist
     - Seen (seeds 1 to 3)
   * - ``off``
     - final netlist of the top layouts R29 and R34
     - pass, 4,075 to 4,079 cycles checked
   * - ``power``
     - final netlist of the top layouts R29 and R34
     - pass, 3,529 to 4,659 cycles checked, 3 ups, 1 down, 1 loss,
       1,174 to 1,435 cycles with the clamps open
   * - ``scan_bypass``
     - copy with the output net of ``u_scan_clamp.g_bit[6].u_cell`` tied
       to its tile side (``scan_out[0]`` of tile 3)
     - fails as required, ``scan_out unknown`` at 43.52 ns
   * - ``clamp_open``
     - copy with the enable of ``g_clamp[3].u_clamp.g_bit[70].u_cell``
       tied to 1
     - fails as required, ``tile 3: unknown past the clamps`` at 680 ps

In the netlists of R29 and R34 the probes find 909 of the 968 bank clamps by name (112,
119, 120, 118, 118, 119, 118 and 85 for tiles 0 to 7) and all 16 of the
scan bank. The other 59 no longer exist under their names, and the
tile outputs behind them are checked only through the top outputs. The
eight runs above took 52 to 69 s in all on three threads.

Clamp check on the netlist
--------------------------

``scripts/check_clamps.py NETLIST`` reads a top netlist, synthesized or
final, and the kit's Liberty files (pin directions, and which cells are
registers, clock gates or memories). It takes the tile pins from
``rtl/ste_tile.sv`` where the netlist declares no ``ste_tile`` module, and
skips cells without pins (filler, tap and decap cells). A clamp is known
by its instance name: ``g_bit[i].u_cell`` inside an ``ste_clamp``
instance where the netlist keeps its hierarchy, and
``g_clamp[t].u_clamp.g_bit[i].u_cell`` or ``u_scan_clamp.g_bit[i].u_cell``
where it is flat. Its cell must be a two-input AND of the kit of any drive
and threshold. Every net driven by an output pin of a tile instance must
have no other driver and reach only inputs of clamps, so a buffer between
a tile pin and its clamp fails, and so does an AND gate that stands in for
a clamp under another name. The fan-in of the clamp's other input, traced
back through logic, must end only at registers, clock gates, memories or
top inputs, never at a tile pin or a constant. A clamp that no tile output
reaches is a fault as well. The script exits with 1 and lists each fault.

``make clamp-check`` runs it on the synthesized and on the final netlist
of the top and fails on either. CI and the own checks of ``make signoff``
run that target. ``make clamp-check-bad`` runs the failing cases below and
requires each exit status and fault.

On the top synthesized from the RTL of commit 15c45b1 it found 984 of 984
tile output bits clamped, and on the synthesized netlist of R29 it finds
984 of 984 again. With ``--verbose`` it lists nine enable nets:
eight come from ``pwr_st_ack``, ``scan_mode`` and one bit of the register
``u_power_ctrl.clamp_open`` each, and the scan bank's from ``pwr_st_ack``
and ``scan_mode`` alone. The failing
case is ``tests/cases/clamps_bad``. A copy of the synthesized netlist in
which the loads of one clamp output were moved to the tile net before it
gave four faults on that one net and exit status 1.
``tests/cases/clamps_final_bad`` holds a small netlist in the form of the
final one, which passes, and two copies of it that fail: one with a
buffer between a tile pin and its clamp, and one with the clamp replaced
by a plain ``AND2x2_ASAP7_75t_R`` under another name.

The final netlists of the top layouts R29 and R34 failed the check. In each
only 79 of the 984 tile output bits reached their clamp directly, and the
check listed 1,751 faults: layout repair had put a VDD buffer between the
tile pin and the clamp of 905 nets (506 hold, 226 ``rebuffer*``, 136
``load_slew*`` and 35 ``wire*`` buffers), and two clamps had been
replaced by AND gates under other names. Such a buffer takes a floating
input while VDD_ST is off. In four-state simulation it passes the unknown
on to the clamp, which stops it, so the runs on the final netlist passed
all the same.

Since commit cf03f64 the top's place stage sets each clamp 1.5 um outside
its tile pin and marks the net between them so that no repair may buffer
it, and each bank's enable register and gate stand at the middle of the
bank. Hold and slew buffers then go after the clamp. The final netlists of
the clean build R36 and of its ECO R36b pass with 984 of 984 (run record
'Clamps at the tile pins').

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
* The simulations run on RTL and on the final netlist, both without
  delays. A rail that collapses before
  the PMIC lowers ``pwr_st_ack`` would pass unknown values for that time,
  and glitches on the clamp enables are not seen. The PMIC must lower the
  acknowledge no later than VDD_ST leaves its range.
* The stand-in models the rail only, not the tile's logic. The real tile
  RTL runs only in the ``reset`` run, where the tiles stay off.
* The final netlist runs the ``off`` and ``power`` runs only, not the
  ``scan`` and ``reset`` runs. The real tile netlist is not simulated.
* The clamp check is structural. It does not prove the function of the
  enable. In a flat netlist it trusts the instance names that the flow
  keeps from the ``ste_clamp`` hierarchy.
* Current into the inputs of an unpowered tile, and leakage in
  ``TILES_OFF``, are not analysed.

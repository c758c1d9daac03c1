Tile first sign-off
===================

The routed tile (5_route) was taken through the final stage (``flow/ste_tile/final.tcl``), streamed to GDS with
the kit's cell layouts (``scripts/stream_gds.py``) and given its abstract and one timing view per corner
(``flow/ste_tile/views.tcl``). The whole sign-off of ``signoff/ste_tile.toml`` then ran once on that layout with
eight cores. It took 94 minutes and ended in FAIL: 18 checks passed, 5 failed and 4 stopped at their time limit.

Final stage and GDS
-------------------

Every supply pin of the 125,000 instances, fillers included, lies on VDD_ST or VSS, both grids are connected, and
the wiring check finds no fault. On the extracted final layout the slow corner has +18.9 ps of setup slack and
the fast corner +10.1 ps of hold slack. The GDS holds 582 pin shapes on datatype 251 (510 signal pins on M5,
72 supply pins on M7), each signal pin with its label, and lvs traced it to the database without a difference.

The views are now written from the routed database with extracted wires. The functional constraints set a
driving cell on every input whatever the caller asks, so the view script reads a copy of them without the
set_driving_cell line. The clock-to-output of out_valid (smallest load, fastest input slew) is 313 ps at SS,
231 ps at TT and 187 ps at FF.

Results
-------

=============  ======  ====================================================================
check          result  figure
=============  ======  ====================================================================
lock           PASS    2 of 2
placement      PASS    utilization 75.8 %, every cell within reach of a tap
size           PASS    55,831 synthesized cells, limit 72,000
design         PASS    14 of 14
structure      PASS    6 of 6
grid           PASS    7 of 7
crossings      PASS    4 of 4
equiv          PASS    5 of 5 (scan_en = 0, scan outputs left out)
rtl            PASS    6 of 6 (61 of 58,481 points rest on 20,000 random cycles)
lvs            PASS    7 of 7
bench          PASS    15 of 15, through the top's testbench
coverage       PASS    3 of 3
gatesim        PASS    24 of 24
routing        PASS    0 router violations, 364,662 um of signal wire
drc            PASS    40 of 196 windows, 23,660 markers in 13 rules that stock blocks break
parasitics     PASS    3 of 3
corners        PASS    11 of 11
power          PASS    35.8 mW
electrical     FAIL    5 inputs without a buffer
slack          FAIL    shift-mode hold -51.9 ps (SS), -45.2 ps (TT), -42.6 ps (FF)
ir             FAIL    drop on VDD_ST 0.628 %, limit 0.6 %
mutants        FAIL    24 of 30 caught (80 %), limit 85 %
sdc            ERROR   audit stopped at 60 minutes
exceptions     ERROR   same session
clocks         ERROR   same session
constrained    ERROR   same session
record         ERROR   runs/signoff.csv has no row for the tile
=============  ======  ====================================================================

Functional timing passed at every corner: setup +21.8 ps at SS, hold +9.4 ps at FF.

Input buffers
-------------

::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: halo_in_valid, in_valid, scan_en, seq_clear, seq_step

Each of the four valid, step and clear inputs goes straight into an AND2x2, and scan_en into an inverter left by
repair and into one scan flop. The placement stage buffers no port, so repair
put buffers only where a port had slack or slew to mend. A buffer on every input at placement (ahead of
repair_design) fixes it.

Scan enable hold
----------------

::

    fail hold/shift/SS: -0.051942 ns (at least 0), scan_en to u_ctrl.shift[3]$_DFF_P_/SE; 1 of 58518 endpoints miss

Timing repair rebuilt the scan enable tree and left the SE pin of u_ctrl.shift[3] on the port net, with 5 ps
of wire between the pin and the flop. That flop's clock arrives 36 ps after the reference register of the input
delay. The layout stages repair hold only under the functional constraints, where scan_en is held at 0, so this
path was never repaired. Leaving scan_en free in the constraints that the layout stages read, as shift mode
does, lets hold repair see it.

A trial on a copy of the routed database buffered the five inputs, repaired hold under the shift constraints
with no margin (56 hold buffers) and routed the changed nets again with no violation. The electrical and slack
checks were then run alone on that layout:

==========================  ==============  ==============
figure                      routed layout   trial layout
==========================  ==============  ==============
inputs without a buffer     5               0
shift hold, SS (ps)         -51.9           +35.3
shift hold, FF (ps)         -42.6           +10.0
functional setup, SS (ps)   +21.8           +21.8
functional hold, FF (ps)    +9.4            +10.0
cell area (um2)             12,410.7        12,415.7
==========================  ==============  ==============

The trial is not the committed flow. Its repair should move into the placement and clock tree stages, after
which the whole sign-off has to run again.

Supply drop
-----------

::

    fail drop/VDD_ST: 0.62771 % (at most 0.6), 4.39 mV at clkbuf_leaf_51_core_clk (26.622, 1.35)

The worst point is a clock leaf buffer in the bottom row, with VDD_ST fed over all 36 of its M7 pin shapes. The
grid needs about 5 % less resistance near the south edge, for example M7 straps at a 5.4 um pitch or wider M6
straps. Neither was tried.

Not checked
-----------

- The constraint audit behind sdc, exceptions, clocks and constrained ran one port after another and had done
  335 of its 508 ports in the second pass when the 60-minute limit stopped it. Those four checks have no result
  yet; a run with a longer limit (patience = 6) was started.
- The mutants failure belongs to the testbench, not to the layout. The six survivors are in the lanes' reset and
  load conditions, the header's taken slots, the line store's halo valid and a lane's ring counter.
- The drc deck ran on 40 of 196 windows.
- ir is static only.

Top grid, bumps and bridge reset (R18, R09c)
============================================

R18 is the top's layout at commit bbfc777, built by ``make flow-top gds-top`` in the project's own build
folder with the tile of R09. R18b (commit 7559304) and R18c (commit 9476b7c) are the same layout with the
ECO stage changed, as described below. R09c is the tile's whole sign-off run again on the unchanged tile
layout after the RTL change below, and ends in SIGNOFF PASS (setup +21.5 ps at SS, hold +10.0 ps at FF,
VDD_ST 0.509 %, VSS 0.547 %, mutants 90 %, with the three survivors of R09b). Partial sign-offs of the top
ran on R18 (ir, slack, electrical, crossings, rtl, structure, exceptions, constrained), on R18b (electrical,
slack, levels) and on R18c (electrical, slack). No whole sign-off of the top ran on these layouts.

Bridge reset crossing
---------------------

R12s failed crossings with::

    reg_rst_n to u_reg_bridge.addr_hold[0]: stage 1 of 2 (u_reg_bridge.addr_hold[0]) must feed one
    flip-flop of its own clock and nothing else, and feeds u_reg_bridge.access_addr[0] and 74 more

The bridge's three reset synchronizers clear as soon as their reset falls, and their outputs reset the held
registers directly. Each now feeds a plain two-stage shift, as the core reset has done since 0b23190
(commit b80988e). ``reg_ack`` therefore clears on the third ``reg_clk`` edge of a reset instead of the
second. The specification and the bench follow that bound. The bench's monitor also lets an acknowledge
already in flight rise on the second edge of a reset, after the master has dropped ``reg_req``. A monitor
one edge stricter fails reset_min with 45 errors. Bench (12 runs) and four-state runs pass, and the
partial sign-off on R18 passes crossings.

Grid and bumps
--------------

R12s found 7.03 % VSS drop (49.2 mV at clock_sram_18) and 2.144 % VDD drop (15 mV at clock_sram_26), both
in the west block, against a limit of 1.8 %. Every bump off the tiles was on VDD, so the memories' ground
current crossed 60 to 90 um of mesh to the first VSS bumps over tile 0. Each memory also took its supply
through one M7 strap and three M5 straps on M4 pins 0.1 um wide.

The grid solver was run in a scratch session on R17, and on the floorplan of each candidate grid, with
each memory at 5.6 mW and each tile at 36 mW (the powers in R12s' sign-off) and the top's cells spread
evenly over 30 mW. On R17 it gave 1.90 % for VDD and 8.09 % for VSS, against sign-off's 2.144 % and 7.03 %
on R12. With M5 to M7 made ideal, VDD fell to 0.64 %, and with M8 and M9 ideal to 1.09 %, so both parts
of the stack mattered. Floorplan figures, without the top's cells (about 0.15 % more on R17):

==================================================  ==========  ==========
grid and bumps                                      VDD         VSS
==================================================  ==========  ==========
R17 (all bumps off the tiles on VDD)                1.76 %      6.88 %
VSS on every other bump                             3.54 %      2.37 %
+ M7 at 5.4 um, mesh straps 2.0 um at 3.2 um        2.04 %      1.51 %
+ first bump column at 15 um, two on the west       1.40 %      1.17 %
+ memory M5 straps at 2.7 um                        1.09 %      0.98 %
the same with M7 back at 10.8 um (R18)              1.30 %      1.16 %
==================================================  ==========  ==========

The denser M7 was dropped: with it the top's placement ended at -41.6 ps (u_out_merge.local_rst to
pix_data[501]) and the clock tree at -55.0 ps, while the same netlist on the same grid with M7 at 10.8 um
placed at 0.0 ps.

rtl check
---------

The rtl check found 72 registers (u_fetch.slot_carry and slot_high) different on R12 and again on R17,
in 308 s. The netlist cone of u_fetch.slot_carry[0] holds exactly the RTL's inputs (beat_data[31:5],
base[26:0], slot_second, table_beat and local_rst), and the equivalence proof passes, so these registers
are listed under [[retimed]], and the rtl check on R18 passes. The cause was found later: the check's RTL
reader numbers the elements of an array written through a concatenation from the other end, so it paired
``slot_carry[i]`` with ``slot_carry[7-i]``. The RTL now assigns them apart and the entry is gone (record
'Closure for release 1.0').

ECO stage
---------

The partial sign-off of R18 failed electrical with slews up to 2.472 ns (_39685_/A1, behind an INVx1 with
22 loads) and 1.381 ns at u_tile3/scan_in[0], where the clock tree stage had reported none. The ECO stage
now repairs design rules on the extracted wires, in functional mode and again with the scan controls set
as in shift, before its timing repairs (R18b). R18b still failed port_buffers, because the timing repairs
of earlier stages had folded the buffers of eight reg_wdata and nine scan_in ports into AND2x2 gates; the
ECO stage now buffers such inputs again (R18c).

Partial sign-off
----------------

=============  ==========================================  ======================================
check          R18                                         R18b / R18c
=============  ==========================================  ======================================
ir             VDD 1.891 %, VSS 2.010 % (limit 1.8 %)      not run
slack          func and tiles_off pass; shift -2.921 ns    R18c: func -8.7 ps, tiles_off -0.7 ps,
                                                           shift -3.025 ns, hold +9.0 ps
electrical     slews to 2.472 ns, 17 unbuffered ports      R18b: slews to 0.397 ns (11 pins),
                                                           17 unbuffered ports; R18c: slews
                                                           to 0.397 ns (11 pins), ports pass
crossings      pass                                        not run
rtl            pass (with [[retimed]])                     not run
structure      pass                                        not run
exceptions     pass                                        not run
constrained    pass                                        not run
levels         not run                                     R18b: pass
=============  ==========================================  ======================================

The worst drops of R18 lie at clock buffers placed in the 1.86 um channels between facing memories,
where the memories' 2 um halo keeps the core straps out, so those cells reach the grid only through
their rails. The shift-mode miss is scan_en into u_reg_bridge.core_in_reg_pipe[0], the crossing whose
locked 2 ns budget cannot meet the locked 680 ps bound. R18b's and R18c's functional miss is
u_tile3/in_credit into u_fetch.credit_edge[3], which the flow's own timing gave +0.5 ps; the design
repair in the ECO stage traded R18's functional slack for the slews. Not examined further: the 8.7 ps
between the flow's and sign-off's timing of that path, and the 11 remaining slews.

Results
-------

======================================  ==================  ==================================
figure                                  R17                 R18
======================================  ==================  ==================================
placement, setup at SS                  0.0 ps              0.0 ps
clock tree, setup SS / hold FF          -9.5 / +4.2 ps      +0.4 / +4.3 ps
detailed route, setup SS / hold FF      -                   -19.4 / +2.6 ps
final (after ECO), setup SS / hold FF   +0.3 / +6.5 ps      +2.4 / +8.7 ps
router DRC, global route overflow       0, 0                0, 0
cell area                               11,188 um2          10,043 um2
flat setup at SS                        -48.4 ps            -7.5 ps (R18c: -9.3)
flat hold at FF                         +6.5 ps             -17.2 ps (R18c: -16.4)
flat insertion, skew at SS              653.6, 61.6 ps      641.1, 59.8 ps (R18c: 641.7, 59.7)
flat shift-mode setup                   -2,981 ps           -2,948.5 ps (R18c: -3,054.9)
======================================  ==================  ==================================

The flat misses are at the ports. On R18 setup misses by 7.5 ps from axi_rvalid to u_fetch.port_valid
(on R18c by 9.3 ps from pix_ready to u_out_merge.pix_data[162]), and hold by 17.2 ps at FF into the
axi_araddr outputs, where the top's port registers sit 6 to 12 ps off the
tiles' mean in flat timing but on it against the tiles' timing views.

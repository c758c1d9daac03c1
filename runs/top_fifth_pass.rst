Memory clock buffers and an ECO on sign-off's extraction (R19)
==============================================================

R19 is the top's layout after commits 69b6be8 (memory clock buffers) and ea5c0cf (ECO stage), built by
``make flow-top gds-top`` from the clock tree stage on, in the project's own build folder, with the tile of
R09 and the placement of R18. R19a is the same layout with a first form of the ECO stage that was not
committed. A partial sign-off (ir, slack, electrical, clocks; ``--out build/signoff/latite_ste.partial4``)
and then a whole sign-off (R19s) ran on R19.

Drop at the memories' clock buffers
-----------------------------------

In the partial sign-off of R18 the only points over the 1.8 % limit were the memories' clock buffers and
their neighbours at the ends of the rows in the memories' 10 um pin channels: 4 points on VDD (worst
clock_sram_17, 13.2 mV) and 16 on VSS (worst clock_sram_21, 14.1 mV), among 273,000. The channel's rows run
from x = 24.79 to 30.78 um, with one VSS M5 strap at 25.68 um and one VDD strap at 28.38 um, on M1 and M2
rails 18 nm wide. A buffer placed at the memory's pin sat at a row end 3 to 4.5 um from the strap of one
supply. The next worst cell that was no clock buffer read 1.60 % (VSS, rebuffer2965, also in a channel).

The clock tree stage now places each memory's clock buffer midway between the nearest VDD and VSS M5
straps outside the memories' halos (x = 27.03 um in the pin channels, 72.93 um east of the third column).
In the partial sign-off of R19, IR drop passes:

=======  =========  ===============================================
net      drop       worst point
=======  =========  ===============================================
VDD      1.625 %    11.4 mV at clock_sram_26 (26.568, 95.85)
VSS      1.516 %    10.6 mV at clock_sram_21 (27.54, 279.72)
VDD_ST   0.605 %    4.24 mV at u_tile7
=======  =========  ===============================================

Sign-off's extraction against the router's
------------------------------------------

R18c's flow ended at +0.5 ps at SS, and its partial sign-off at -8.7 ps (u_tile3/in_credit to
u_fetch.credit_edge[3]). Timed in the same session with one corner, R18c's final database gave +0.84 ps on
the router's SPEF and -8.68 ps on sign-off's; the router's extraction of the database read back from the
DEF, with or without a process corner named, gave +0.84 ps as well. Over the 436 functional endpoints
within 30 ps, sign-off's SPEF moved the median by -0.6 ps; credit_edge[4] lost 12.2 ps and credit_edge[3]
9.5 ps, every other endpoint 3.1 ps or less. On those paths the clock trunk to the tiles arrives about
10 ps later in sign-off's extraction (clock_trunk_3: 35.1 ps against 30.7 ps) although the trunk nets'
total capacitance and resistance agree within 2 %; sign-off's networks have about a third as many resistors
(8 against 24 on clock_trunk_3). Which of the two extractions is nearer the silicon was not judged. Over all nets, sign-off's capacitance is 9 % lower in the median and
its resistance 2 % higher.

The ECO stage therefore reads, at each corner, the SPEF that sign-off's parasitics check writes for the
routed database (a make rule runs ``--only parasitics`` on ``5_route.def``; 856 s with four cores in R19, and the rule
now gives it eight). Two more changes came from the partial sign-off of R18c:

- Its electrical check found 11 pins at 397 ps against the 320 ps slew limit, all on one net behind
  ``scan_mode``, which the flow's functional timing, with ``scan_mode`` held at 0, took for a constant. The
  ECO's design repair now runs with no scan port held.
- In tiles_off mode the port budgets count from another reference register, and pix_ready's paths lost
  about 8 ps against the functional mode. The ECO repairs that mode too.

R19a repaired in one round. The repairs ended at +4.6 ps above their 5 ps margin, and the final stage's
extraction gave -22.0 ps (u_tile7/out_data[26] to u_out_merge.edge_data[7][26]): the nets that the ECO had
changed carried 20 to 30 % more capacitance when routed than the repairs had assumed (for instance
rebuffer2535's net 11.95 fF in the repair, 14.55 fF routed), on a chain of BUFx2 cells that the design
repair had added. The committed stage runs a second round that times the 3,901 nets of the first round by
their extraction, keeps sign-off's parasitics for every other net, and repairs again (204 nets changed).

=========================  ==========  ==========  ==========  ==========
R19 stage summary          SS setup    SS hold     FF setup    FF hold
=========================  ==========  ==========  ==========  ==========
route                      +0.06       +37.38      +139.99     +4.93
ECO, before (sign-off's)   +3.07       +24.35      +150.15     +5.95
ECO, after round 1         -13.24      +35.94      +142.65     +10.84
final (router's)           -4.40       +35.25      +145.45     +11.40
=========================  ==========  ==========  ==========  ==========

The ECO's "after round 1" row times round 1's nets by the router's extraction and the rest by sign-off's.
The final row is the router's extraction of every net, the figure that the flow's own check reads; it is
listed as flow_latite_ste_setup. Router DRC 0, antenna violations 0, global route overflow 0, cell area
10,045.2 um2.

Partial sign-off of R19 (partial4)::

    FAIL  electrical   19 of 20 items passed, 671 s
            fail pending/*: nothing fails under the pending row latite_ste:electrical: remove the row
    OPEN  slack        60 of 63 items passed, 676 s
            fail setup/shift/SS: -2.9813 ns (at least 0), scan_en to u_reg_bridge.core_in_reg_pipe[0]$_DFF_P_/SE
    PASS  clocks       24 of 24 items passed, 1543 s
    FAIL  ir           3 of 4 items passed, 2043 s
            fail pending/*: nothing fails under the pending row latite_ste:ir: remove the row

Its worst slacks: func and tiles_off setup +1.2 ps at SS, +94.2 ps at TT, +142.0 ps at FF; hold +35.6 ps
at SS, +23.2 ps at TT, +10.8 ps at FF; shift mode setup -2.981 ns at SS (the locked budgets' conflict).
The rows for ir and electrical were removed.

Flat timing of R19
------------------

``make flat-timing`` on R19 and the tile of R09:

=============  ========  =======  =========  =======  ==========
session        setup     hold     insertion  skew     top - tiles
=============  ========  =======  =========  =======  ==========
func, SS       -14.8     +14.1    637.5      56.2     -13.2
func, FF       +136.3    +10.8    427.1      37.4     -7.6
shift, SS      -3019.7   +14.1    637.5      56.2     -13.2
=============  ========  =======  =========  =======  ==========

tiles_off gives the same figures as func. Hold now passes (R18c: -16.4 ps at FF on the axi_araddr
outputs). The setup miss is on input ports (axi_rvalid to u_fetch.port_valid, ten hold buffers on the
input): in flat timing the port budgets count from a tile register near the mean arrival of all
registers, which the tiles' 155,000 clock pins set about 13 ps after the top's own mean at SS, while the
flow and sign-off time the top with the tiles as views and take a top register. The clock tree stage stops
balancing the top's registers against the tiles once the two means are within 20 ps
(``clock_delay_least``), so one more delay buffer at the register tree's root (about 14 ps at SS) would
bring the two references together. That change was not made in this pass.

Whole sign-off R19s
-------------------

``signoff run signoff/latite_ste.toml -j 8 --record`` on R19 at commit 1af4709 (the layout of 69b6be8,
with the open items of 1af4709), 106 minutes. It ends in SIGNOFF FAIL: 27 checks pass, slack is open and
gatesim fails. The tile's levels check passes on R09c. Excerpt of its output::

    PASS  bench        16 of 16 items passed, 804 s
    PASS  coverage     3 of 3 items passed, 982 s
    PASS  electrical   19 of 19 items passed, 1025 s
    OPEN  slack        60 of 63 items passed, 1039 s
            fail setup/shift/SS: -2.9813 ns (at least 0), scan_en to u_reg_bridge.core_in_reg_pipe[0]$_DFF_P_/SE
    PASS  lvs          7 of 7 items passed, 1699 s
    PASS  power        4 of 4 items passed, 1879 s
    PASS  clocks       24 of 24 items passed, 2166 s
    FAIL  gatesim      12 of 24 items passed, 2180 s
            fail synth/test=edges: fails from seed3: %Error: ste_tile_ibuf.sv:169: Assertion failed in
            latite_ste_tb.dut.u_u_tile1.u_ibuf: input buffer overflow
    PASS  routing      6 of 6 items passed, 2942 s
    PASS  ir           3 of 3 items passed, 3036 s
    PASS  mutants      2 of 2 items passed, 3828 s
    PASS  drc          3 of 3 items passed, 6362 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL latite_ste (not signed off): 27 passed; failed: gatesim; open: slack

Figures of R19s: setup at SS +1.2 ps in func and tiles_off, -2.981 ns in shift; hold +10.8 ps at FF; IR
drop VDD 1.625 %, VSS 1.516 %, VDD_ST 0.605 %; worst slew 161 ps (limit 320); clock slew 48.2 ps (limit 60);
port skew 13.2 ps at FF (limit 34); power 384.5 mW on the workload at TT; lines 100 %, branches 99.1 %;
mutants 86.7 % of 30 (26 caught) and 80 % of 20 in control logic (16 caught); drc deck clean on the 443
windows that it ran.

gatesim fails every test on the synthesized netlist, each from the third random start, and passes them all
on the final netlist. Every failure is the tile input buffer's overflow assertion in ``u_tile1`` at 1.0 ns,
inside the 20 ns power-on reset. The run was rebuilt with a monitor bound into the input buffer: at the
first edge (0.34 ns) the buffer's ``reset`` register starts at a random 1, which arms its checks, with
``rst`` at 0 and ``filled`` at 15; on the next edge ``reset`` takes ``rst`` and the check runs on random
state. Seven more units arm their checks in the same way (ste_lane, ste_tile_header, ste_tile_lines, ste_fetch,
ste_halo_store, ste_out_merge, ste_sequencer). In a trial on a scratch copy of the RTL, each of the eight
units armed its checks only after eight consecutive cycles of reset, more than the reset pipelines are deep;
sign-off's own gate-level build of the synthesized netlist, rebuilt with that copy, then passed all 12 tests
from the third random start (BENCH PASS in each). The change is to the tile's RTL, so both levels need
their whole sign-off again, which did not fit in this pass, and it was not committed. The failure stands in
``signoff/pending`` as latite_ste:gatesim.

The mutants that survived, as the run names them: stencil stage_last (ste_stencil.sv:160), delay_valid's
reset (ste_tile_ctrl.sv:116), the clamp enable's test_enable (latite_ste.sv:378), head_next_beat's wrap
(ste_lane.sv:51), entry_valid's reset (ste_lane.sv:314), out_last's reset (ste_tile_ctrl.sv:139), the
input buffer's phase reset value (ste_tile_ibuf.sv:67) and flight_valid (ste_lane.sv:341). No test was
added for them in this pass.

Own checks on R19: scan shift passes on all 18 top chains and both tile chains; SLVT 13.58 % of cells;
tile utilization 67.96 % at the floorplan; widest channel 11.792 um; equivalence of the final netlist with
the RTL (the equivalence checker, ``make equiv-top``) exit 0.

Trial of the clock tree's balance (R20t, not committed)
-------------------------------------------------------

To test the explanation of the flat setup miss, the top was built again in a scratch worktree of commit
f3db26a with ``clock_delay_least`` at 8 ps instead of 20 ps in ``flow/latite_ste/settings.tcl``, from the
floorplan on. The clock tree stage then added 10 delay buffers at the register tree's root instead of 9 and
left the top's registers at 615.3 ps against the tiles' 613.5 ps at SS (R19: 600.8 against 613.5). The
flow's final timing on the router's extraction gave +0.54 ps at SS and +12.0 ps of hold at FF (R19: -4.4 ps
and +11.4 ps), at 9,684 um2 of cells (R19: 10,045). Flat timing of that layout:

=============  ========  =======  =========  =======  ==========
session        setup     hold     insertion  skew     top - tiles
=============  ========  =======  =========  =======  ==========
func, SS       +2.2      +29.7    639.5      41.4     +1.0
func, FF       +143.8    -6.7     436.7      40.5     +0.6
=============  ========  =======  =========  =======  ==========

Input setup now passes in flat timing; hold at FF misses by 6.7 ps on four axi_arlen outputs, whose
registers sit behind the read port's clock gate and are clocked early. No sign-off ran on R20t, and the
change is not committed.

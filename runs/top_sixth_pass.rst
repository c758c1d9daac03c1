Checks armed after reset, shift clocks in phase and port references (R09d, R21 to R24s)
========================================================================================

This pass took up the open items of R19s. The RTL change for gatesim came first and needed the tile's whole
sign-off again (R09d). The constraints of shift mode were changed and judged on a routed trial layout before
any new layout was made. Four top layouts followed (R21 to R24), built by ``make flow-top gds-top`` from
synthesis with the tile of R09. R22 had the whole sign-off R22s, and R24, which also closes flat timing, had
R24s.

Checks armed after eight reset cycles (R09d)
--------------------------------------------

The checks of eight units armed on the first edge that saw their reset register high. From a random start
state that register can read 1 before the reset pipeline has cleared the logic, and the input buffer's
overflow check fired at 1.0 ns inside the power-on reset (R19s, gatesim). Commit a4b2cd9 arms them after
eight consecutive reset cycles. The synthesized netlists of both levels came out identical, so no layout
changed. The bench gained the wrap frame (commit 6b9400d), whose lane 3 rows cross the end of the input
buffer. It catches the mutant of R19s's draw at ``rtl/ste_lane.sv:51``. Of the other seven survivors, five
are argued equivalent from the RTL and two remain, listed as ``mutant_survivors``.

The tile's whole sign-off R09d (``signoff run signoff/ste_tile.toml -j 8 --record``, commit 1a95e45, 76
minutes) ends in SIGNOFF PASS::

    PASS  slack        30 of 30 items passed, 638 s
    PASS  gatesim      24 of 24 items passed, 4177 s
    PASS  mutants      2 of 2 items passed, 4428 s
    PASS  ir           2 of 2 items passed, 4579 s
    SIGNOFF PASS ste_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal R09c's: setup +21.5 ps at SS, hold +10.0 ps at FF, drop 0.547 %, lines 100 %, branches
98 %, mutants 86.7 % and 90 % in control logic.

Shift mode: the two clocks in phase
-----------------------------------

In R19s shift mode missed setup by 2.981 ns on scan_en into the reg_clk registers. The constraints bound
every path between core_clk and reg_clk to 680 ps in every mode, and scan_en, timed against core_clk with
its 2 ns shift budget, could never meet that bound. In scan shift both clocks come from the tester, so they
are in phase there. Commit 3138b42 moves the crossing bound into the functional constraints. In shift mode
the paths between the two clocks are timed at the shift period, and the register-to-register paths between
them keep no hold check (no chain crosses between the clocks, and every register takes its scan input),
while the ports keep theirs. The specification's modes and the integration notes state the clock relation.

A partial sign-off with these constraints (sdc, constrained, exceptions, slack, crossings) on the routed
trial layout R20t of the previous pass gave::

    PASS  crossings    15 of 15 items passed, 152 s
    FAIL  slack        63 of 64 items passed, 903 s
            fail pending/*: nothing fails under the pending row latite_ste:slack: remove the row
    PASS  exceptions   3 of 3 items passed, 2406 s
    PASS  constrained  26 of 26 items passed, 2407 s
    PASS  sdc          33 of 33 items passed, 2410 s

Port references in flat timing
------------------------------

Flat timing counts the port budgets from a tile register near the mean arrival of all registers, while the
top's own timing and sign-off take a top register. The top's output registers share most of their clock
path with a top register and none with a tile register, so flat timing loses the common-path credit, about
28 ps of hold at FF on axi_arlen[4] in R20t (-6.7 ps flat, +21.5 ps in the top's own timing). Two changes
followed:

- The clock tree stage balances the top's registers to within 8 ps of the tiles' mean instead of 20 ps
  (ten delay buffers, tiles 612.8 ps, top 613.4 ps at SS). Flat input setup then no longer loses the 13 ps
  of R19.
- The ECO stage repairs the core clock's outputs with more hold than the constraints ask (commit adbc15e at
  20 ps, commit 89f3e7b at 32 ps with a margin just under 0).

Flat timing also reads sign-off's extraction of each level now (commit e8cf69e), from the level's last
whole sign-off, and fails when that extraction is older than the level's DEF. On R21 the router's extraction
gave -15.7 ps of setup at SS in flat timing and sign-off's +3.6 ps.

=======================  ==========  ==========  ==========  ==========  ==========  ==========
run                      flow SS     flow FF     sign-off    sign-off    flat SS     flat FF
                         setup       hold        setup SS    hold FF     setup       hold
=======================  ==========  ==========  ==========  ==========  ==========  ==========
R19 (previous pass)      -4.40       +11.40      +1.2        +10.8       -14.8 (1)   +10.8 (1)
R21                      -2.43       +12.03      -4.6        -           +3.6        -1.9
R22 (kept)               +0.54       +12.03      +0.245      +11.5       +0.5        -2.8
R23 (not kept)           +0.16       +6.07       +0.167      +8.0        -           -
=======================  ==========  ==========  ==========  ==========  ==========  ==========

Figures in ps. (1) on the router's extraction. Sign-off figures of R21, R22 and R23 come from partial runs
(``--only slack``, with electrical and clocks on R21) with ``--out build/signoff/latite_ste.r21p``,
``.r22p`` and ``.r23p``.

R21's repair of the outputs' extra hold padded endpoints that did not need it: 186 buffers, three of them on
some axi_araddr outputs, which then missed setup in flat timing by up to 15.7 ps on the router's extraction,
and the reroute left u_tile4/in_credit to u_fetch.credit_edge[4] at -4.6 ps in sign-off. R22 asks 32 ps
with no padding (33 buffers on 29 outputs). Its flat hold still misses by 2.8 ps at FF on pix_data outputs,
whose two references stand about 35 ps apart, more than on axi_arlen. On sign-off's extraction every output
keeps at least 66 ps of setup at SS (pix_data 144 ps), so about 42 ps would close it; that was not run.

R23 held the clamp and first register of each tile's credit and ready flags beside the tile's pin during
placement (R21: credit_edge[4] stood 453 um from tile 4's pin, beside credit_seen[4]). Its placement came
out different throughout: -35.0 ps at detailed route against -18.1 ps, 6.6 % more cell area (10,323.9 against
9,686.3 um2), and the same sign-off setup as R22 within 0.1 ps. It was not kept.

Whole sign-off R22s
-------------------

``signoff run signoff/latite_ste.toml -j 8 --record`` on R22 at commit c3ce3a9 (the layout of 89f3e7b),
109 minutes, ends in SIGNOFF PASS. Excerpt of its output::

    PASS  electrical   19 of 19 items passed, 1041 s
    PASS  slack        63 of 63 items passed, 1065 s
    PASS  coverage     3 of 3 items passed, 1127 s
    PASS  bench        16 of 16 items passed, 1718 s
    PASS  gatesim      24 of 24 items passed, 2195 s
    PASS  clocks       24 of 24 items passed, 2335 s
    PASS  ir           3 of 3 items passed, 2980 s
    PASS  mutants      2 of 2 items passed, 3839 s
    PASS  drc          3 of 3 items passed, 6506 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS latite_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==================  ==================
figure                 R19s                R22s
=====================  ==================  ==================
setup, func, SS        +1.2 ps             +0.245 ps
setup, shift, SS       -2,981 ps           +340.8 ps
hold, FF               +10.8 ps            +11.5 ps
IR drop VDD            1.625 %             1.727 %
IR drop VSS            1.516 %             1.519 %
IR drop VDD_ST         0.605 %             0.605 %
clock slew             48.2 ps             41.5 ps
port skew              13.2 ps             14.3 ps
power (TT, workload)   384.5 mW            383.3 mW
gatesim                12 of 24            24 of 24
mutants                86.7 % / 80 %       90 % / 80 %
lines / branches       100 % / 99.1 %      100 % / 98.5 %
=====================  ==================  ==================

The setup slack at SS is a quarter of a picosecond. The ECO stage repairs to a 5 ps margin on sign-off's
extraction of the routed database, and rerouting the repaired nets takes most of it back; R21 ended at
-4.6 ps in the same way. The worst VDD point is again the clock buffer of a memory in the west pin channel
(clock_sram_17, 12.1 mV, limit 12.6 mV).

The project's own checks on R22 after R22s: scan shift passes on all 18 chains of the top and both of the
tile; SLVT 12.96 % of cells over both levels; tile utilization 67.96 % at the floorplan; widest channel
11.792 um. Flat timing on the extractions of R22s and R09d fails, on hold only:

=============  ========  =======  =========  =======  ==========
session        setup     hold     insertion  skew     top - tiles
=============  ========  =======  =========  =======  ==========
func, SS       +0.5      +36.3    647.1      38.5     -2.1
func, FF       +144.5    -2.8     445.4      39.9     -2.8
shift, SS      +335.9    +36.3    647.1      38.5     -2.1
shift, FF      +509.1    -2.8     445.4      39.9     -2.8
=============  ========  =======  =========  =======  ==========

tiles_off gives the same figures as func. The hold misses are pix_data outputs (pix_data[167] the worst),
listed as flat_timing_latite_ste. A whole CI run (``.ci/run`` with an empty HOME) on a fresh clone of
c3ce3a9 passed 19 of 19 steps in 2,603 s, beside R22s, and its final netlists of both levels are identical
to R22's.

R24: 42 ps of extra hold on the outputs
---------------------------------------

On sign-off's extraction every output of R22 kept at least 66 ps of setup at SS, so the ECO stage now asks
42 ps of extra hold of the core clock's outputs (commit cae782c). R24 was built by ``make flow-top gds-top``
from that commit's files in a second worktree and copied into the project's build folder, whose stamps
then found every stage up to date. The repair put 254 hold buffers on 159 outputs (R22: 33 on 29).

=====================  ==========  ==========
figure                 R22         R24
=====================  ==========  ==========
flow final, SS setup   +0.54       +0.14
flow final, FF hold    +12.03      +12.03
r22p / r24p setup SS   +0.245      +2.0
r22p / r24p hold FF    +11.5       +11.5
flat setup, SS         +0.5        +2.2
flat hold, FF          -2.8        +9.9
cell area (um2)        9,686.3     9,704.9
=====================  ==========  ==========

Figures in ps. Flat timing of R24 in this table ran on r24p's extraction and R09d's, func mode only.

Whole sign-off R24s
-------------------

``signoff run signoff/latite_ste.toml -j 8 --record`` on R24 at commit 7535802 (the layout of cae782c),
98 minutes, ends in SIGNOFF PASS::

    PASS  bench        16 of 16 items passed, 892 s
    PASS  electrical   19 of 19 items passed, 1237 s
    PASS  slack        63 of 63 items passed, 1253 s
    PASS  clocks       24 of 24 items passed, 2131 s
    PASS  gatesim      24 of 24 items passed, 2341 s
    PASS  ir           3 of 3 items passed, 2648 s
    PASS  mutants      2 of 2 items passed, 3363 s
    PASS  drc          3 of 3 items passed, 5882 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS latite_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==================  ==================
figure                 R22s                R24s
=====================  ==================  ==================
setup, func, SS        +0.245 ps           +2.019 ps
setup, shift, SS       +340.8 ps           +340.4 ps
hold, FF               +11.5 ps            +11.5 ps
IR drop VDD            1.727 %             1.727 %
IR drop VSS            1.519 %             1.519 %
IR drop VDD_ST         0.605 %             0.605 %
clock slew             41.5 ps             41.8 ps
port skew              14.3 ps             14.5 ps
power (TT, workload)   383.3 mW            383.3 mW
mutants                90 % / 80 %         90 % / 80 %
lines / branches       100 % / 98.5 %      100 % / 98.5 %
=====================  ==================  ==================

The project's own checks on R24: scan shift passes on all 18 chains of the top and both of the tile; SLVT
12.96 % of cells over both levels; tile utilization 67.96 % at the floorplan; widest channel 11.792 um;
equivalence of the final netlist with the RTL (the equivalence checker exits 0). Flat timing on the extractions of R24s and
R09d passes in every mode and corner:

=============  ========  =======  =========  =======  ==========
session        setup     hold     insertion  skew     top - tiles
=============  ========  =======  =========  =======  ==========
func, SS       +2.2      +36.3    647.0      38.5     -2.6
func, FF       +144.4    +9.9     445.4      39.9     -3.1
shift, SS      +335.5    +36.3    647.0      38.5     -2.6
shift, FF      +508.9    +9.9     445.4      39.9     -3.1
=============  ========  =======  =========  =======  ==========

tiles_off gives the same figures as func. The CI run on c3ce3a9 (R22's flow) is the last whole CI run; R24
differs from it in one setting of the ECO stage. Insertion delay through both levels is 3 ps under its
650 ps limit at SS, and the top's setup slack at SS is small, so a change of the clock tree or the ECO
stage can cost either.

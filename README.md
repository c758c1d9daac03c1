# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R19](doc/pictures/latite_ste_routed.png)

**Status.** The tile is signed off: its whole sign-off run R09c, on the RTL of commit b80988e, ends in SIGNOFF
PASS. The top is not. Its layout R19 (commit 69b6be8) had its whole sign-off R19s, which ends in SIGNOFF FAIL
with 27 checks passed: slack stays open in shift mode only, where two locked budgets conflict, and gatesim fails
on the synthesized netlist from one random start, where a tile assertion arms on a random reset value inside
the power-on reset (both below). Functional and tiles-off timing, IR drop, electrical rules, clocks, DRC, LVS,
bench, coverage, mutants and levels pass. RTL freeze was declared at commit 0b23190; the one change since
(b80988e, the register bridge's reset pipelines) was called for by the crossing check of R12s.

## Targets and results

Figures come from the commit and run named in each row; runs are described in `runs/`.

| target | specification | result | source |
|---|---|---|---|
| core clock, tile | 680 ps at SS | +21.5 ps setup at SS, +10.0 ps hold at FF, both modes, in sign-off | run R09c, commit b80988e |
| core clock, top | 680 ps at SS | +1.2 ps setup at SS in func and tiles off, -2.981 ns in shift mode (scan_en crossing), hold +10.8 ps at FF, in sign-off; -4.4 ps and +11.4 ps in the flow's final timing on the router's extraction | run R19s, commit 1af4709 (layout 69b6be8) |
| static IR drop, top | 1.8% | VDD 1.625%, VSS 1.516%, VDD_ST 0.605% | run R19s |
| core clock, both levels flat | 680 ps at SS | -14.8 ps setup (axi_rvalid input), hold +10.8 ps at FF; -3,020 ps in shift mode (scan_en crossing) | flat timing of R19 |
| insertion delay | at most 650 ps through both levels | 637.5 ps at SS | flat timing of R19 |
| skew | at most 120 ps through both levels | 56.2 ps at SS | flat timing of R19 |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench, commit 15c45b1 |
| output rate, one raw strip | full rate | 984 beats per 1,000 cycles (raw_strip) | bench, commit ea27367 |
| static IR drop, tile | 0.6% | 0.547% (VSS), 0.509% (VDD_ST) | run R09c |
| SLVT share | at most 35% of cells | 13.58% over both levels, each tile counted eight times | scripts/check_targets.py on R19 |
| tile utilization | 68% | 67.96% at the floorplan, 75.9% after routing | scripts/check_targets.py on R19 |
| channels | at most 12 um | widest 11.8 um | scripts/check_targets.py on R19 |
| scan chains | every chain shifts | 18 chains at the top, 2 in the tile, all pass | scripts/scan_shift.py on R19 and R09 |
| cells | tile about 36,000, top about 30,000 | tile 55,831, top 32,761 (limits 72,000 and 60,000) | runs R03 and R11 |
| four-state check | no unknown past the clamps with VDD_ST off | passes, and fails on a bypassed clamp | tests/xprop, commit 0b23190 |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
and changed once since, at b80988e, for the register bridge's reset crossing, with the tile at 130.2 x 130.1 um
(68% at the floorplan) and the top at 660.1 x 326.2 um; the testbench (twelve runs, all passing in the
simulator and in Verilator); equivalence of each level's synthesized and last layout netlist with its RTL; UPF
for both rails; the four-state power simulations and the clamp netlist check; the tile through its whole
sign-off (SIGNOFF PASS, run R09c); the top through placement, its clock tree, routing, a two-round ECO stage on
sign-off's extraction, GDS and a whole sign-off (run R19s), in which 27 checks pass, among them functional and
tiles-off timing, IR drop, electrical rules, clocks, DRC, LVS, bench, coverage, mutants, crossings and levels;
the project's own checks of scan shift, SLVT share, tile utilization, channel widths, insertion and skew.

Open, each listed with its figure in `signoff/pending`: gatesim of the top, which fails every test on the
synthesized netlist from the third random start, because the tile's checks arm on a random reset value in the
first cycle of the power-on reset (a trial of the cure on a scratch copy passes; it changes the tile's RTL,
and both levels then need their whole sign-off again); the top's shift-mode slack, -2.981 ns on scan_en, whose locked 2 ns budget cannot meet the
locked 680 ps bound on its crossing; flat timing of both levels (14.8 ps of setup on input ports, whose budget
counts in flat timing from a tile register about 13 ps after the top's own mean); the flow's own final timing
on the router's extraction (-4.4 ps, where sign-off's gives +1.2 ps); the raw-strip rate (984 of 1000). Eight
mutants survived the top's run (listed in `runs/top_fifth_pass.rst`) and have no test of their own yet. The
tile's cell count exceeds the plan's estimate (55,831 against 36,000). The figures in this file come from the
commits and runs named in the table; the README was brought up to date at commit 1af4709 and the records after
it.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off lock, design and bench at both levels, mutants, synthesis and the flow at both levels to the final stage (the top's ECO stage runs the sign-off command's parasitics check on its routed database), the early sign-off checks, equivalence, the floorplan, bump, clamp and four-state checks |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command on the tile and then the top, and then the project's own checks (`make own-checks`: scan shift, targets, flat timing, drop maps) |
| `make bench` | the testbench on the RTL in the simulator |
| `make flow-tile`, `make flow-top` | the layout stages of one level |

`build/` holds every output and may be a link to a scratch folder. Nothing in it is committed.

## Tools

The sign-off command `signoff` installed on the build machine is the project's sign-off; only its SIGNOFF PASS
counts as signed off. The implementation tools, their versions and which one runs each step are listed in
`tools/README.rst`. OpenROAD draws the layout pictures and KLayout merges the GDS. Python 3 with NumPy runs the
reference model and the own checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its README |
| `model/` | reference model (encoder, golden decoder and filter) and case generator |
| `tests/cases/` | generated test inputs and the checks' bad cases |
| `tests/xprop/` | four-state power simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing, ECO and final stages by level |
| `upf/` | power intent of both levels |
| `signoff/` | sign-off configurations, locked limits, bump points and the list of open items |
| `scripts/` | the project's own checks, the GDS merge and the picture script |
| `doc/` | specification, interface, integration notes, power intent, the review table and pictures |
| `runs/` | run table, run records and the sign-off figures that the command records |
| `tools/` | everything that names the implementation tools |

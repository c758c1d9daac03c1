# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R18c](doc/pictures/latite_ste_routed.png)

**Status.** The tile is signed off: its whole sign-off run R09c, on the RTL of commit b80988e, ends in SIGNOFF
PASS. The top is not. Its layout R18c (commit 9476b7c) reaches GDS with +0.5 ps setup at SS and +8.7 ps hold at
FF in the flow's own timing. Partial sign-offs of R18 to R18c pass crossings, rtl, structure, exceptions,
constrained and levels, and leave slack, electrical and IR drop open. No whole sign-off has run on the top since
R12s. RTL freeze was declared at commit 0b23190; the one change since (b80988e, the register bridge's reset
pipelines) was called for by the crossing check of R12s.

## Targets and results

Figures come from the commit and run named in each row; runs are described in `runs/`.

| target | specification | result | source |
|---|---|---|---|
| core clock, tile | 680 ps at SS | +21.5 ps setup at SS, +10.0 ps hold at FF, both modes, in sign-off | run R09c, commit b80988e |
| core clock, top | 680 ps at SS | -8.7 ps setup at SS (func), -0.7 ps (tiles off), -3.025 ns in shift mode (scan_en crossing), hold +9.0 ps, in the partial sign-off of R18c; +0.5 ps and +8.7 ps in the flow's final timing | run R18c, commit 9476b7c |
| static IR drop, top | 1.8% | VDD 1.891%, VSS 2.010% (R12s: 2.144% and 7.03%) | partial sign-off of R18 |
| core clock, both levels flat | 680 ps at SS | -9.3 ps setup (pix_ready), -16.4 ps hold at FF (axi_araddr outputs); -3,055 ps in shift mode (scan_en crossing) | flat timing of R18c |
| insertion delay | at most 650 ps through both levels | 641.7 ps at SS | flat timing of R18c |
| skew | at most 120 ps through both levels | 59.7 ps at SS | flat timing of R18c |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench, commit 15c45b1 |
| output rate, one raw strip | full rate | 984 beats per 1,000 cycles (raw_strip) | bench, commit ea27367 |
| static IR drop, tile | 0.6% | 0.547% (VSS), 0.509% (VDD_ST) | run R09c |
| SLVT share | at most 35% of cells | 14.0% over both levels, each tile counted eight times | scripts/check_targets.py on R18 |
| tile utilization | 68% | 67.96% at the floorplan, 75.9% after routing | scripts/check_targets.py on R18 |
| channels | at most 12 um | widest 11.8 um | scripts/check_targets.py on R18 |
| scan chains | every chain shifts | 18 chains at the top, 2 in the tile, all pass | scripts/scan_shift.py on R18c and R09 |
| cells | tile about 36,000, top about 30,000 | tile 55,831, top 32,761 (limits 72,000 and 60,000) | runs R03 and R11 |
| four-state check | no unknown past the clamps with VDD_ST off | passes, and fails on a bypassed clamp | tests/xprop, commit 0b23190 |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
and changed once since, at b80988e, for the register bridge's reset crossing, with the tile at 130.2 x 130.1 um
(68% at the floorplan) and the top at 660.1 x 326.2 um; the testbench (twelve runs, all passing in the
simulator and in Verilator); equivalence of each level's synthesized and last layout netlist with its RTL; UPF
for both rails; the four-state power simulations and the clamp netlist check; the tile through its whole
sign-off (SIGNOFF PASS, run R09c); the top through placement, its clock tree, routing, an ECO stage and GDS
(run R18c); in partial sign-offs of the top, crossings, rtl, structure, exceptions, constrained and levels; the
project's own checks of scan shift, SLVT share, tile utilization, channel widths, insertion and skew.

Open, each listed with its figure in `signoff/pending`: the top's slack (8.7 ps at one functional path, 0.7 ps
in tiles-off mode, and scan_en's shift-mode crossing, which its locked 2 ns budget cannot meet against the
locked 680 ps bound), 11 slews over the limit (397 ps against 320), and IR drop (VDD 1.891%, VSS 2.010%, at clock
buffers in the narrow channels between facing memories); flat timing of both levels (9.3 ps of setup at
pix_ready and 16.4 ps of hold at the axi_araddr outputs, where the top's port registers sit about 11 ps off the
tiles' mean in flat timing); the raw-strip rate (984 of 1000). No whole sign-off has run on the top since R12s,
so drc, lvs, bench, mutants and the other checks have not been judged on R18c. The tile's cell count exceeds
the plan's estimate (55,831 against 36,000). The figures in this file come from the commits and runs named in
the table; the README was brought up to date at commit 9476b7c.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off lock, design and bench at both levels, mutants, synthesis and the flow at both levels to the final stage, the early sign-off checks, equivalence, the floorplan, bump, clamp and four-state checks |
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

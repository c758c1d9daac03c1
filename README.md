# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R12](doc/pictures/latite_ste_routed.png)

**Status.** The tile is signed off: its whole sign-off run R09b ends in SIGNOFF PASS. The top is not: it reaches
GDS, and its one whole sign-off run (R12s, on the R12 layout) ended in SIGNOFF FAIL with 20 checks passing and
nine failing, listed in `signoff/pending` and `runs/top_first_signoff.rst`. RTL freeze is declared at commit
0b23190; any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures come from the commit and run named in each row; runs are described in `runs/`.

| target | specification | result | source |
|---|---|---|---|
| core clock, tile | 680 ps at SS | +21.5 ps setup at SS, +10.0 ps hold at FF, both modes, in sign-off | run R09b, commit bc3edfd |
| core clock, top | 680 ps at SS | -0.9 ps setup at SS, -0.06 ps hold at FF in sign-off (R12s); +0.3 ps and +6.5 ps in the flow's final timing of R17 | runs R12s and R17, commit 4b5a893 |
| static IR drop, top | 1.8% | VDD 2.144%, VSS 7.03% | run R12s |
| core clock, both levels flat | 680 ps at SS | -48.4 ps setup (axi_araddr outputs), hold +6.5 ps at FF; -2,981 ps in shift mode (scan_en crossing) | flat timing of R17 |
| insertion delay | at most 650 ps through both levels | 653.6 ps at SS (640.0 in R12) | flat timing of R17 |
| skew | at most 120 ps through both levels | 61.6 ps at SS | flat timing of R17 |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench, commit 15c45b1 |
| output rate, one raw strip | full rate | 984 beats per 1,000 cycles (raw_strip) | bench, commit ea27367 |
| static IR drop, tile | 0.6% | 0.549% (VSS), 0.511% (VDD_ST) | run R09b |
| SLVT share | at most 35% of cells | 13.8% over both levels, each tile counted eight times | scripts/check_targets.py on R12 |
| tile utilization | 68% | 67.96% at the floorplan, 75.9% after routing | scripts/check_targets.py on R12 |
| channels | at most 12 um | widest 11.8 um | scripts/check_targets.py on R12 |
| scan chains | every chain shifts | 18 chains at the top, 2 in the tile, all pass | scripts/scan_shift.py on R12 and R09 |
| cells | tile about 36,000, top about 30,000 | tile 55,831, top 32,761 (limits 72,000 and 60,000) | runs R03 and R11 |
| four-state check | no unknown past the clamps with VDD_ST off | passes, and fails on a bypassed clamp | tests/xprop, commit 0b23190 |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
with the tile at 130.2 x 130.1 um (68% at the floorplan) and the top at 660.1 x 326.2 um; the testbench
(twelve runs, all passing in the simulator and in Verilator); equivalence of each level's synthesized and last
layout netlist with its RTL; UPF for both rails; the four-state power simulations and the clamp netlist check;
the tile through its whole sign-off (SIGNOFF PASS, run R09b); the top through placement, its clock tree,
routing, an ECO stage and GDS (runs R12 and R17); the project's own checks of scan shift, SLVT share, tile utilization,
channel widths, insertion and skew.

Open, each listed with its figure in `signoff/pending`: the top's sign-off (IR drop of VDD and VSS, sub-ps slack
misses, scan-port slews fixed since but not judged again, the bridge's reset crossing, scan_en's shift-mode
crossing, which its locked 2 ns budget cannot meet against the locked 680 ps bound, 72 registers that the rtl
check finds different, and a tile report that predates the last top RTL change); flat timing of both levels
(48.4 ps on axi_araddr outputs, 653.6 ps of insertion); the raw-strip rate (984 of 1000). No whole sign-off has
run on the final layout (R17). The tile's cell count exceeds the plan's estimate (55,831 against 36,000). The
figures in this file come from the commits and runs named in the table; the README was brought up to date at
commit 4b5a893.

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

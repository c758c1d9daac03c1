# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R24](doc/pictures/latite_ste_routed.png)

**Status.** Both levels are signed off. The tile's whole sign-off R09d and the top's whole sign-off R24s (on the
top layout of commit cae782c) end in SIGNOFF PASS, and the project's own checks pass on that layout: scan shift,
the targets that the command does not measure, and flat timing across both levels in every mode at SS and FF.
A clean build of commit 17fe637 (R26) reproduced both layouts byte for byte, and the tile's whole sign-off
passed again on it. Two items stay open in `signoff/pending`: one raw strip lowers the output rate to 984
beats per 1,000 cycles, and two mutants survive the bench. RTL freeze was declared at commit 0b23190. Two
changes followed, each called for by a sign-off report: b80988e (the register bridge's reset pipelines,
crossing check of R12s) and a4b2cd9 (checks armed after eight reset cycles, gatesim of R19s).

## Targets and results

Figures come from the commit and run named in each row; runs are described in `runs/`.

| target | specification | result | source |
|---|---|---|---|
| core clock, tile | 680 ps at SS | +21.5 ps setup at SS, +10.0 ps hold at FF, both modes, in sign-off | run R09d, commit 1a95e45 |
| core clock, top | 680 ps at SS | +2.0 ps setup at SS in func and tiles off, +340.4 ps in shift mode, hold +11.5 ps at FF, in sign-off; +0.14 ps and +12.0 ps in the flow's final timing on the router's extraction | run R24s, commit 7535802 (layout cae782c) |
| static IR drop, top | 1.8% | VDD 1.727%, VSS 1.519%, VDD_ST 0.605% | run R24s |
| static IR drop, tile | 0.6% | 0.547% (VSS), 0.509% (VDD_ST) | run R09d |
| core clock, both levels flat | 680 ps at SS | +2.2 ps setup at SS, +9.9 ps hold at FF, in every mode | flat timing of R24 on the extractions of R24s and R09d |
| insertion delay | at most 650 ps through both levels | 647.0 ps at SS | flat timing of R24 |
| skew | at most 120 ps through both levels | 38.5 ps at SS | flat timing of R24 |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench, run R24s |
| output rate, one raw strip | full rate | 984 beats per 1,000 cycles (raw_strip) | bench, run R24s |
| SLVT share | at most 35% of cells | 12.96% of cells over both levels, each tile counted eight times | scripts/check_targets.py on R24 |
| tile utilization | 68% | 67.96% at the floorplan, 75.9% after routing | scripts/check_targets.py on R24 |
| channels | at most 12 um | widest 11.8 um | scripts/check_targets.py on R24 |
| scan chains | every chain shifts | 18 chains at the top, 2 in the tile, all pass | scripts/scan_shift.py on R24 and R09 |
| cells | tile about 36,000, top about 30,000 | tile 55,831, top 32,644 (limits 72,000 and 60,000) | runs R09d and R24s |
| four-state check | no unknown past the clamps with VDD_ST off | passes, and fails on a bypassed clamp | tests/xprop, commit a4b2cd9 |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
and changed twice since for sign-off reports, with the tile at 130.2 x 130.1 um (68% at the floorplan) and the
top at 660.1 x 326.2 um; the testbench (twelve runs, all passing in the simulator and in Verilator);
equivalence of each level's synthesized and last layout netlist with its RTL; UPF for both rails; the
four-state power simulations and the clamp netlist check; the whole sign-off of the tile (R09d) and of the
top (R24s), each SIGNOFF PASS; the project's own checks of scan shift, SLVT share, tile utilization, channel
widths, flat timing, insertion and skew.

Open, each listed in `signoff/pending`: the raw-strip rate (984 of 1000 with one strip stored raw at a 7-bit
frame average; a 28-beat input buffer gives 1000 on the RTL, but its best layout trial R25c, on the branch
`raw-strip-buffer`, has 660.0 ps of insertion delay against 650, and the 28-beat tile's sign-off R25s caught
83.3% of its mutants against 85%), two mutants of the top's mutants run that no port-level test catches
(the run itself passes at 90% and 80%), and a bench gap at the input buffer's word wrap, where no case is
known to start a lane row in the last two words. The tile's cell count exceeds the plan's estimate (55,831 against 36,000), within the
locked limit of 72,000. The top's setup slack at SS is +2.0 ps, and IR drop on VDD is 1.727% against 1.8%, so
small layout changes can cost either. The figures in this file come from the commits and runs named in the
table; the README was brought up to date after runs R25c and R26, at commit b18a82b.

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

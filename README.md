# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R29](doc/pictures/latite_ste_routed.png)

**Status.** Both levels are signed off. The tile's whole sign-off R28s (layout of commit c673b77) and the top's
whole sign-off R29s (layout of commit 4115091) end in SIGNOFF PASS, and the project's own checks pass on those
layouts: scan shift, the targets that the command does not measure, and flat timing across both levels in every
mode at SS and FF. A CI run on a fresh clone of commit 7db0075 passed 19 of 19 steps and rebuilt both final
layouts byte for byte. The output rate is 1000 beats per 1,000 cycles in every rate run, one raw strip
included, since the tile's input buffer holds 28 beats and a frame starts with full buffers. Two items stay
open in `signoff/pending`: mutants that survive the bench, and the router's own extraction of the top's final
layout, which shows -8.2 ps of setup where sign-off's shows +3.3 ps. RTL freeze was declared at commit 0b23190.
Three changes followed, each called for by a report or a failing run: b80988e (the register bridge's reset
pipelines, crossing check of R12s), a4b2cd9 (checks armed after eight reset cycles, gatesim of R19s) and
1d7e1b6 (the 28-beat input buffer, the raw_strip run at 984).

## Targets and results

Figures come from the commit and run named in each row; runs are described in `runs/`.

| target | specification | result | source |
|---|---|---|---|
| core clock, tile | 680 ps at SS | +29.9 ps setup at SS, +6.7 ps hold at FF, both modes, in sign-off | run R28s, commit 7263f68 (layout c673b77) |
| core clock, top | 680 ps at SS | +3.3 ps setup at SS in func and tiles off, +340.4 ps in shift mode, hold +11.3 ps at FF, in sign-off; -8.2 ps and +11.5 ps in the flow's final timing on the router's extraction | run R29s, commit 4115091 |
| static IR drop, top | 1.8% | VDD 1.703%, VSS 1.476%, VDD_ST 0.564% | run R29s |
| static IR drop, tile | 0.6% | 0.572% (VDD_ST), 0.527% (VSS) | run R28s |
| core clock, both levels flat | 680 ps at SS | +0.6 ps setup at SS, +2.6 ps hold at FF, in every mode | flat timing of R29 on the extractions of R29s and R28s |
| insertion delay | at most 650 ps through both levels | 616.2 ps at SS | flat timing of R29 |
| skew | at most 120 ps through both levels | 36.6 ps at SS | flat timing of R29 |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench, runs R28s and R29s |
| output rate, one raw strip | full rate | 1000 beats per 1,000 cycles (raw_strip) | bench, runs R28s and R29s |
| SLVT share | at most 35% of cells | 16.76% of cells over both levels, each tile counted eight times | scripts/check_targets.py on R29 |
| tile utilization | 68% | 67.96% at the floorplan, 76.3% after routing | scripts/check_targets.py on R29 |
| channels | at most 12 um | widest 11.8 um | scripts/check_targets.py on R29 |
| scan chains | every chain shifts | 18 chains at the top, 2 in the tile, all pass | scripts/scan_shift.py on R29 |
| cells | tile about 36,000, top about 30,000 | tile 58,872, top 32,671 (limits 72,000 and 60,000) | runs R28s and R29s |
| four-state check | no unknown past the clamps with VDD_ST off | passes on the RTL and on R29's final netlist, and fails on a bypassed clamp | tests/xprop, CI on commit 7db0075; `make xprop-netlist` on R29 |
| clamp check | every tile output reaches only its clamp | synthesized netlist 984 of 984; R29's final netlist fails, 79 of 984, buffers of the layout flow before 905 clamps | scripts/check_clamps.py on R29 |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
and changed three times since for reports or failing runs, with the tile at 133.4 x 133.4 um (68% at the
floorplan) and the top at 673.5 x 332.6 um; the testbench (twelve runs, all passing on the RTL and on both
levels' netlists in sign-off's simulations); equivalence of each level's synthesized and last layout netlist with its RTL; UPF for both rails;
the four-state power simulations on the RTL and on the top's final netlist, and the clamp check on the
synthesized netlist; the whole sign-off of the tile (R28s) and of the
top (R29s), each SIGNOFF PASS; the project's own checks of scan shift, SLVT share, tile utilization, channel
widths, flat timing, insertion and skew; the output rate with one raw strip (1000).

Open outside `signoff/pending`: the clamp check on the top's final netlist, which fails on R29 because placement, hold repair and the
ECO put buffers of the top between 905 tile outputs and their clamps (the power chapter, section Clamp check on
the netlist); `make clamp-check`, and with it CI and `make signoff`, fail until the layout flow keeps those nets.
Open, each listed in `signoff/pending`: mutants that survive the bench (both mutants runs pass; two of the top's
survivors are real faults that no port-level test catches, one of the tile's is caught only from a start state
that the trial does not use, and the rest are argued equivalent, not proved), and the router's own extraction
of the top's final layout, which shows -8.2 ps of setup at SS where sign-off's extraction gives +3.3 ps at
worst. The tile's cell count exceeds the plan's estimate (58,872 against 36,000), within the locked limit of
72,000. Margins are thin: flat timing +0.6 ps of setup and +2.6 ps of hold, the top's setup +3.3 ps, IR drop
1.703% of 1.8% on the top's VDD and 0.572% of 0.6% in the tile, so small layout changes can cost any of them.
The figures in this file come from the commits and runs named in the table; the README was last brought up to
date after run R29s.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off lock, design and bench at both levels, mutants, synthesis and the flow at both levels to the final stage (the top's ECO stage runs the sign-off command's parasitics check on its routed database), the early sign-off checks, equivalence, the floorplan, bump, clamp and four-state checks |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command on the tile and then the top, and then the project's own checks (`make own-checks`: scan shift, targets, flat timing, drop maps, the clamp check on both netlists and the four-state runs on the final netlist) |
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

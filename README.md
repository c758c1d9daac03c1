# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R34](doc/pictures/latite_ste_routed.png)

**Release 1.0 is commit f54016b.** Its clean build, run R34, ran `make signoff` and `make handoff` from an
empty build folder at that commit with no step by hand. The tile's whole sign-off and the top's whole sign-off
both end in SIGNOFF PASS, goals included. Of the project's own checks, scan shift, the targets check, flat timing, the drop maps, the four-state runs on the final netlist and the clamp check on the synthesized netlist pass; the clamp check on the top's final netlist fails, so `make signoff` ends with an error. `make handoff` then built every view in 26 s. The build took 2 h 11 min on 15 cores. The design is therefore **not signed off**: the top's
final netlist puts VDD buffers between 905 tile outputs and their clamps, and sign-off's power averages the
whole workload run, so the drop at the peak load (every tile streaming) is not judged. Both stand in
`signoff/pending` with their figures and causes. CI passed 21 of 21 steps on fresh clones of commit 30b8e44
and of commit 4fb6195 (1,798 s, empty HOME), which differ from the release only in records and documents.

## Targets and results

Every figure comes from run R34 at commit f54016b unless the row names another source.

| target | specification | result | source |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, goals included | R34 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, goals and levels included | R34 |
| core clock, tile | 680 ps at SS | +29.9 ps setup at SS, +6.7 ps hold at FF, in sign-off | R34 |
| core clock, top | 680 ps at SS | +3.5 ps setup at SS in func and tiles off, +308.3 ps in shift, hold +11.3 ps at FF, in sign-off; -8.9 ps and +11.5 ps in the flow's final timing on the router's extraction | R34 |
| core clock, both levels flat | 680 ps at SS | +2.8 ps setup at SS (tiles off; +3.1 in func), +9.0 ps hold at FF, in every mode | R34, flat timing |
| insertion delay | at most 650 ps through both levels | 616.2 ps at SS | R34, flat timing |
| skew | at most 120 ps through both levels | 36.6 ps at SS | R34, flat timing |
| static IR drop, tile | 0.6% at the workload's power | 0.572% (VDD_ST), 0.527% (VSS), at 36.14 mW averaged over the whole workload run | R34 |
| static IR drop, top | 1.8% | VDD 1.703%, VSS 1.476%, VDD_ST 0.564%, at 386.4 mW | R34 |
| static IR drop at the peak load | as above, at every tile streaming | not judged: the tile draws 42.07 mW over the stream against 36.14 over the run, about 0.67% on its grid | trial on R28s, `signoff/pending` ir_peak_load |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench in R34 |
| output rate, one raw strip | full rate | 1000 beats per 1,000 cycles (raw_strip) | bench in R34 |
| SLVT share | at most 35% of cells | 16.76% of cells over both levels, each tile counted eight times | R34, targets check |
| tile utilization | 68% | 67.96% at the floorplan, 76.27% after routing | R34, targets check |
| channels | at most 12 um | widest 11.792 um | R34, targets check |
| outline | tile at most 17,900 um2, top at most 225,000 um2 | tile 17,795 um2, top 224,029 um2 | R34, goals |
| scan chains | every chain shifts | 18 chains at the top (16 of 10,236 tile flops, 13,825 and 81 top flops) and 2 in the tile, all shift | R34, scan shift check |
| cells | about 318,000 placed | 651,668 placed (eight tiles of 73,973 and a top of 59,884, fill and decaps excluded); 500,510 logic cells in sign-off's count | R34 |
| four-state check | no unknown past the clamps with VDD_ST off | passes on the RTL and on the top's final netlist (off and power, three seeds each) and fails on a bypassed clamp | R34 and CI |
| clamp check | every net leaving VDD_ST goes straight to its clamp | synthesized netlist 984 of 984; final netlist 79 of 984, 1,751 faults (fails) | R34 |
| mutants | sign-off's bar: 26 of 30 drawn and 14 of 20 in control logic caught | tile 26 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | R34 |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
and changed since only for a report or a failing run (b80988e, a4b2cd9, 1d7e1b6 and ccaecdf, the last of which
gives the same netlist); the testbench (twelve runs); equivalence of each level's netlists with its RTL; UPF
for both rails; a clean build in which every stage, the GDS streams and the views included, follows the
content of its inputs; the whole sign-off of both levels in R34; flat timing, insertion, skew, scan shift and
the targets check on R34's layouts; the four-state runs on the RTL and on the top's final netlist; the
hand-off views (`make handoff`, `build/handoff/MANIFEST.tsv`).

Open, each in `signoff/pending` with its figure and cause:

- `clamps_final_netlist`: repair puts VDD buffers between 905 tile outputs and their clamps in the top's final
  netlist (79 of 984 reach their clamp directly). Three trials that kept each clamp beside its tile pin stopped
  at global routing, because the hold buffers then stand on the clamp enable's path.
- `ir_peak_load`: the power check averages the whole workload run. Over the stream alone the tile draws 16%
  more. A tile grid with M5 straps every 2.7 um dropped 0.325% there, but the top did not close on it (R34a).
- `flow_latite_ste_setup`: the router's extraction gives the top -8.9 ps on the merge's output select, where
  sign-off's gives +3.5 ps. One register drives the select of all 521 bits. A copy per strip passed
  the bench and awaits the top's placement.
- `mutant_survivors`: both mutants runs pass, but two of the top's survivors are real faults that no port-level
  test catches, and others are argued equivalent, not proved.

Margins: flat timing keeps +2.8 ps of setup and +9.0 ps of hold (R29: +0.6 and +2.6), and the top's own setup
+3.5 ps. Flat setup is held by the merge's output select (above) and the AXI read inputs (+4.1 to +4.9 ps), so
the aim of +5 ps was reached for hold only. The tile's VDD_ST drop keeps 4.7% of its limit and the top's VDD
drop 5.4%, against an aim of 5%; the tile is limited by rails between M5 straps 5.4 um apart, the top by the memories' clock
buffers in the west block.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off lock, design and bench at both levels, mutants, synthesis and the flow at both levels to the final stage, the early sign-off checks, equivalence, the floorplan, bump, clamp and four-state checks |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command on the tile and then the top, and then the project's own checks (scan shift, targets, flat timing, drop maps, the clamp check on both netlists, the four-state runs on the final netlist) |
| `make handoff` | writes the hand-off views of both levels into `build/handoff/` from the signed-off layouts: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, SDC of each mode, UPF, drop maps and a manifest (integration notes, section Hand-off views) |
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
| `scripts/` | the project's own checks, the GDS merge, the hand-off assembly and the picture script |
| `doc/` | specification, interface, integration notes, power intent, the review table and pictures |
| `runs/` | run table, run records and the sign-off figures that the command records |
| `tools/` | everything that names the implementation tools |

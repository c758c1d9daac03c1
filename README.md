# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R36b](doc/pictures/latite_ste_routed.png)

**Release 1.0 is commit f54016b**, built clean in run R34, in which both levels passed sign-off but the
clamp check failed on the top's final netlist. Since then every clamp stands beside its tile pin with nothing
between them, and the clamp check passes on both netlists. The clean build R36 of commit cf03f64 then passed
the tile's whole sign-off and missed the top's on one item, the drop of VDD (1.864% against 1.8%), where the
clock buffers of two memories stood side by side on one rail. The top's ECO stage now moves such buffers
apart. Run R36b redid the top's ECO and final stages in R36's build folder at commit 43aeaa8 and ran the
top's whole sign-off and the own checks:

- `ste_tile`: SIGNOFF PASS, 27 checks, goals included (R36, a clean build).
- `latite_ste`: SIGNOFF PASS, 29 checks, goals and levels included (R36b).
- Own checks: scan shift, the targets check, the drop maps, the clamp check on both netlists and the
  four-state runs on the final netlist pass. Flat timing fails by 1.8 ps of setup and 0.1 ps of hold on the
  read port.

The design is therefore **not signed off**: `make signoff` would end with an error on flat timing, R36b is
not a clean build, and sign-off's power averages the whole workload run, so the drop at the peak load (every
tile streaming) is not judged. Each stands in `signoff/pending` with its figure and cause. CI passed 21 of 21
steps in 1,927 s on a fresh clone of commit 09c1694 with an empty HOME, the flow at both levels included.

## Targets and results

Every figure comes from run R36b at commit 43aeaa8, the tile's from the clean build R36 at cf03f64 (the tile
is the same in both and in R34), unless the row names another source.

| target | specification | result | source |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, goals included | R36 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, goals and levels included | R36b |
| core clock, tile | 680 ps at SS | +29.9 ps setup at SS, +6.7 ps hold at FF, in sign-off | R36 |
| core clock, top | 680 ps at SS | +9.2 ps setup at SS in func and tiles off, +367.6 ps in shift, hold +8.4 ps at FF, in sign-off; +5.8 ps and +7.5 ps in the flow's final timing on the router's extraction | R36b |
| core clock, both levels flat | 680 ps at SS | -1.8 ps setup at SS (func and tiles off, `axi_arready` to `u_fetch.axi_arvalid`), -0.1 ps hold at FF (`axi_araddr[14]`); fails | R36b, flat timing |
| insertion delay | at most 650 ps through both levels | 624.2 ps at SS | R36b, flat timing |
| skew | at most 120 ps through both levels | 49.1 ps at SS | R36b, flat timing |
| static IR drop, tile | 0.6% at the workload's power | 0.572% (VDD_ST), 0.527% (VSS), at 36.14 mW averaged over the whole workload run | R36 |
| static IR drop, top | 1.8% | VDD 1.488%, VSS 1.524%, VDD_ST 0.564%, at 387.2 mW | R36b |
| static IR drop at the peak load | as above, at every tile streaming | not judged by sign-off: over the stream the tile dropped 0.696% (42.07 mW) and the top's VDD 1.868% (trial R35a, before the memory buffers moved) | trials, `signoff/pending` ir_peak_load |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench in R36b |
| output rate, one raw strip | full rate | 1000 beats per 1,000 cycles (raw_strip) | bench in R36b |
| SLVT share | at most 35% of cells | 17.08% of cells over both levels, each tile counted eight times | R36b, targets check |
| tile utilization | 68% | 67.96% at the floorplan, 76.27% after routing | R36b, targets check |
| channels | at most 12 um | widest 11.792 um | R36b, targets check |
| outline | tile at most 17,900 um2, top at most 225,000 um2 | tile 17,795 um2, top 224,029 um2 | R36 and R36b, goals |
| scan chains | every chain shifts | 18 chains at the top (16 of 10,236 tile flops, 13,825 and 81 top flops) and 2 in the tile, all shift | R36b, scan shift check |
| cells | about 318,000 placed | 654,939 placed (eight tiles of 73,973 and a top of 63,155, fill and decaps excluded) | R36b, targets check |
| four-state check | no unknown past the clamps with VDD_ST off | passes on the RTL and on the top's final netlist (off and power, three seeds each) and fails on a bypassed clamp | R36b and CI |
| clamp check | every net leaving VDD_ST goes straight to its clamp | synthesized and final netlist 984 of 984, no fault | R36 and R36b |
| mutants | sign-off's bar: 26 of 30 drawn and 14 of 20 in control logic caught | tile 27 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | R36, R36b |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
and changed since only for a report or a failing run (b80988e, a4b2cd9, 1d7e1b6 and ccaecdf, the last of which
gives the same netlist); the testbench (twelve runs); equivalence of each level's netlists with its RTL; UPF
for both rails; a clean build in which every stage, the GDS streams and the views included, follows the
content of its inputs; the whole sign-off of the tile (R36) and of the top (R36b); the clamps at the tile pins
(clamp check on both netlists); scan shift and the targets check on R36b's layouts; the four-state runs on the
RTL and on the top's final netlist; the hand-off views (`make handoff`, `build/handoff/MANIFEST.tsv`, not
yet written from R36b's top). The router's own extraction of the top now meets setup (+5.8 ps), so the item
`flow_latite_ste_setup` left the list.

Open, each in `signoff/pending` with its figure and cause:

- `flat_timing`: flat timing misses by 1.8 ps of setup and 0.1 ps of hold on the read port. It times the
  ports against the tiles' registers, which the top's precede by 12.6 ps at SS and 20.5 ps at FF.
- `ir_peak_load`: the power check averages the whole workload run. Over the stream alone the tile draws 16%
  more and drops 0.696%, and the top's VDD dropped 1.868% on trial R35a. A tile grid with M5 straps every
  2.7 um dropped 0.325%, but the top did not close on it (R34a, R35b to R35d).
- `mutant_survivors`: both mutants runs pass, but two of the top's survivors are real faults that no port-level
  test catches, and others are argued equivalent, not proved.

A clean build of 43aeaa8 (`make signoff` from an empty build folder) has not been run; it is the next run,
after the flat timing repair.

Margins: the top's sign-off keeps +9.2 ps of setup and +8.4 ps of hold, the tile's +29.9 ps and +6.7 ps. The
tile's VDD_ST drop keeps 4.7% of its limit and the top's VDD 17.3%, VSS 15.3%, against an aim of 5%. The tile
is limited by rails between M5 straps 5.4 um apart. Flat timing keeps no margin (above).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off lock, design and bench at both levels, mutants, synthesis and the flow at both levels to the final stage, the early sign-off checks, equivalence, the floorplan, bump, clamp and four-state checks |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command on the tile and then the top, and then the project's own checks (scan shift, targets, flat timing, drop maps, the clamp check on both netlists, the four-state runs on the final netlist) |
| `make handoff` | writes the hand-off views of both levels into `build/handoff/` from the signed-off layouts: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, SDC of each mode, UPF, drop maps and a manifest (integration notes, section Hand-off views) |
| `make bench` | the testbench on the RTL in the simulator |
| `make flow-tile`, `make flow-top` | the layout stages of one level |

In `make ci`, `scripts/check_flow.py` holds the flow of each level to `signoff/pending`. Negative slack, a stop
before detailed routing, a router DRC marker in the wiring that the final stage takes, and a wiring fault that
the final stage counts each fail CI unless the list names them. At the top the markers are read from the
report of the last ECO round that routed, and at the tile from the report of detailed routing.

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

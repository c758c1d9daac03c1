# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R40](doc/pictures/latite_ste_routed.png)

**Release 1.0 is commit f54016b** (run R34). Run R40 is a clean build of commit ccc07cc: a fresh clone with
an empty build folder made both levels from the RTL to GDS and the tile's views, and then ran the whole
sign-off of the tile, the whole sign-off of the top, every own check and the hand-off views. Since R38 the
sign-off's power and drop checks of both levels take the workload's stream as their window (the peak load,
every tile streaming), the tile's M5 straps stand 4.32 um apart in place of 5.4 um (commit cd9bb5a), and the
top's route stage balances its register tree against the tiles again after global routing (commit ccc07cc).

- `ste_tile`: SIGNOFF PASS, 27 checks, goals included.
- `latite_ste`: SIGNOFF PASS, 29 checks, goals and levels included.
- Own checks: scan shift, the targets check, flat timing, the drop maps, the clamp check (both netlists and
  the power intent), the four-state runs on the final netlist and the loss order all pass.

With that, both levels pass sign-off in every mode with both rails inside the drop limit at the peak load,
and the four-state and clamp checks pass, in one clean build. The build ran in steps rather than as one
`make signoff`: the flow targets, then `make signoff-tile`, then the sign-off command on the top by hand (the
command that `make signoff-top` runs, which would also have run the tile's sign-off again), then the own
checks. One weakness stays listed in `signoff/pending` (mutant survivors), so no release was made from R40.
The top's hold keeps only +0.9 ps. CI passed 21 of 21 steps in 1,959 s on a fresh clone of commit ccc07cc
with an empty HOME, the flow at both levels included, and in 1,879 s on commit d8d516c; later commits change
documents only.

## Targets and results

Every figure comes from run R40 (clean build of commit ccc07cc) unless the row names another source. Power
and drop are over the workload's stream, 744 to 3,617 ns.

| target | specification | result | source |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, goals included | R40 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, goals and levels included | R40 |
| core clock, tile | 680 ps at SS | +25.5 ps setup at SS, +8.9 ps hold at FF, in sign-off | R40 |
| core clock, top | 680 ps at SS | +10.5 ps setup at SS in func, +15.5 ps in tiles off, +277.4 ps in shift, hold +0.9 ps at FF, in sign-off; +7.0 ps and +1.6 ps in the flow's final timing on the router's extraction | R40 |
| core clock, both levels flat | 680 ps at SS | +7.6 ps setup at SS, +0.9 ps hold at FF, every mode | R40, flat timing |
| insertion delay | at most 650 ps through both levels | 619.1 ps at SS | R40, flat timing |
| skew | at most 120 ps through both levels | 83.6 ps at SS | R40, flat timing |
| static IR drop, tile | 0.6% at the peak load | 0.469% (VDD_ST), 0.505% (VSS), at 43.69 mW | R40 |
| static IR drop, top | 1.8% at the peak load | VDD 1.463%, VSS 1.459%, VDD_ST 0.682%, at 452.5 mW | R40 |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench in R40 |
| output rate, one raw strip | full rate | 1000 beats per 1,000 cycles (raw_strip) | bench in R40 |
| SLVT share | at most 35% of cells | 16.88% of cells over both levels, each tile counted eight times | R40, targets check |
| tile utilization | 68% | 67.96% at the floorplan, 76.59% after routing | R40, targets check |
| channels | at most 12 um | widest 11.792 um | R40, targets check |
| outline | tile at most 17,900 um2, top at most 225,000 um2 | tile 17,795 um2, top 224,029 um2 | R40, goals |
| scan chains | every chain shifts | 18 chains at the top and 2 in the tile, all shift | R40, scan shift check |
| cells | about 318,000 placed | 674,874 placed (tiles counted eight times, fill and decaps excluded) | R40, targets check |
| four-state check | no unknown past the clamps with VDD_ST off | passes on the RTL and on the top's final netlist (off and power runs, seeds 1 to 3) | R40 |
| clamp check | every net leaving VDD_ST goes straight to its clamp | synthesized and final netlist 984 of 984, no fault; the UPF's 9 strategies name the enables of all 984 clamps | R40 |
| loss order | the merge drops every beat taken from closed clamps | the hold's first stage takes a fall 67.2 ps (SS) and 74.0 ps (FF) before the merge's first edge register | R40, `make loss-order` |
| mutants | sign-off's bar: 26 of 30 drawn and 14 of 20 in control logic caught | tile 27 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | R40 |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
and changed since for a report or a failing run (b80988e, a4b2cd9, 1d7e1b6, ccaecdf and 8103151); the
testbench (twelve runs, the loss and reset tests in the power and reset_core runs); equivalence of each level's
netlists with its RTL; UPF for both rails, with one isolation strategy for each clamp bank; the whole sign-off
of the tile and of the top with the drop at the peak load, in the clean build R40; the clamps at the tile pins;
flat timing, scan shift, the targets check, the four-state runs and the loss order on R40's layouts; CI's
router check of the routing that the final stage takes; the hand-off views (`make handoff`, written from
R40's layouts, 37 files).

Open, in `signoff/pending` with its figure and cause:

- `mutant_survivors`: both mutants runs pass, but two of the top's survivors are real faults that no port-level
  test catches, and others are argued equivalent, not proved.

Margins: the top's sign-off keeps +10.5 ps of setup and +0.9 ps of hold, the tile's +25.5 ps and +8.9 ps, and
flat timing +7.6 ps and +0.9 ps. With the final extraction the top's registers come 46.2 ps before the tiles'
mean at SS (run record 'Tile grid and the peak load'). The tile's drop keeps 15.8% of its limit on VSS and the
top's 18.7% on VDD and 18.9% on VSS.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off lock, design and bench at both levels, mutants, synthesis and the flow at both levels to the final stage, the early sign-off checks, equivalence, the floorplan, bump, clamp and four-state checks |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command on the tile and then the top, and then the project's own checks (scan shift, targets, flat timing, drop maps, the clamp check on both netlists and the power intent, the four-state runs on the final netlist, the loss order) |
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

# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Routed top, run R38](doc/pictures/latite_ste_routed.png)

**Release 1.0 is commit f54016b** (run R34). Since then the clamps stand beside their tile pins, and four
faults of the loss and reset handling were mended in the RTL and the power intent (commit 8103151): a loss of
VDD_ST in the cycle of a `START` no longer hangs the engine, every fall of `pwr_st_ack` that closes a clamp is
taken as a loss, the read port's and the stream's valid and ready are 0 from the assertion of `core_rst_n`,
and the UPF names the clamp enables as built. The top's ECO stage now places the acknowledge hold and its
first synchronizer stage beside the `pwr_st_ack` port buffer, so that a loss reaches that stage before any beat
taken from closed clamps is written, ends the `reg_clk` scan chain off the data ports, and swaps the cells of
an input path that still misses (commits c36f739, 1ee801d and f5f9c24). Run R38 made both levels again in one
build folder that started empty at commit c36f739; the top's ECO and final stages ran again at commit
f5f9c24, and its sign-off and the own checks ran there:

- `ste_tile`: SIGNOFF PASS, 27 checks, goals included.
- `latite_ste`: SIGNOFF PASS, 29 checks, goals and levels included.
- Own checks: scan shift, the targets check, flat timing, the drop maps, the clamp check (both netlists and
  the power intent), the four-state runs on the final netlist and the loss order all pass.

The design is still **not signed off**. Sign-off's power averages the whole workload run, so the drop at the
peak load, with every tile streaming, is not judged, and on earlier layouts it was over both levels' shares of
the limit. That item stands in `signoff/pending` with its figures and cause. R38 is not a clean build of one
commit: the tile and the top's stages up to routing ran at commit c36f739, whose inputs to them the later
commits leave as they were. CI passed 21 of 21 steps in 1,942 s on a fresh clone of commit be62d1c with an
empty HOME, the flow at both levels included.

## Targets and results

Every figure comes from run R38 (top at commit f5f9c24, tile at c36f739) unless the row names another source.

| target | specification | result | source |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, goals included | R38 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, goals and levels included | R38 |
| core clock, tile | 680 ps at SS | +29.9 ps setup at SS, +6.7 ps hold at FF, in sign-off | R38 |
| core clock, top | 680 ps at SS | +15.5 ps setup at SS in func and tiles off, +330.7 ps in shift, hold +12.4 ps at FF, in sign-off; +9.8 ps and +10.9 ps in the flow's final timing on the router's extraction | R38 |
| core clock, both levels flat | 680 ps at SS | +9.7 ps setup at SS, +9.0 ps hold at FF, every mode | R38, flat timing |
| insertion delay | at most 650 ps through both levels | 619.5 ps at SS | R38, flat timing |
| skew | at most 120 ps through both levels | 39.7 ps at SS | R38, flat timing |
| static IR drop, tile | 0.6% at the workload's power | 0.572% (VDD_ST), 0.527% (VSS), at 36.14 mW averaged over the whole workload run | R38 |
| static IR drop, top | 1.8% | VDD 1.392%, VSS 1.449%, VDD_ST 0.564%, at 387.1 mW | R38 |
| static IR drop at the peak load | as above, at every tile streaming | not judged by sign-off: over the stream the tile dropped 0.696% (42.07 mW) and the top's VDD 1.868% (trial R35a, an earlier top layout) | trials, `signoff/pending` ir_peak_load |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench in R38 |
| output rate, one raw strip | full rate | 1000 beats per 1,000 cycles (raw_strip) | bench in R38 |
| SLVT share | at most 35% of cells | 17.29% of cells over both levels, each tile counted eight times | R38, targets check |
| tile utilization | 68% | 67.96% at the floorplan, 76.27% after routing | R38, targets check |
| channels | at most 12 um | widest 11.792 um | R38, targets check |
| outline | tile at most 17,900 um2, top at most 225,000 um2 | tile 17,795 um2, top 224,030 um2 | R38, goals |
| scan chains | every chain shifts | 18 chains at the top (16 of 10,236 tile flops, 13,828 and 81 top flops) and 2 in the tile, all shift | R38, scan shift check |
| cells | about 318,000 placed | 651,908 placed (tiles counted eight times, fill and decaps excluded) | R38, targets check |
| four-state check | no unknown past the clamps with VDD_ST off | passes on the RTL and on the top's final netlist (off and power runs, seeds 1 to 3) | R38 |
| clamp check | every net leaving VDD_ST goes straight to its clamp | synthesized and final netlist 984 of 984, no fault; the UPF's 9 strategies name the enables of all 984 clamps | R38 |
| loss order | the merge drops every beat taken from closed clamps | the hold's first stage takes a fall 81.9 ps (SS) and 58.2 ps (FF) before the merge's first edge register | R38, `make loss-order` |
| mutants | sign-off's bar: 26 of 30 drawn and 14 of 20 in control logic caught | tile 27 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | R38 |

## Closed and open

Closed: the specification, reference model and review table; the RTL of both levels, frozen at commit 0b23190
and changed since for a report or a failing run (b80988e, a4b2cd9, 1d7e1b6, ccaecdf and 8103151); the
testbench (twelve runs, the loss and reset tests in the power and reset_core runs); equivalence of each level's
netlists with its RTL; UPF for both rails, with one isolation strategy for each clamp bank; the whole sign-off
of the tile and of the top (R38); the clamps at the tile pins; flat timing, scan shift, the targets check, the
four-state runs and the loss order on R38's layouts; CI's router check of the routing that the final stage
takes; the hand-off views (`make handoff`, written from R38's layouts at commit bdb575b, 37 files).

Open, each in `signoff/pending` with its figure and cause:

- `ir_peak_load`: the power check averages the whole workload run. Over the stream alone the tile draws 16%
  more and drops 0.696%, and the top's VDD dropped 1.868% on trial R35a.
- `mutant_survivors`: both mutants runs pass, but two of the top's survivors are real faults that no port-level
  test catches, and others are argued equivalent, not proved.

Margins: the top's sign-off keeps +15.5 ps of setup and +12.4 ps of hold, the tile's +29.9 ps and +6.7 ps, and
flat timing +9.7 ps and +9.0 ps. The tile's VDD_ST drop keeps 4.7% of its limit and the top's VDD 22.7%, VSS
19.5%, against an aim of 5%.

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

# Latite-STE

Latite-STE is the compressed-frame stencil engine of a mobile camera SoC. It fetches a lossless-compressed
frame of 12-bit pixels over a 256-bit AXI4 read port, decodes it in eight hardened tiles that work in lock step
on adjacent 16-pixel strips, filters it with a 5 x 5 symmetric stencil of six programmable coefficients, and
streams 32 filtered 16-bit pixels a cycle on a 512-bit valid/ready port. It is built in ASAP7 for 1.47 GHz
(680 ps) at the slow corner (SS, 0.63 V, 100 C). The tiles (`ste_tile`, eight copies) sit on the switched rail
VDD_ST, and the top (`latite_ste`) with its twelve 256 x 64 SRAMs stays on VDD.

![Placed top, run R05](doc/pictures/latite_ste_placed.png)

**Status: not signed off.** The RTL and its testbench are complete and pass. The tile reaches GDS and has been
through one whole sign-off run, which failed on four checks and ran out of time on four more. The top reaches
global route but misses 680 ps by 213 ps. See "Closed and open" below.

## Targets and results

Figures come from the commit and run named in each row; runs are described in `runs/`.

| target | specification | result | source |
|---|---|---|---|
| core clock, tile | 680 ps at SS | +21.8 ps setup at SS, +9.4 ps hold at FF in sign-off, functional mode; shift-mode hold -51.9 ps | run R07 |
| core clock, top | 680 ps at SS | -212.9 ps setup at SS after global route | run R08, commit 8708e00 |
| output rate | 1000 beats per 1,000 cycles at 7 bits a pixel | 1000 beats, 31,030 kept pixels per 1,000 cycles (workload, 512 x 256) | bench, commit 05aaa96 |
| output rate, one raw strip | full rate | 953 beats per 1,000 cycles (raw_strip) | bench, commit 05aaa96 |
| port budgets | AXI 340 ps, stream 270 ps, register port 2.25 ns | in the constraints; the top misses them until its register tree is balanced | run R08 |
| insertion delay | at most 650 ps through both levels | tiles' registers 627 ps, top's registers 743 ps at SS | run R08 |
| skew | at most 120 ps through both levels | 116 ps between the top's and the tiles' mean arrivals, 212 ps inside the top's register tree | run R08 |
| static IR drop, tile | 0.6% of VDD_ST | 0.628% | run R07 |
| static IR drop, top | 1.8% of VDD | 2.04% in a layout estimate; sign-off not run | flow/latite_ste/bumps.tcl |
| SLVT share | at most 35% of cells | 10.7% tile, 4.5% top after synthesis | runs R03 and R08 |
| cells | tile about 36,000, top about 30,000 | tile 55,831, top 30,474 (limits 72,000 and 60,000) | runs R03 and R08 |
| four-state check | no unknown past the clamps with VDD_ST off | passes, and fails on a bypassed clamp | tests/xprop, commit 91780f6 |

## Closed and open

Closed: the specification and reference model; the RTL of both levels; the testbench (twelve runs, all passing
in the simulator and in Verilator); the design, bench, coverage and mutant checks of the sign-off command at
both levels (100% of lines and 99.1% of branches at the top; 26 of 30 mutants caught at each level and 17 of 20
in control logic, commit 75e4c24); equivalence of each level's synthesized and last layout netlist with its RTL; UPF for
both rails; the four-state power simulations and the clamp netlist check; the tile through GDS, with equiv, rtl,
lvs, drc, routing, gatesim and bench passing in its sign-off run.

Open, each listed with its figure in `signoff/pending`: the tile's port buffers, shift-mode hold, VDD_ST drop
and the constraint audit that ran out of time; the top's timing at 680 ps, its register tree, detailed routing,
GDS and its whole sign-off run, which has not been made; the top's VDD drop; the raw-strip rate. The cycle counts that the specification gives for the top (step
broadcast, credit loop, start and abort latency) were derived before the top's rework of commit 5c87a54, which
registers start and abort one cycle later, and have not been derived again. The plan's cell
estimates are exceeded by the tile (55,831 against 36,000). The figures in this file come from the commits and
runs named in the table; the README itself was last brought up to date at commit 8708e00.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off lock, design and bench at both levels, synthesis and the flow at both levels as far as it goes, the early sign-off checks, equivalence, the floorplan, clamp and four-state checks |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs the sign-off command and the project's own checks |
| `make bench` | the testbench on the RTL in the simulator |
| `make flow-tile`, `make flow-top` | the layout stages of one level |

`build/` holds every output and may be a link to a scratch folder. Nothing in it is committed.

## Tools

The sign-off command `signoff` installed on the build machine is the project's sign-off; only its SIGNOFF PASS
counts as signed off. The implementation tools, their versions and which one runs each step are listed in
`tools/README.rst`. OpenROAD draws the layout pictures and KLayout merges the GDS. Python 3 with NumPy runs the
reference model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its README |
| `model/` | reference model (encoder, golden decoder and filter) and case generator |
| `tests/cases/` | generated test inputs and the checks' bad cases |
| `tests/xprop/` | four-state power simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and final stages by level |
| `upf/` | power intent of both levels |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks and the picture script |
| `doc/` | specification, interface, integration notes, power intent and the review table |
| `runs/` | run table and run records |
| `tools/` | everything that names the implementation tools |

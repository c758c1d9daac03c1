SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit
SIM := poppy
EQUIV := eqcheck

synthesize = $(SYNTH) tools/synth.tcl $(1)
place_and_route = THREADS=$(or $(3),4) $(PNR) -threads $(or $(3),4) -log $(2) $(1)
run_bench = bash tools/run_bench.sh poppy
run_xprop = sh tools/run_xprop.sh
prove_equal = bash tools/equiv.sh $(1) $(2) $(3)
run_xprop_netlist = sh tools/run_xprop_netlist.sh

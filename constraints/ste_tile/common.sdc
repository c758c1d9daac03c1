source /opt/signoff/sdc.tcl

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_load 5 [all_outputs]

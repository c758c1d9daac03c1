create_clock -name core_clk -period 10000 [get_ports core_clk]

source constraints/ste_tile/common.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# scan_en is left free, so that its own transitions are timed and the step clock gates, whose test
# enable it drives, still pass the clock in the timer
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

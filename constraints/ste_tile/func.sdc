# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

create_clock -name core_clk -period 680 [get_ports core_clk]

source constraints/ste_tile/common.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every tile input is registered at the tile edge and every output comes from a register, so a path
# between levels has a register in the top at one end and one in the tile at the other. Of the 660 ps
# left by the period and the setup uncertainty, the tile keeps 320 ps (port buffer, wire and setup at
# its edge register, or clock to output and wire to its pin) and the top gets the other 340 ps.
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 340 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 340 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

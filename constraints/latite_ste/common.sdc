source /opt/signoff/sdc.tcl

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The halo memory has a typical view only, so its delays get twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Both resets assert asynchronously into synchronizers of each domain, so they are bounded like a crossing.
set_max_delay 680 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# no hold relation for an asynchronous reset
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The acknowledge of the supply switch comes from outside with no clock and is synchronized in the power controller.
set_max_delay 680 -ignore_clock_latency -from [get_ports pwr_st_ack]
# no hold relation for an asynchronous input
set_false_path -hold -from [get_ports pwr_st_ack]

# The supply request is taken by the switch with no clock, so only its delay from the register is bounded.
set_max_delay 680 -ignore_clock_latency -to [get_ports pwr_st_req]
# no hold relation at an asynchronous output
set_false_path -hold -to [get_ports pwr_st_req]

# scan holds the tile rail on
set_case_analysis 1 [get_ports scan_mode]
# The switch acknowledges the rail that scan holds on, and the clamps then stay open on the raw acknowledge.
set_case_analysis 1 [get_ports pwr_st_ack]

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

source constraints/latite_ste/common.sdc

# The tester drives both clocks in phase during shift, so paths between them are timed as synchronous
# paths at the shift period. The register-to-register paths between the clocks are never captured in
# this mode, because every register takes its scan input and no chain crosses between the clocks, so
# their hold check is dropped. The ports keep theirs.
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks core_clk]
# same in the other direction
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks reg_clk]

# core clock ports, scan_en among them
set core_inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid pix_ready scan_en}]
set core_outputs [get_ports {axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
lappend core_outputs {*}[get_ports {pix_valid pix_data[*] pix_keep[*] pix_last}]
for {set bit 0} {$bit < 17} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# register clock ports
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[17]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[17]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs


# scan is off in functional mode
set_case_analysis 0 [get_ports scan_mode]
# scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]

create_clock -name core_clk -period 680 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

source constraints/latite_ste/common.sdc

# The two clocks are asynchronous. Every crossing between them is a two-stage synchronizer or held data
# that such a synchronizer qualifies, so the data path is bounded to one core period without the clock
# tree, and its hold check is dropped.
set_max_delay 680 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# same bound in the other direction
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# read port, west
set axi_inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 340 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 340 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# output stream, east
set_input_delay {*}$outside -max 270 [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max 270 [get_ports {pix_valid pix_data[*] pix_keep[*] pix_last}]
set_output_delay {*}$outside -min 0 [get_ports {pix_valid pix_data[*] pix_keep[*] pix_last}]

# Scan ports carry nothing in this mode, so they get a small budget that only keeps them timed. The tile
# chains reach scan_out through the clamps, whose enable tree spans the die.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 17} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$outside -max 100 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 100 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# register port, south
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[17]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[17]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2250 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2250 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

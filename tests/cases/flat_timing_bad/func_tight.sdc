set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# a core period that no tile stage meets
create_clock -name core_clk -period 400 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

source constraints/latite_ste/common.sdc

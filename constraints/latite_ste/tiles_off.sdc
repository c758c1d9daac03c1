# With the tile rail off the switch holds its acknowledge low, and the power controller's clamp enable
# (raw acknowledge and the clamp register) is then 0 on every clamp.
set_case_analysis 0 [get_ports pwr_st_ack]

source constraints/latite_ste/func.sdc

upf_version 2.1

# supplies
create_supply_port VDD_ST -direction in
create_supply_port VSS -direction in
create_supply_net VDD_ST
create_supply_net VSS
connect_supply_net VDD_ST -ports VDD_ST
connect_supply_net VSS -ports VSS
create_supply_set SS_TILE -function {power VDD_ST} -function {ground VSS}

# domain
create_power_domain PD_TILE -elements {.}
associate_supply_set SS_TILE -handle PD_TILE.primary

# The tile has no isolation or retention of its own. Its outputs are
# clamped in the parent, and it is reset each time the rail returns.

# port states
# The rail runs at the level of the top's VDD. The state gives 0.63 V, the
# voltage of the slow-corner views at which the tile is built.
add_port_state VDD_ST -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0}

upf_version 2.1

set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend tiles u_tile$tile
}

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_ST -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_ST
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_ST -ports VDD_ST
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TILE -function {power VDD_ST} -function {ground VSS}

# VDD_ST is switched by the PMIC outside the chip, so the design has no
# power switch and takes the rail through the supply port.

# domains
create_power_domain PD_TOP -elements {.}
create_power_domain PD_TILES -elements $tiles
associate_supply_set SS_AON -handle PD_TOP.primary
associate_supply_set SS_AON -handle PD_TOP.default_isolation
associate_supply_set SS_TILE -handle PD_TILES.primary

# tile supply pins
foreach tile $tiles {
  connect_supply_net VDD_ST -ports $tile/VDD_ST
  connect_supply_net VSS -ports $tile/VSS
}

# Every tile output is clamped to 0 in the top, on VDD. clamp_enable comes
# from ste_power_ctrl and is low while the clamps hold.
set_isolation ISO_TILE_OUT -domain PD_TILES -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp_enable -isolation_sense low -location parent

# The clamps already stand in the RTL as ste_clamp instances (g_clamp[t].u_clamp
# in latite_ste, one AND2x2_ASAP7_75t_R per output bit), so none is inserted.
use_interface_cell ISO_CLAMP -domain PD_TILES -strategy ISO_TILE_OUT -lib_cells AND2x2_ASAP7_75t_R

# port states
# Both rails run at one level. The states give 0.63 V, the voltage of the
# slow-corner views at which both levels are built, so that a check of the
# crossings finds no step in voltage.
add_port_state VDD -state {ON 0.63}
add_port_state VDD_ST -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0}

# power states
create_pst PST_LATITE -supplies {VDD VDD_ST VSS}
add_pst_state RUN -pst PST_LATITE -state {ON ON GND}
add_pst_state TILES_OFF -pst PST_LATITE -state {ON OFF GND}

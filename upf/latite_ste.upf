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

# Every tile output is clamped to 0 in the top, on VDD. Each tile's bank of
# clamps has its own enable, tile_clamp_enable[t], and the scan outputs of
# all tiles share scan_clamp_enable. Both are low while the clamps hold.
set tile_outputs {out_last out_valid out_keep out_data halo_out_valid halo_out_data seq_ready in_credit}
set strategies {}
for {set tile 0} {$tile < 8} {incr tile} {
  set elements {}
  foreach port $tile_outputs {
    lappend elements u_tile$tile/$port
  }
  set_isolation ISO_TILE$tile -domain PD_TILES -elements $elements -clamp_value 0 \
    -isolation_signal tile_clamp_enable\[$tile\] -isolation_sense low -location parent
  lappend strategies ISO_TILE$tile
}

set scan_elements {}
foreach tile $tiles {
  lappend scan_elements $tile/scan_out
}
set_isolation ISO_TILE_SCAN -domain PD_TILES -elements $scan_elements -clamp_value 0 \
  -isolation_signal scan_clamp_enable -isolation_sense low -location parent
lappend strategies ISO_TILE_SCAN

# The clamps already stand in the RTL as ste_clamp instances (g_clamp[t].u_clamp
# and u_scan_clamp in latite_ste, one AND2x2_ASAP7_75t_R per output bit), so
# none is inserted.
use_interface_cell ISO_CLAMP -domain PD_TILES -strategy $strategies -lib_cells AND2x2_ASAP7_75t_R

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

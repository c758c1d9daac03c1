set script_dir [file dirname [info script]]
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir settings.tcl]

set block [ord::get_db_block]

# supply nets
foreach {name type} {VDD_ST POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD_ST -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_ST -ground VSS

# rails, straps and the M7 supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
# M5 straps stand closer than the upper layers, because the worst drop is on the rails between them at the
# clock buffers
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 0.3
# M6 straps go in pairs, so that both supplies have one within a micron of the pin edge, where the
# input registers sit densely; M7 carries no signals and is doubled
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.432 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# default V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
pdngen
foreach net {VDD_ST VSS} {
  check_power_grid -net $net
}

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def

set script_dir [file dirname [info script]]
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib scan.tcl]
source [file join $script_dir settings.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, only to order the chains
global_placement -density $place_density
scan_stitch_chains $scan_chains

# timing-driven placement of the stitched netlist
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# every input gets a buffer of its own, which repair alone leaves out where a port has slack
buffer_ports -inputs
repair_design
detailed_placement

# setup repair on the placement, ideal clocks
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

set core [$block getCoreArea]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr used [expr {[$master getWidth] * [$master getHeight]}]
}
puts "place: utilization [format %.2f [expr {100.0 * $used / [$core dx] / [$core dy]}]] %"

# placed timing with ideal clocks
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/3_place_drv.rpt

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v

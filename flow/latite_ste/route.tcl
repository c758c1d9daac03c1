set script_dir [file dirname [info script]]
source [file join $script_dir settings.tcl]
set corners $repair_corners
set ::clock_tree_built 1
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib report.tcl]
source [file join $script_dir clock_leaves.tcl]
set scenes [string tolower $corners]

set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set congestion_report $out_dir/5_1_grt_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
set overflow [global_route_overflow $congestion_report]
puts "route: global route overflow $overflow"
estimate_parasitics -global_routing
stage_summary global_route $scenes
global_route -start_incremental
rebalance_register_root route $tile_views $scenes $clock_delay_buffer
global_route -end_incremental
estimate_parasitics -global_routing

# the clock nets are routed now, so the port registers are placed on their leaves again
lassign [register_leaves [[[ord::get_db_block] findBTerm core_clk] getNet]] leaves leaf_samples
global_route -start_incremental
set moves [balance_port_registers route $leaves $leaf_samples $scenes $port_register_spread $port_register_reach]
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set undone [undo_steep_moves route $moves $port_register_slew]
global_route -end_incremental
if {$undone} {
  estimate_parasitics -global_routing
}
stage_summary global_route_balanced $scenes

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin $shift_cases $func_cases
detailed_placement
global_route -start_incremental
file delete $congestion_report
global_route -end_incremental
set overflow [global_route_overflow $congestion_report]
estimate_parasitics -global_routing
stage_summary global_route_repaired $scenes
puts "route: global route overflow $overflow"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  > $out_dir/5_1_grt_setup.rpt
write_db $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def

# Detailed routing is left out while the global route overflows or misses setup by far, because its
# run time is then lost on a layout that has to change.
set worst [expr {min([corner_slack max [lindex $scenes 0]], 0)}]
if {$overflow > 0 || $worst < $route_wns_limit} {
  error "route: no detailed route, overflow $overflow and setup $worst ps at global route"
}

# detailed route, antennas and fill
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: antenna violations [check_antennas -report_file $out_dir/5_2_route_antenna.rpt]"
filler_placement $filler_cells
global_connect
check_placement

estimate_parasitics -global_routing
stage_summary route $scenes
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  > $out_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 > $out_dir/5_route_hold.rpt

write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
write_verilog $out_dir/5_route.v

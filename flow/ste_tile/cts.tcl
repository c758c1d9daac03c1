set script_dir [file dirname [info script]]
source [file join $script_dir settings.tcl]
set corners $repair_corners
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib report.tcl]
set scenes [string tolower $corners]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  {*}$clock_tree_options

# The root buffer goes to the clock pin. Where the builder left it, 47 um inside the tile in R25, its wire
# was the pin's load (9.5 fF against 2.7) on the top's tile clock gate.
set block [ord::get_db_block]
set clock_bterm [$block findBTerm core_clk]
set root [[lindex [[$clock_bterm getNet] getITerms] 0] getInst]
set pin_box [$clock_bterm getBBox]
set core [$block getCoreArea]
set root_master [$root getMaster]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$root_master getWidth] / 2}]
set y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin])}]
$root setLocation $x $y
$root setPlacementStatus PLACED
detailed_placement
puts "cts: root buffer [$root getName] at the clock pin"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach scene $scenes {
  puts "cts: mean clock arrival at $scene [format %.1f [mean_clock_arrival core_clk $scene]] ps"
}
estimate_parasitics -placement
stage_summary tree $scenes

# setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin $shift_cases $func_cases
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
stage_summary cts $scenes
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/4_cts_drv.rpt

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def

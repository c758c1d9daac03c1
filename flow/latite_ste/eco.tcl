set script_dir [file dirname [info script]]
source [file join $script_dir settings.tcl]
set corners $repair_corners
set ::clock_tree_built 1
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib report.tcl]
set scenes [string tolower $corners]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing of the routed wires, read back at each corner, since a single read left the fast corner's
# hold off by a few ps.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco_before.spef
foreach scene $scenes {
  read_spef -corner $scene $out_dir/5_3_eco_before.spef
}
stage_summary eco_before $scenes

# Each net is known by its pins, their cells and their places, so that the nets that a repair touches
# can be found and routed again afterwards.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures $block]
global_route -start_incremental
remove_fillers

# Routed wires break slew limits that the estimates kept, the scan wires among them, which are
# constant in functional mode and so are repaired again with the scan controls set as in shift.
repair_design
foreach {port value} $shift_cases {
  if {$value eq "free"} {
    unset_case_analysis [get_ports $port]
  } else {
    set_case_analysis $value [get_ports $port]
  }
}
repair_design
foreach {port value} $func_cases {
  set_case_analysis $value [get_ports $port]
}

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_shift_hold $eco_hold_margin $shift_cases $func_cases

# The timing repairs fold some input buffers into the gates behind them, so each data input whose only
# load is not a buffer gets one again.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[][]} [$bterm getName] {_} label
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name ${label}eco -net_name ${label}eco
  puts "eco: buffer again at [$bterm getName]"
}
detailed_placement
check_placement
set after [net_signatures $block]

set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets touched by the repair are routed again"

# changed nets only: global route for their guides, then the detailed router
global_route -end_incremental
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: antenna violations [check_antennas -report_file $out_dir/5_3_eco_antenna.rpt]"
filler_placement $filler_cells
global_connect
check_placement

estimate_parasitics -global_routing
stage_summary eco $scenes
write_db $out_dir/5_3_eco.odb
write_def $out_dir/5_3_eco.def
write_verilog $out_dir/5_3_eco.v

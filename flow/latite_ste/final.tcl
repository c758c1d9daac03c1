set script_dir [file dirname [info script]]
source [file join $script_dir settings.tcl]
set corners $repair_corners
set ::clock_tree_built 1
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib report.tcl]
set scenes [string tolower $corners]

set block [ord::get_db_block]

# supply pins of every cell, fillers included, and of the tiles on their own rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    add_global_connection -net VDD_ST -inst_pattern "^[$inst getName]\$" -pin_pattern {^VDD_ST$} -power
  }
}
global_connect

set misconnected 0
foreach inst [$block getInsts] {
  set tile [expr {[[$inst getMaster] getName] eq $tile_master}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set expected VSS
    if {$type eq "POWER"} {
      set expected [expr {$tile ? "VDD_ST" : "VDD"}]
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr misconnected
      if {$misconnected <= 20} {
        puts "final: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
puts "final: $misconnected supply pins off their net"
if {$misconnected} {
  error "final: supply pins are left off the grid"
}
# the supplies come in at the bumps, which sign-off reads as sources, so the nets have no ports
foreach net {VDD VDD_ST VSS} {
  check_power_grid -net $net -dont_require_terminals
}

check_placement
set wiring_faults [check_wiring]
puts "final: wiring faults $wiring_faults"

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
stage_summary final $scenes
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_drv.rpt

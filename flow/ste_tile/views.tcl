set script_dir [file dirname [info script]]
set flow_root [file normalize [file join $script_dir .. ..]]

# The views are written from a copy of the constraints without set_driving_cell, because the timing
# model adds the clock port's driver to every arc and then shows hold at the top about 25 ps better
# than it is.
set views_dir [file join $flow_root build ste_tile]
if {[info exists ::env(OUT)]} {
  set views_dir $::env(OUT)
}
file mkdir $views_dir
set view_corner SS
if {[info exists ::env(CORNER)]} {
  set view_corner $::env(CORNER)
}
set source_sdc [open $::env(SDC) r]
set lines [split [read $source_sdc] \n]
close $source_sdc
set views_sdc [file join $views_dir views_[string tolower $view_corner].sdc]
set filtered [open $views_sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $filtered $line
}
close $filtered
if {$dropped == 0} {
  error "views: $::env(SDC) has no set_driving_cell to leave out"
}
set ::env(SDC) $views_sdc

source [file join $script_dir .. lib setup.tcl]

# After the clock tree the port budgets follow it, so the constraints are read again with the tree's
# latency. Before it the clock port drives every register, and the clock stays ideal.
set block [ord::get_db_block]
set tree_built [expr {[llength [[[$block findBTerm core_clk] getNet] getITerms]] < 100}]
if {$tree_built} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

# routed wires are extracted, earlier stages estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
puts "views: corner $corner, clock tree [expr {$tree_built ? {built} : {ideal}}],\
  [expr {$routed ? {extracted} : {estimated}}] wires, $dropped driving cell lines left out"

write_abstract_lef -bloat_occupied_layers $out_dir/ste_tile.lef
write_timing_model -library_name ste_tile_[string tolower $corner] -cell_name ste_tile \
  $out_dir/ste_tile_[string tolower $corner].lib

# Clock latency of the tile register nearest the mean arrival, early and late, from the clock pin. The
# top's ECO adds it to each tile pin's arrival to time the stream ports against the same register as flat
# timing does.
if {!$tree_built || !$routed} {
  error "views: the clock latency file needs a routed tile with its clock tree"
}
set reference [lindex [at_mean_arrival core_clk] end]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
if {$early eq "" || $late eq ""} {
  error "views: no clock arrival at [get_full_name $reference]"
}
set suffix [string tolower $corner]
set latency_file [open $out_dir/ste_tile_clock_$suffix.tcl w]
puts $latency_file "# written by flow/ste_tile/views.tcl from [get_full_name $reference]"
puts $latency_file [format "set tile_tree_early_%s %.1f" $suffix $early]
puts $latency_file [format "set tile_tree_late_%s %.1f" $suffix $late]
close $latency_file
puts [format "views: clock latency at %s early %.1f late %.1f" [get_full_name $reference] $early $late]

set script_dir [file dirname [info script]]
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib scan.tcl]
source [file join $script_dir settings.tcl]
source [file join $script_dir clock_leaves.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The mesh over the channels between tiles is VDD_ST and VSS, so the top's cells stay out of them.
# The blockages are soft, because the rows there hold fixed taps and end caps.
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
dict for {bottom tiles} $by_row {
  set tiles [lsort -integer -index 0 $tiles]
  foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    set blockage [odb::dbBlockage_create $block [lindex $left 1] $bottom [lindex $right 0] [lindex $left 2]]
    $blockage setSoft
  }
}

# About 500 pins of each tile face the spine, so a strip along that edge is kept free of logic for
# the wires that leave them.
set south_row [tcl::mathfunc::min {*}[dict keys $by_row]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  set depth [expr {round($pin_edge_keepout * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  if {[$box yMin] == $south_row} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  }
  $blockage setSoft
}

# first placement, only to order the chains
global_placement -density $place_density

# Each tile output goes straight into its clamp, which stands beside the tile pin. A buffer between the
# two would be on VDD with a floating input while VDD_ST is off, so the net between them is kept out of
# every repair, and hold and slew buffers go after the clamp.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clamp_depth [expr {round($clamp_offset * $dbu)}]
set clamps {}
foreach inst [$block getInsts] {
  if {![regexp $clamp_name_pattern [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set pin NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL" || [llength [$net getITerms]] != 2} {
    error "place: clamp [$inst getName] is not the only load of a tile pin"
  }
  lassign [iterm_center $pin] x y
  set box [[$pin getInst] getBBox]
  set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
    [expr {[$box yMax] - $y}]]
  set side [lsearch $edges [tcl::mathfunc::min {*}$edges]]
  switch $side {
    0 { set x [expr {[$box xMin] - $clamp_depth}] }
    1 { set x [expr {[$box xMax] + $clamp_depth}] }
    2 { set y [expr {[$box yMin] - $clamp_depth}] }
    3 { set y [expr {[$box yMax] + $clamp_depth}] }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus FIRM
  $net setDoNotTouch 1
  lappend clamps $inst
}
if {[llength $clamps] != $clamp_count} {
  error "place: [llength $clamps] clamps found, not $clamp_count"
}

# Each bank's enable register and the gate that drives its clamps stand at the middle of the bank, so
# that the enable tree grows from there. Placed freely they sat together at the power controller, and
# the far banks' enables crossed the die.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $clamp_register_pattern $name] || ![regexp {\[(\d+)\]} $name -> bank]} {
    continue
  }
  set xs {}
  set ys {}
  set gates {}
  set buffers {}
  foreach clamp $clamps {
    if {![string match "g_clamp?$bank?.*" [string map {\\ {}} [$clamp getName]]]} {
      continue
    }
    lassign [$clamp getLocation] x y
    lappend xs $x
    lappend ys $y
    # the gate behind the buffers and inverters that synthesis put on the enable
    set driver [[[$clamp findITerm B] getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      if {[lsearch $buffers [$driver getInst]] < 0} {
        lappend buffers [$driver getInst]
      }
      set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [lsearch $gates [$driver getInst]] < 0} {
      lappend gates [$driver getInst]
    }
  }
  if {![llength $xs] || [llength $gates] != 1} {
    error "place: bank $bank has [llength $xs] clamps and [llength $gates] enable gates"
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set step [expr {$y > $core_middle ? -1 : 1}]
  set y [expr {$y + $step * round($pin_edge_keepout * $dbu)}]
  foreach cell [concat $buffers [list [lindex $gates 0] $inst]] {
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus FIRM
    lappend clamps $cell
  }
  puts "place: enable register and gate of bank $bank at\
    ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]]) um"
}

# The acknowledge hold stands beside the pwr_st_ack pin, so that a fall of the acknowledge can reach it
# before it reaches any clamp.
set ack_box [[lindex [[$block findBTerm pwr_st_ack] getBPins] 0] getBBox]
set x [expr {([$ack_box xMin] + [$ack_box xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMin] + round($ack_hold_depth * $dbu)}]
set ack_cells {}
foreach inst [$block getInsts] {
  if {[regexp $ack_hold_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend ack_cells $inst
  }
}
if {[llength $ack_cells] != 1} {
  error "place: [llength $ack_cells] cells match the acknowledge hold, not 1"
}
foreach inst $ack_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend clamps $inst
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement
puts "place: [llength $clamps] clamps, enable registers and gates beside their tile pins, acknowledge hold\
  beside its pin"

# The stream and read port pins spread over far more height than the spine, so the register at each
# such pin, with the buffers and inverter between them, is placed beside the pin and held there. The
# long wire is then on the register-to-register side, which has the whole period.
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    while {[llength $chain] < 4} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return {}
      }
      set inst [$driver getInst]
      lappend chain $inst
      if {[[$inst getMaster] isSequential]} {
        return $chain
      }
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        return {}
      }
      set net [[lindex $inputs 0] getNet]
    }
    return {}
  }
  while {[llength $chain] < 4} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    if {[[$inst getMaster] isSequential]} {
      return $chain
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      return {}
    }
    set net [$output getNet]
  }
  return {}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set held {}
foreach bterm [$block getBTerms] {
  if {![string match pix_* [$bterm getName]] && ![string match axi_* [$bterm getName]]} {
    continue
  }
  set chain [port_chain $bterm]
  if {![llength $chain]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[$box xMin] > [$die xMax] / 2 ? [$core xMax] - 2000 : [$core xMin] + 2000}]
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
puts "place: [llength $held] cells held beside the stream and read port pins"
scan_stitch_chains $scan_chains

# timing-driven placement of the stitched netlist
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

foreach inst [concat $held $clamps] {
  $inst setPlacementStatus PLACED
}

# every input gets a buffer of its own; the scan controls are constant in this mode, which the port
# buffering skips, so theirs are inserted by name
buffer_ports -inputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_port -net_name ${port}_port
}

repair_design

# The scan ports and the wires behind their gates are constant in functional mode, which port
# buffering and design repair leave alone, so they get buffers by name and a second design repair
# with the scan controls set as in shift.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  regsub -all {[][]} [$bterm getName] {_} label
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] \
    -buffer_name ${label}port -net_name ${label}port
}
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
detailed_placement

# setup repair on the placement, ideal clocks
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr used [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
puts "place: standard cells fill [format %.2f [expr {100.0 * $used / $row_area}]] % of the rows"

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

set script_dir [file dirname [info script]]
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir settings.tcl]

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# tile rows and their x span
set rows {}
set row_x0 {}
set row_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
    lappend row_x0 [$box xMin]
    lappend row_x1 [$box xMax]
  }
}
set row_x0 [tcl::mathfunc::min {*}$row_x0]
set row_x1 [tcl::mathfunc::max {*}$row_x1]

proc over_tiles {rows row_x0 row_x1 x y} {
  if {$x <= $row_x0 || $x >= $row_x1} {
    return 0
  }
  dict for {bottom top} $rows {
    if {$y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# In the spine plan the top's logic, which lies in the spine, the west block and the east strip, has
# every bump there on VDD. Over the tiles VSS and VDD_ST alternate as in the standard plan. The mesh
# has VDD and VSS straps under every pad off the tiles, so a bump of either net finds straps of its own.
set plan spine
if {[info exists ::env(BUMP_PLAN)]} {
  set plan $::env(BUMP_PLAN)
}
set bump_pitch [expr {round($bump_pitch_um * $dbu)}]
set pad_half [expr {round($bump_pad_um * $dbu / 2)}]
set die [$block getDieArea]
set columns [expr {[$die dx] / $bump_pitch}]
set rows_count [expr {[$die dy] / $bump_pitch}]
set x_start [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {[$die yMin] + ([$die dy] - ($rows_count - 1) * $bump_pitch) / 2}]

# The centred grid leaves the east strip, where the output merge ends, without a column, and its
# only row off the tiles lies at the spine's north edge. The spine plan puts its last column in the
# middle of that strip and one row along the middle of the spine.
if {$plan eq "spine"} {
  set east_x [expr {($row_x1 + [$die xMax]) / 2}]
  set columns [expr {($east_x - [$die xMin]) / $bump_pitch + 1}]
  set x_start [expr {$east_x - ($columns - 1) * $bump_pitch}]
  set bottoms [lsort -integer [dict keys $rows]]
  set spine_y [expr {([dict get $rows [lindex $bottoms 0]] + [lindex $bottoms 1]) / 2}]
  set y_start [expr {$spine_y - (($spine_y - [$die yMin]) / $bump_pitch) * $bump_pitch}]
  set rows_count [expr {([$die yMax] - $y_start) / $bump_pitch + 1}]
}
set sources [dict create VDD {} VDD_ST {} VSS {}]
set bumps [dict create VDD 0 VDD_ST 0 VSS 0]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows_count} {incr j} {
    set x [expr {$x_start + $i * $bump_pitch}]
    set y [expr {$y_start + $j * $bump_pitch}]
    set tiles [over_tiles $rows $row_x0 $row_x1 $x $y]
    if {$plan eq "spine" && !$tiles} {
      set name VDD
    } elseif {($i + $j) % 2 == 0} {
      set name VSS
    } elseif {$tiles} {
      set name VDD_ST
    } else {
      set name VDD
    }
    set points 0
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($strap_x - $x) <= $pad_half && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict lappend sources $name [list [expr {double($strap_x) / $dbu}] [expr {double($y) / $dbu}]]
          incr points
        }
      }
    }
    if {$points} {
      dict incr bumps $name
    } else {
      puts "bumps: bump at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] finds no $name strap"
    }
  }
}

set toml [open $out_dir/bump_sources.toml w]
puts $toml {[power]}
dict for {name points} $sources {
  set items [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $toml "sources.$name = \[[join $items {, }]\]"
  puts "bumps: plan $plan, [dict get $bumps $name] bumps and [llength $points] source points on $name"
}
close $toml

# drop of the top's own supply at the session's corner, for cells placed and clocks built
if {[info exists ::env(BUMP_ANALYSIS)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  estimate_parasitics -placement
  report_power
  set source_file $out_dir/vdd_sources.txt
  set channel [open $source_file w]
  foreach point [dict get $sources VDD] {
    puts $channel "[lindex $point 0], [lindex $point 1], 1.6, $supply_voltage"
  }
  close $channel
  analyze_power_grid -net VDD -vsrc $source_file -voltage_file $out_dir/vdd_voltage.csv
}

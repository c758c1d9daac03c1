set script_dir [file dirname [info script]]
source [file join $script_dir settings.tcl]
set corners $repair_corners
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib report.tcl]
set scenes [string tolower $corners]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_center {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A clock buffer at a point, driven by input_net; returns the net that it drives.
proc clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_at_center $inst $x $y
  lappend ::clock_tree_cells $inst
  lappend ::clock_tree_nets $net
  return $net
}

# clock nets: the port feeds the top's registers and the tile clock gate
set port_net [[$block findBTerm core_clk] getNet]
set gate NULL
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set gate $inst
    }
  }
}
if {$gate eq "NULL"} {
  error "cts: no clock gate on core_clk"
}
set tile_net [[$gate findITerm GCLK] getNet]
set tile_pins {}
foreach iterm [$tile_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  }
}
puts "cts: [$gate getName] drives [llength $tile_pins] tile clock pins"

# H-tree points from the tile pins: four columns, two rows facing the spine
set columns {}
set rows {}
foreach iterm $tile_pins {
  lassign [iterm_center $iterm] x y
  lappend columns $x
  lappend rows $y
}
# a mirrored tile puts its clock pin on the track nearest the middle from the other side, up to a
# track pitch away, so pins closer than a micron count as one column
proc merge_close {values limit} {
  set merged {}
  foreach value [lsort -integer $values] {
    if {[llength $merged] > 0 && $value - [lindex $merged end] < $limit} {
      continue
    }
    lappend merged $value
  }
  return $merged
}
set columns [merge_close $columns $dbu]
set rows [merge_close $rows $dbu]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  error "cts: tile clock pins on [llength $columns] columns and [llength $rows] rows"
}
set center_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set center_y [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}]
set pair_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
  [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

# The trunk runs from the clock port east under the west block, north in the channel west of the
# tiles and along the spine to its centre, where the tile clock gate and the register tree take the
# clock. The tiles' clock then shares the trunk with the top's registers, and the gate's enable sees
# only the skew of the H-tree and the tiles' own trees.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + round($clock_trunk_inset * $dbu)}]
set tile_width [[[[lindex $tile_pins 0] getInst] getMaster] getWidth]
set west_x [expr {[lindex $columns 0] - $tile_width / 2 - round($tile_channel / 2.0 * $dbu)}]
set trunk_path [list $port_x $port_y $west_x $port_y $west_x $center_y $center_x $center_y]
set length 0
foreach {x0 y0} [lrange $trunk_path 0 end-2] {x1 y1} [lrange $trunk_path 2 end] {
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set trunk_count [expr {int(ceil(double($length) / ($clock_trunk_step * $dbu)))}]
set step [expr {double($length) / $trunk_count}]

proc point_on_path {path distance} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $segment} {
      set share [expr {$segment ? double($distance) / $segment : 0}]
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $segment}]
  }
  return [lrange $path end-1 end]
}

# trunk, the first buffer beside the port and the last at the spine centre
set ::clock_tree_cells {}
set ::clock_tree_nets [list $tile_net]
set port_loads {}
foreach iterm [$port_net getITerms] {
  lappend port_loads $iterm
  $iterm disconnect
}
set net $port_net
for {set i 0} {$i <= $trunk_count} {incr i} {
  lassign [point_on_path $trunk_path [expr {$i * $step}]] x y
  set net [clock_buffer clock_trunk_$i $clock_trunk_buffer $x $y $net]
}
set tap_net $net
foreach iterm $port_loads {
  $iterm connect $tap_net
}
lassign [point_on_path $trunk_path $length] x y
place_at_center $gate $x [expr {$y + round(1.0 * $dbu)}]

# The gate is clocked ahead of the registers by the H-tree and a tile's own tree, so its enable has
# that much less time. The few cells that make the enable, up to its register, go beside the gate.
set enable_cells {}
set inputs [list [$gate findITerm ENA]]
while {[llength $inputs] && [llength $enable_cells] < $clock_enable_cells} {
  set net [[lindex $inputs 0] getNet]
  set inputs [lrange $inputs 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $enable_cells [$driver getInst]] >= 0} {
    continue
  }
  set inst [$driver getInst]
  lappend enable_cells $inst
  if {![[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
  }
}
foreach inst $enable_cells {
  place_at_center $inst $x [expr {$y - round(1.0 * $dbu)}]
}
puts "cts: [llength $enable_cells] cells of the gate enable moved beside it: [lmap inst $enable_cells {$inst getName}]"
puts "cts: trunk of [expr {$trunk_count + 1}] buffers over [format %.1f [expr {double($length) / $dbu}]] um"

# H-tree behind the gate: root, halfway repeaters, pair centres, column points, then the tile pins
foreach iterm $tile_pins {
  $iterm disconnect
}
set net [clock_buffer clock_h0 $clock_trunk_buffer $center_x [expr {$center_y + round(2.0 * $dbu)}] $tile_net]
set half_x [list [expr {($center_x + [lindex $pair_x 0]) / 2}] [expr {($center_x + [lindex $pair_x 1]) / 2}]]
set column_nets {}
foreach side {west east} mid $half_x pair $pair_x index {0 1} {
  set mid_net [clock_buffer clock_h1_$side $clock_trunk_buffer $mid $center_y $net]
  set pair_net [clock_buffer clock_h2_$side $clock_trunk_buffer $pair $center_y $mid_net]
  foreach column [lrange $columns [expr {2 * $index}] [expr {2 * $index + 1}]] {
    dict set column_nets $column [clock_buffer clock_h3_[dict size $column_nets] $clock_trunk_buffer \
      $column $center_y $pair_net]
  }
}
foreach iterm $tile_pins {
  set pin_x [lindex [iterm_center $iterm] 0]
  set nearest [lindex $columns 0]
  foreach column $columns {
    if {abs($column - $pin_x) < abs($nearest - $pin_x)} {
      set nearest $column
    }
  }
  $iterm connect [dict get $column_nets $nearest]
}
foreach inst $::clock_tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $::clock_tree_nets {
  if {$net ne $tap_net} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "cts: H-tree of [expr {[llength $::clock_tree_cells] - $trunk_count - 1}] buffers to [llength $tile_pins] tiles"

# The memories' clock pins leave the register tree's sinks, because the tree builder would put them on a
# tree of their own that comes early. They get buffers beside the register tree's leaves afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# register trees of both clocks, balanced against the tiles afterwards
set reg_net [[$block findBTerm reg_clk] getNet]
set register_nets [list [$tap_net getName] [$reg_net getName]]

# the registers' own clock gates get their trees too, since only listed nets are built
foreach root [list $tap_net $reg_net] {
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [string match ICG* [[$inst getMaster] getName]] \
        && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      lappend register_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
puts "cts: register trees on [llength $register_nets] nets"
detailed_placement
clock_tree_synthesis -clk_nets $register_nets -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# the clock gate stays on the trunk, ahead of the register tree
set gate_clock [$gate findITerm CLK]
if {[$gate_clock getNet] ne $tap_net} {
  set old [$gate_clock getNet]
  $gate_clock disconnect
  $gate_clock connect $tap_net
  puts "cts: clock gate moved from [$old getName] to the trunk"
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The tiles' registers are clocked at their pin's arrival plus the tile's own tree, which its Liberty
# gives as the clock pin's max_clock_tree_path, a table over the pin's slew. It is read at 20 ps, near
# what the H-tree gives.
proc tile_insertion {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "cts: no max_clock_tree_path in $file"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "cts: no template $template in $file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set slew 20.0
  foreach s0 [lrange $slews 0 end-1] s1 [lrange $slews 1 end] d0 [lrange $delays 0 end-1] d1 [lrange $delays 1 end] {
    if {$slew >= $s0 && $slew <= $s1} {
      return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
  return [lindex $delays 0]
}

proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "cts: no arrival of core_clk at $pin"
}

proc tile_target {scene tile_pins tile_views} {
  set sum 0
  foreach iterm $tile_pins {
    set pin [get_pins "[[$iterm getInst] getName]/core_clk"]
    set sum [expr {$sum + [pin_arrival $pin $scene]}]
  }
  set insertion [tile_insertion $tile_views/ste_tile_${scene}.lib]
  return [expr {$sum / [llength $tile_pins] + $insertion}]
}

set first [lindex $scenes 0]
set target [tile_target $first $tile_pins $tile_views]
set mean [mean_clock_arrival core_clk $first]
puts "cts: at $first the tiles' registers see the clock at [format %.1f $target] ps, the top's at [format %.1f $mean] ps"

# Delay at the root of the register tree until the two means meet: one buffer first, to learn the
# delay of a stage, then the rest at once.
proc root_loads {port_net gate} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}

proc delay_root {count master port_net gate} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [iterm_center [$gate findITerm CLK]] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_$::delay_count
    insert_buffer -buffer_cell $master -load_pins [root_loads $port_net $gate] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
      -buffer_name $name -net_name $name
    incr ::delay_count
  }
  estimate_parasitics -placement
}

set ::delay_count 0
if {$target - $mean > $clock_delay_least} {
  delay_root 1 $clock_delay_buffer $tap_net $gate
  set stage [expr {[mean_clock_arrival core_clk $first] - $mean}]
  set mean [expr {$mean + $stage}]
  set more [expr {int(round(($target - $mean) / $stage))}]
  if {$more > 0} {
    delay_root $more $clock_delay_buffer $tap_net $gate
    set mean [mean_clock_arrival core_clk $first]
  }
  puts "cts: stage delay [format %.1f $stage] ps"
}
puts "cts: $::delay_count delay buffers, the top's registers at [format %.1f $mean] ps"

# Each memory gets a buffer beside the leaf buffer of its nearest registers, on that buffer's input.
# Hung on the leaf net itself, a far memory saw 220 ps of wire behind the leaf and missed hold by 150 ps.
set leaves {}
set nets [list $tap_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $gate} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend sinks [iterm_center $iterm]
    } elseif {[$inst findITerm Y] ne "NULL"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $sinks]} {
    lappend leaves $net $sinks
  }
}
foreach iterm $sram_clocks {
  lassign [iterm_center $iterm] x y
  set best NULL
  set best_distance 0
  foreach {net points} $leaves {
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of the register tree for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  lassign [iterm_center [$leaf_buffer findITerm Y]] leaf_x leaf_y
  set name clock_sram_[llength $::clock_tree_cells]
  set net [clock_buffer $name [[$leaf_buffer getMaster] getName] $leaf_x $leaf_y \
    [[$leaf_buffer findITerm A] getNet]]
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName] on $name beside [$leaf_buffer getName],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

detailed_placement
estimate_parasitics -placement
read_sdc $::env(SDC)
foreach scene $scenes {
  puts "cts: at $scene tiles [format %.1f [tile_target $scene $tile_pins $tile_views]] ps,\
    top registers [format %.1f [mean_clock_arrival core_clk $scene]] ps"
}
report_clock_skew
stage_summary tree $scenes

# setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

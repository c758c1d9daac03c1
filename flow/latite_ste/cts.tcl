set script_dir [file dirname [info script]]
source [file join $script_dir settings.tcl]
set corners $repair_corners
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib report.tcl]
source [file join $script_dir clock_leaves.tcl]
set scenes [string tolower $corners]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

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

# clock nets: the port feeds the top's registers and one clock gate for each tile
set port_net [[$block findBTerm core_clk] getNet]
set gates {}
set tile_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend gates $inst
      lappend tile_pins $load
    }
  }
}
if {[llength $gates] != 8} {
  error "cts: [llength $gates] clock gates drive tile clock pins, not 8"
}
puts "cts: [llength $gates] tile clock gates"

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

# The tile gates leave the port too, so that the tree builder balances the registers and the gated
# branches from the port alone. The trunk and the H-tree to the tiles are built by hand afterwards.
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
detailed_placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  {*}$clock_tree_options
set register_root_loads [$port_net getITerms]

set ::clock_tree_cells {}
set ::clock_tree_nets {}
# The trunk runs from the clock port east under the west block, north in the channel west of the
# tiles and along the spine to its centre, where the H-tree to the tile clock gates begins. It hangs on
# the port beside the root of the register tree.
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
set net $port_net
for {set i 0} {$i <= $trunk_count} {incr i} {
  lassign [point_on_path $trunk_path [expr {$i * $step}]] x y
  set net [clock_buffer clock_trunk_$i $clock_trunk_buffer $x $y $net]
}
set trunk_net $net
lassign [point_on_path $trunk_path $length] x y

puts "cts: trunk of [expr {$trunk_count + 1}] buffers over [format %.1f [expr {double($length) / $dbu}]] um"

# H-tree from the trunk: root, halfway repeaters, pair centres and column points, which clock the
# gates. Each gate stands beside its tile's clock pin, on the spine side.
set net [clock_buffer clock_h0 $clock_trunk_buffer $center_x [expr {$center_y + round(2.0 * $dbu)}] $trunk_net]
set tree_root [[lindex $::clock_tree_cells end] findITerm A]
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
foreach gate $gates iterm $tile_pins {
  lassign [iterm_center $iterm] pin_x pin_y
  set nearest [lindex $columns 0]
  foreach column $columns {
    if {abs($column - $pin_x) < abs($nearest - $pin_x)} {
      set nearest $column
    }
  }
  [$gate findITerm CLK] connect [dict get $column_nets $nearest]
  set side [expr {$pin_y > $center_y ? -1 : 1}]
  place_at_center $gate $pin_x [expr {$pin_y + $side * round(2.0 * $dbu)}]
}
foreach inst $::clock_tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $::clock_tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "cts: H-tree of [expr {[llength $::clock_tree_cells] - $trunk_count - 1}] buffers to [llength $gates] tile clock gates"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

set first [lindex $scenes 0]
set target [tile_target $first $tile_pins $tile_views]
set mean [mean_clock_arrival core_clk $first]
puts "cts: at $first the tiles' registers see the clock at [format %.1f $target] ps, the top's at [format %.1f $mean] ps"

# The earlier side gets delay buffers, one at a time, until the two means meet. The register tree is
# delayed at its root, the tiles at the root of their H-tree.
proc delay_before {count master iterms {estimate 1}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign [iterm_center [lindex $iterms 0]] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_$::delay_count
    insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
      -buffer_name $name -net_name $name
    incr ::delay_count
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
}

proc balance_gap {scene tile_pins tile_views} {
  return [expr {[tile_target $scene $tile_pins $tile_views] - [mean_clock_arrival core_clk $scene]}]
}

set ::delay_count 0
set gap [expr {$target - $mean}]
set delayed [list $tree_root]
if {$gap > 0} {
  set delayed $register_root_loads
}
while {abs($gap) > $clock_delay_least && $::delay_count < $clock_delay_most} {
  delay_before 1 $clock_delay_buffer $delayed
  set left [balance_gap $first $tile_pins $tile_views]
  if {abs($left) >= abs($gap)} {
    break
  }
  set gap $left
}
set target [tile_target $first $tile_pins $tile_views]
set mean [mean_clock_arrival core_clk $first]
puts "cts: $::delay_count delay buffers, tiles at [format %.1f $target] ps, the top's registers at [format %.1f $mean] ps"

# Each memory gets a buffer at its clock pin, on the input of the leaf buffer of its nearest registers.
# Hung on the leaf net itself, a far memory saw 220 ps of wire behind the leaf and missed hold by 150 ps.
lassign [register_leaves $port_net] leaves leaf_samples

# Each gate's enable register goes beside the gate, on the nearest leaf of the register tree that is near
# the mean. The nearest leaf of all drove only clock gates in R25c and put tile 3's register 127 ps early.
set enable_leaves [balanced_leaves $leaves $leaf_samples $scenes $port_register_spread]

foreach gate $gates iterm $tile_pins {
  lassign [iterm_center [$gate findITerm CLK]] x y
  lassign [iterm_center $iterm] pin_x pin_y
  set side [expr {$pin_y > $center_y ? -1 : 1}]
  set net [[$gate findITerm ENA] getNet]
  set register NULL
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    place_at_center $inst $x [expr {$y + $side * round(2.0 * $dbu)}]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$register eq "NULL"} {
    error "cts: the enable of [$gate getName] does not come from a register through buffers"
  }
  lassign [nearest_leaf $enable_leaves $x $y] leaf distance
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  puts "cts: [$register getName] beside [$gate getName], on [$leaf getName]\
    [format %.1f [expr {double($distance) / $dbu}]] um away"
}

# The clamp enable's registers take the earliest balanced leaf within reach. Their path runs through
# the enable tree of a bank and the clamp into the hold buffers that the tile outputs need after it, and
# on a leaf of its own one was clocked 80 ps after the register that it reached (trial R33b).
set first_mean [mean_clock_arrival core_clk $first]
foreach inst [$block getInsts] {
  if {![regexp $clamp_register_pattern [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [iterm_center $clock_pin] x y
  set best NULL
  set best_offset 0
  foreach {net points} $enable_leaves {
    set distance [tcl::mathfunc::min {*}[lmap point $points {
      expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
    }]]
    if {$distance > $port_register_reach * $dbu} {
      continue
    }
    set offset [expr {[pin_arrival [iterm_pin [dict get $leaf_samples [$net getName]]] $first] - $first_mean}]
    if {$best eq "NULL" || $offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best eq "NULL"} {
    error "cts: no balanced leaf within $port_register_reach um of [$inst getName]"
  }
  set before [expr {[pin_arrival [iterm_pin $clock_pin] $first] - $first_mean}]
  $clock_pin disconnect
  $clock_pin connect $best
  puts "cts: [$inst getName] from [format %+.1f $before] to [format %+.1f $best_offset] ps of the mean\
    at $first, on [$best getName]"
}

set moves [balance_port_registers cts $leaves $leaf_samples $scenes $port_register_spread $port_register_reach]
estimate_parasitics -placement
if {[undo_steep_moves cts $moves $port_register_slew]} {
  estimate_parasitics -placement
}

# A memory's clock buffer drives the clock pin at every edge and draws more current than any cell
# near it. Beside the pin it sat at the end of a row in the memories' pin channel, where the rails
# are fed from one side only, 3 to 4.5 um from the nearest M5 strap of one supply (R18: 14.1 mV,
# 2.0 %, the die's worst drop). It goes instead midway between the nearest VDD and VSS M5 straps
# that run beside the pin outside the memories' halos, so that both rails reach it within about
# 1.4 um.
proc open_m5_straps {net_name} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend macros [$inst getBBox]
    }
  }
  set xs {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set open 1
      foreach macro $macros {
        if {$x > [$macro xMin] - $halo && $x < [$macro xMax] + $halo} {
          set open 0
          break
        }
      }
      if {$open} {
        lappend xs $x
      }
    }
  }
  return [lsort -integer -unique $xs]
}

proc nearest_value {values target} {
  set best {}
  foreach value $values {
    if {$best eq {} || abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# The buffer copies a leaf buffer's input, either the nearest balanced leaf's or, one level up, that of
# its driver, whichever brings the memory nearer the top's mean. On the leaf's input alone the north
# banks hung on 44 to 93 um of wire and came 27 to 30 ps after the mean (R25c, 660.0 ps against the
# 650 ps limit).
set vdd_m5 [open_m5_straps VDD]
set vss_m5 [open_m5_straps VSS]
set first_scene [lindex $scenes 0]
foreach iterm $sram_clocks {
  lassign [iterm_center $iterm] pin_x y
  set x [expr {([nearest_value $vdd_m5 $pin_x] + [nearest_value $vss_m5 $pin_x]) / 2}]
  lassign [nearest_leaf $enable_leaves $x $y] best best_distance
  if {$best eq "NULL"} {
    error "cts: no balanced leaf of the register tree for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feeds [list [[$leaf_buffer findITerm A] getNet]]
  set upper [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
  if {$upper ne "NULL" && [[$upper getInst] findITerm A] ne "NULL"} {
    lappend feeds [[[$upper getInst] findITerm A] getNet]
  }
  set name clock_sram_[llength $::clock_tree_cells]
  set net [clock_buffer $name [[$leaf_buffer getMaster] getName] $x $y [lindex $feeds 0]]
  $iterm connect $net
  set buffer_input [[lindex $::clock_tree_cells end] findITerm A]
  set best_feed {}
  set best_offset {}
  foreach feed $feeds {
    $buffer_input disconnect
    $buffer_input connect $feed
    estimate_parasitics -placement
    set offset [expr {[pin_arrival [iterm_pin $iterm] $first_scene] - [mean_clock_arrival core_clk $first_scene]}]
    if {$best_feed eq {} || abs($offset) < abs($best_offset)} {
      set best_feed $feed
      set best_offset $offset
    }
  }
  $buffer_input disconnect
  $buffer_input connect $best_feed
  puts "cts: [[$iterm getInst] getName] on $name at x = [format %.3f [expr {double($x) / $dbu}]] um, fed from\
    [$best_feed getName] near [$leaf_buffer getName], [format %+.1f $best_offset] ps from the mean at $first_scene"
}

detailed_placement
estimate_parasitics -placement
read_sdc $::env(SDC)

# The enable registers that moved beside their tile gates keep their scan links, which can now span
# a tile (R25: 33.9 fF and 529 ps of slew on tile 4's).
repair_design

foreach scene $scenes {
  puts "cts: at $scene tiles [format %.1f [tile_target $scene $tile_pins $tile_views]] ps,\
    top registers [format %.1f [mean_clock_arrival core_clk $scene]] ps"
}

# memories against the top's mean
foreach scene $scenes {
  set mean [mean_clock_arrival core_clk $scene]
  foreach iterm $sram_clocks {
    set offset [expr {[pin_arrival [iterm_pin $iterm] $scene] - $mean}]
    puts "cts: at $scene [[$iterm getInst] getName] [format %+.1f $offset] ps from the mean"
  }
}
report_clock_skew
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

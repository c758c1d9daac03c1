proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "cts: no arrival of core_clk at $pin"
}

# The leaves of the ungated register tree below a net: each with the places of its sinks, and one
# register clock pin on it to read its arrival from. Clock gates are sinks, and the trunk is left out.
proc register_leaves {root} {
  set leaves {}
  set samples {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clock_trunk_* [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend sinks [iterm_center $iterm]
        if {![dict exists $samples [$net getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set samples [$net getName] $iterm
        }
      } elseif {[$inst findITerm Y] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $sinks]} {
      lappend leaves $net $sinks
    }
  }
  return [list $leaves $samples]
}

proc nearest_leaf {leaves x y} {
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
  return [list $best $best_distance]
}

# The leaves whose registers stay near the mean at both corners. A leaf that drives only clock gates has
# no register to read and is left out, since a gate's clock pin comes a gated branch earlier.
proc balanced_leaves {leaves leaf_samples scenes spread} {
  set slow [lindex $scenes 0]
  set fast [lindex $scenes end]
  set slow_mean [mean_clock_arrival core_clk $slow]
  set fast_mean [mean_clock_arrival core_clk $fast]
  set kept {}
  foreach {net points} $leaves {
    if {![dict exists $leaf_samples [$net getName]]} {
      continue
    }
    set pin [iterm_pin [dict get $leaf_samples [$net getName]]]
    lassign [offsets $pin $slow $fast $slow_mean $fast_mean] slow_offset fast_offset
    if {abs($slow_offset) <= $spread && abs($fast_offset) <= $spread} {
      lappend kept $net $points
    }
  }
  return $kept
}

# Port budgets count from the mean arrival at every corner, with the late derate on the reference and
# the early one on the register for setup, and the reverse for hold at the fast corner. A register
# that captures an input gains from a clock that is late at the slow corner and early at the fast one,
# and a register that drives an output from the opposite. Each such register moves to the leaf within
# reach that serves it best, among the leaves whose registers stay near the mean at both corners.
proc offsets {pin slow fast slow_mean fast_mean} {
  return [list [expr {[pin_arrival $pin $slow] - $slow_mean}] [expr {[pin_arrival $pin $fast] - $fast_mean}]]
}

proc balance_port_registers {stage leaves leaf_samples scenes spread reach} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_registers {}
  foreach port [get_ports {axi_* pix_*}] {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] [list $inst [expr {$input ? 1 : -1}]]
      }
    }
  }
  set slow [lindex $scenes 0]
  set fast [lindex $scenes end]
  set slow_mean [mean_clock_arrival core_clk $slow]
  set fast_mean [mean_clock_arrival core_clk $fast]
  set leaf_offsets {}
  foreach {net points} $leaves {
    if {![dict exists $leaf_samples [$net getName]]} {
      continue
    }
    set pin [iterm_pin [dict get $leaf_samples [$net getName]]]
    lassign [offsets $pin $slow $fast $slow_mean $fast_mean] slow_offset fast_offset
    if {abs($slow_offset) <= $spread && abs($fast_offset) <= $spread} {
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
      dict set leaf_offsets [$net getName] [list $net $box $slow_offset $fast_offset]
    }
  }
  # every arrival is read before the first move, since a move makes the timer update again
  dict for {name entry} $port_registers {
    set clock_pin [[lindex $entry 0] findITerm CLK]
    dict lappend port_registers $name {*}[offsets [iterm_pin $clock_pin] $slow $fast $slow_mean $fast_mean]
  }
  # Only registers on a leaf of the ungated tree move, and only to another such leaf, so that no register
  # leaves the branch of its clock gate.
  set moves {}
  dict for {name entry} $port_registers {
    lassign $entry inst direction slow_offset fast_offset
    set clock_pin [$inst findITerm CLK]
    if {![dict exists $leaf_samples [[$clock_pin getNet] getName]]} {
      continue
    }
    set score [expr {$direction * ($slow_offset - $fast_offset)}]
    if {abs($slow_offset) > $spread || abs($fast_offset) > $spread} {
      set score -1e9
    }
    lassign [iterm_center $clock_pin] x y
    set best NULL
    dict for {leaf_name leaf} $leaf_offsets {
      lassign $leaf net box leaf_slow leaf_fast
      set leaf_score [expr {$direction * ($leaf_slow - $leaf_fast)}]
      if {$leaf_score <= $score + 5} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$distance <= $reach * $dbu} {
        set best $net
        set score $leaf_score
      }
    }
    if {$best ne "NULL" && $best ne [$clock_pin getNet]} {
      lappend moves $inst [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $best
    }
  }
  puts "$stage: [dict size $port_registers] registers on port paths, [dict size $leaf_offsets] of\
    [expr {[llength $leaves] / 2}] leaves within $spread ps of the mean at both corners,\
    [expr {[llength $moves] / 2}] registers moved"
  return $moves
}

# A register that went to a far leaf lengthens that leaf's wire, and one hung 73 um from the leaf's
# other sinks saw 73.3 ps of clock slew at SS and 65.3 ps at TT, over sign-off's 60 (R37 trial). Each
# moved register whose clock slew is over the limit, with the wires estimated again, goes back.
proc undo_steep_moves {stage moves limit} {
  set undone 0
  foreach {inst net} $moves {
    set clock_pin [$inst findITerm CLK]
    set slew [get_property [iterm_pin $clock_pin] slew_max]
    if {$slew > $limit} {
      $clock_pin disconnect
      $clock_pin connect $net
      incr undone
    }
  }
  puts "$stage: $undone moved registers back, over $limit ps of clock slew"
  return $undone
}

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

proc tile_target {scene tile_pins tile_views} {
  set sum 0
  foreach iterm $tile_pins {
    set pin [get_pins "[[$iterm getInst] getName]/core_clk"]
    set sum [expr {$sum + [pin_arrival $pin $scene]}]
  }
  set insertion [tile_insertion $tile_views/ste_tile_${scene}.lib]
  return [expr {$sum / [llength $tile_pins] + $insertion}]
}

# The delay cells at the root of the register tree were counted at the clock tree stage from estimated
# wires. Routed globally, the register tree of R39 came out 63 ps later than the tiles at SS and 48 ps
# at FF, against 18 and 11 ps in R38, and hold repair then took 15,140 buffers on the tiles' outputs.
# Cells are taken out of the chain, or added to it, by the count that leaves the smaller gap at the
# worse corner, with each cell's delay read at both corners.
proc delay_chain {port_net} {
  set chain {}
  set net $port_net
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

proc rebalance_register_root {stage tile_views scenes master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ste_tile"} {
      lappend tile_pins [$inst findITerm core_clk]
    }
  }
  set chain [delay_chain $port_net]
  if {![llength $chain]} {
    puts "$stage: no delay cells at the root of the register tree"
    return 0
  }
  set end_loads [[[[lindex $chain end] findITerm Y] getNet] getITerms]
  foreach iterm $end_loads {
    if {[string match clock_trunk_* [[$iterm getInst] getName]]} {
      puts "$stage: the delay cells stand before the tiles' trunk, not the register tree"
      return 0
    }
  }
  set gaps {}
  set steps {}
  foreach scene $scenes {
    lappend gaps [expr {[tile_target $scene $tile_pins $tile_views] - [mean_clock_arrival core_clk $scene]}]
    set sum 0
    foreach inst $chain {
      set sum [expr {$sum + [pin_arrival [iterm_pin [$inst findITerm Y]] $scene] \
        - [pin_arrival [iterm_pin [$inst findITerm A]] $scene]}]
    }
    lappend steps [expr {$sum / [llength $chain]}]
  }
  # a positive count adds cells, a negative one takes them out
  set best 0
  set best_gap [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  for {set count [expr {-[llength $chain]}]} {$count <= 16} {incr count} {
    set worst [tcl::mathfunc::max {*}[lmap gap $gaps step $steps {expr {abs($gap - $count * $step)}}]]
    if {$worst < $best_gap - 1.0} {
      set best $count
      set best_gap $worst
    }
  }
  set text [join [lmap scene $scenes gap $gaps {format "%s %+.1f" $scene $gap}] ", "]
  if {$best < 0} {
    foreach inst [lrange $chain end+[expr {$best + 1}] end] {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
  } elseif {$best > 0} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set last [lindex $chain end]
    lassign [iterm_center [$last findITerm Y]] x y
    for {set i 0} {$i < $best} {incr i} {
      set loads [[[lindex [delay_chain $port_net] end] findITerm Y] getNet]
      set pins [lmap iterm [$loads getITerms] {
        if {[$iterm isOutputSignal]} continue
        iterm_pin $iterm
      }]
      set name clock_delay_${stage}_$i
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
        -buffer_name $name -net_name $name
    }
  }
  puts "$stage: tiles against the register tree $text ps, [llength $chain] delay cells,\
    [expr {$best < 0 ? "$best taken out" : "+$best added"}], [format %.1f $best_gap] ps left at the worse corner"
  return $best
}

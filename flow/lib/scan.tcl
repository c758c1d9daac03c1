proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # replace each flop in place, keeping its name and nets
  foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    regsub {^DFFHQN} $master_name SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
  }
  set others 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      incr others
      puts "scan: stays out of chains: [$inst getName] ([$master getName])"
    }
  }
  puts "scan: [llength $flops] flops swapped for scan flops, $others sequential cells left"
  return [llength $flops]
}

proc scan_pin_location {block port_name} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in columns that run north and south in turn. The chain goes out on every other
# column and comes back on the ones between, so that it ends beside the column where it began,
# near the edge that holds both scan ports.
proc scan_order {flops column_width start_x} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [scan_inst_location $inst] 0]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(round(($x_max - $x_min) / (2.0 * $column_width))))}]
  set step [expr {($x_max - $x_min + 1.0) / $columns}]
  set keyed {}
  foreach inst $flops x $xs {
    set column [expr {int(($x - $x_min) / $step)}]
    if {abs($start_x - $x_max) < abs($start_x - $x_min)} {
      set column [expr {$columns - 1 - $column}]
    }
    if {$column % 2 == 0} {
      set rank [expr {$column / 2}]
    } else {
      set rank [expr {$columns / 2 + ($columns - 1 - $column) / 2}]
    }
    set y [lindex [scan_inst_location $inst] 1]
    if {$rank % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $rank $y $inst]
  }
  set ordered {}
  foreach item [lsort -command scan_compare_keys $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_compare_keys {a b} {
  set order [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$order == 0} {
    set order [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
  }
  return $order
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from the last flop of its chain through a buffer. The cells that held
# the port low are removed once they drive nothing else.
proc scan_remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set busy 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dead_drivers $input
  }
}

proc scan_drive_port {block port_name source_net near_inst} {
  set db [ord::get_db]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    $old_net rename "[$old_net getName]_tied"
    scan_remove_dead_drivers $old_net
  }
  set port_net [odb::dbNet_create $block $port_name]
  $bterm connect $port_net
  regsub -all {[][]} $port_name _ base
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_buffer_$base"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$near_inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Each chain is {scan_in_port scan_out_port clock_names}. Chains that share clocks share their flops,
# split by x into strips from west to east in the order given.
proc scan_stitch_chains {chains {sync_first_stage *meta*} {column_width 8.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set claimed [dict create]
  set groups [dict create]
  foreach chain $chains {
    lassign $chain in_port out_port clocks
    dict lappend groups $clocks $chain
  }

  # flops per clock group, never in two groups
  set members [dict create]
  dict for {clocks group_chains} $groups {
    set flops {}
    foreach cell [all_registers -cells -clock [get_clocks $clocks]] {
      set inst [$block findInst [get_full_name $cell]]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $claimed [$inst getName]]} {
        error "scan: [$inst getName] is clocked by both [dict get $claimed [$inst getName]] and $clocks"
      }
      dict set claimed [$inst getName] $clocks
      lappend flops $inst
    }
    dict set members $clocks $flops
  }
  set unclaimed 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $claimed [$inst getName]]} {
      incr unclaimed
      puts "scan: no chain clock reaches [$inst getName]"
    }
  }
  if {$unclaimed} {
    error "scan: $unclaimed scan flops have no chain"
  }

  set enable_loads {}
  dict for {clocks group_chains} $groups {
    set flops [dict get $members $clocks]
    set count [llength $group_chains]
    set by_x {}
    foreach inst $flops {
      lappend by_x [list [lindex [scan_inst_location $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $group_chains $i] in_port out_port
      set first [expr {$i * $total / $count}]
      set last [expr {($i + 1) * $total / $count - 1}]
      set part {}
      foreach item [lrange $by_x $first $last] {
        lappend part [lindex $item 1]
      }
      set start_x [lindex [scan_pin_location $block $in_port] 0]
      set ordered [scan_order $part [expr {$column_width * $dbu}] $start_x]

      # a chain that ends on a synchronizer's first stage fails the crossing checks
      set moved 0
      while {[string match $sync_first_stage [[lindex $ordered end] getName]] && $moved < [llength $ordered]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
        incr moved
      }

      set previous [scan_port_net $block $in_port]
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block $inst]
      }
      scan_drive_port $block $out_port $previous [lindex $ordered end]
      puts "scan: chain $in_port -> $out_port on $clocks: [llength $ordered] flops"
      foreach inst $ordered {
        lappend enable_loads [$inst findITerm SE]
      }
    }
  }
  scan_enable_tree $block $enable_loads
}

# Scan enable tree: loads in chain order are near each other, so runs of them share a buffer, and
# the buffers are grouped again until the port drives few enough. The constraints hold scan_en
# constant in functional mode, where repair would leave its net unbuffered.
proc scan_enable_tree {block loads {fanout 24} {master BUFx4_ASAP7_75t_R}} {
  set db [ord::get_db]
  set enable_net [scan_port_net $block scan_en]
  set buffer_master [$db findMaster $master]
  set level 0
  while {[llength $loads] > $fanout} {
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set name "scan_enable_${level}_[llength $inputs]"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [scan_inst_location [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $enable_net
      lappend inputs $input
    }
    set loads $inputs
    incr level
  }
  puts "scan: scan_en drives [llength $loads] buffers of $level levels"
}

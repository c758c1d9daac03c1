set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set settings [file join $root flow $level settings.tcl]
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
}
source $settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "latite_ste"} {
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $::env(TILE_LEF)
}

proc cell_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr used [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $used / [$core dx] / [$core dy]}]
}

# The utilization target holds for the floorplan, before placement adds buffers.
if {[info exists ::env(FLOORPLAN_DEF)]} {
  read_def $::env(FLOORPLAN_DEF)
  set floorplan_utilization [cell_utilization]
  odb::dbChip_destroy [[ord::get_db] getChip]
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_side {bterm} {
  global die
  set box [pin_box $bterm]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Walk a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} {
      return unknown
    }
    set next NULL
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return unknown
}

# utilization
if {$level eq "ste_tile"} {
  set placed [cell_utilization]
  if {[info exists floorplan_utilization]} {
    set measured $floorplan_utilization
    set text "[format %.2f $measured] % at the floorplan, [format %.2f $placed] % placed"
  } else {
    set measured $placed
    set text "[format %.2f $measured] %"
  }
  verdict [expr {abs($measured - 68.0) <= 2.0 && $utilization == 68}] utilization \
    "$text, setting $utilization %, target 68 +/- 2"
}

# routing layers
set limit [expr {$level eq "ste_tile" ? "M6" : "M7"}]
set top_layer [lindex [split $signal_layers -] 1]
verdict [expr {$top_layer eq $limit}] layers "signal routing set to $signal_layers, top layer $limit"
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > [layer_number $limit]} {
      incr high
    }
  }
}
set pins_high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [layer_number [pin_layer $bterm]] > [layer_number $limit]} {
    incr pins_high
  }
}
verdict [expr {$high == 0 && $pins_high == 0}] layers "$high wire shapes and $pins_high pins above $limit"

# pins
if {$level eq "ste_tile"} {
  set off_edge {}
  foreach bterm [ports_matching *] {
    if {[pin_side $bterm] ne "south"} {
      lappend off_edge [$bterm getName]
    }
  }
  verdict [expr {[llength $off_edge] == 0}] pins "[llength $off_edge] pins off the spine edge [lrange $off_edge 0 4]"
  set others {}
  foreach bterm [ports_matching *] {
    if {![string match halo_* [$bterm getName]]} {
      lappend others [[pin_box $bterm] xMin]
    }
  }
  set west_limit [tcl::mathfunc::min {*}$others]
  set east_limit [tcl::mathfunc::max {*}$others]
  set halo_in [lmap b [ports_matching halo_in_*] {[pin_box $b] xMax}]
  set halo_out [lmap b [ports_matching halo_out_*] {[pin_box $b] xMin}]
  verdict [expr {[llength $halo_in] && [tcl::mathfunc::max {*}$halo_in] < $west_limit}] pins \
    "halo_in_ pins west of all other pins"
  verdict [expr {[llength $halo_out] && [tcl::mathfunc::min {*}$halo_out] > $east_limit}] pins \
    "halo_out_ pins east of all other pins"
  set clock [pin_box [$block findBTerm core_clk]]
  set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
  verdict [expr {$offset <= 2 * $dbu}] pins "core_clk [um $offset] um from the middle of the spine edge"
} else {
  foreach {pattern side} {axi_* west pix_* east reg_* south pwr_* south scan_* south} {
    set wrong 0
    set ports [ports_matching $pattern]
    foreach bterm $ports {
      if {[pin_side $bterm] ne $side} {
        incr wrong
      }
    }
    verdict [expr {[llength $ports] && $wrong == 0}] pins "$wrong of [llength $ports] $pattern pins off the $side edge"
  }
  foreach name {core_clk core_rst_n} {
    set box [pin_box [$block findBTerm $name]]
    set corner [expr {max([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]
    verdict [expr {[lsearch {south west} [pin_side [$block findBTerm $name]]] >= 0 && $corner <= 10 * $dbu}] pins \
      "$name [um $corner] um from the SW corner"
  }
}

# macros, channels and keep-outs
if {$level eq "latite_ste"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
      $tile_master {lappend tiles $inst} \
      $sram_master {lappend srams $inst}
  }
  verdict [expr {[llength $tiles] == 8 && [llength $srams] == 12}] macros \
    "[llength $tiles] tiles and [llength $srams] memories"

  set north {}
  set south {}
  foreach inst $tiles {
    regexp {([0-9]+)$} [$inst getName] -> strip
    set expected [expr {$strip < 4 ? $tile_orient_north : $tile_orient_south}]
    verdict [expr {[$inst getOrient] eq $expected && $expected eq ($strip < 4 ? "R0" : "R180")}] orientation \
      "[$inst getName] [$inst getOrient], row of strip $strip wants [expr {$strip < 4 ? "R0" : "R180"}]"
    if {$strip < 4} {
      lappend north [list [[$inst getBBox] xMin] $strip $inst]
    } else {
      lappend south [list [[$inst getBBox] xMin] $strip $inst]
    }
  }
  set north_order [lmap item [lsort -integer -index 0 $north] {lindex $item 1}]
  set south_order [lmap item [lsort -integer -index 0 -decreasing $south] {lindex $item 1}]
  verdict [expr {$north_order eq {0 1 2 3} && $south_order eq {4 5 6 7}}] orientation \
    "strips west to east $north_order in the north row, east to west $south_order in the south row"
  set north_bottom [tcl::mathfunc::min {*}[lmap item $north {[[lindex $item 2] getBBox] yMin}]]
  set south_top [tcl::mathfunc::max {*}[lmap item $south {[[lindex $item 2] getBBox] yMax}]]
  verdict [expr {$north_bottom > $south_top}] orientation "north row above the south row, spine [um [expr {$north_bottom - $south_top}]] um"

  foreach row [list $north $south] {
    set sorted [lsort -integer -index 0 $row]
    foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
      set gap [expr {[[[lindex $right 2] getBBox] xMin] - [[[lindex $left 2] getBBox] xMax]}]
      verdict [expr {$gap > 0 && $gap <= 12 * $dbu}] channels \
        "[[lindex $left 2] getName] to [[lindex $right 2] getName] [um $gap] um, at most 12"
    }
  }

  foreach inst $srams {
    verdict [expr {[lsearch {R0 MY} [$inst getOrient]] >= 0}] orientation "[$inst getName] [$inst getOrient], unrotated"
  }

  set macros [concat $tiles $srams]
  set overlaps 0
  foreach a $macros {
    set box_a [$a getBBox]
    if {[$box_a xMin] < [$die xMin] || [$box_a yMin] < [$die yMin] || [$box_a xMax] > [$die xMax] || [$box_a yMax] > [$die yMax]} {
      incr overlaps
    }
    foreach b $macros {
      set box_b [$b getBBox]
      if {$a ne $b && [$box_a xMax] > [$box_b xMin] && [$box_a xMin] < [$box_b xMax] &&
          [$box_a yMax] > [$box_b yMin] && [$box_a yMin] < [$box_b yMax]} {
        incr overlaps
      }
    }
  }
  verdict [expr {$overlaps == 0}] macros "$overlaps macros outside the die or on another"

  set halo [expr {round($macro_halo * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
      }
    }
  }
  verdict [expr {$intruders == 0}] keepouts "$intruders cells within $macro_halo um of a macro"
}

# The next SI pin or the scan output behind a net, through the buffers and inverters that
# placement may have put on the way.
proc follow_chain {net out_port} {
  set nets [list $net]
  set reaches 0
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $out_port] >= 0} {
        set reaches 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst 0]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  return [list NULL $reaches]
}

# scan chains, followed from each scan input through the SI pins
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts "SKIP chains: not stitched"
} else {
  set chained 0
  foreach chain $scan_chains {
    lassign $chain in_port out_port clock
    set net [[$block findBTerm $in_port] getNet]
    set roots {}
    set length 0
    set last NULL
    while {$net ne "NULL"} {
      lassign [follow_chain $net $out_port] next reaches
      if {$next eq "NULL"} {
        break
      }
      lappend roots [clock_root [$next findITerm CLK]]
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    set roots [lsort -unique $roots]
    verdict [expr {$length > 0 && $reaches}] chains "$in_port to $out_port, $length flops"
    verdict [expr {$roots eq [list $clock]}] chains "$in_port clocked by $roots, wants $clock"
    if {$last ne "NULL"} {
      verdict [expr {![string match *meta* [$last getName]]}] chains "$in_port ends on [$last getName]"
    }
  }
  verdict [expr {$chained == $stitched}] chains "$chained of $stitched scan flops in [llength $scan_chains] chains"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0

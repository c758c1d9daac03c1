set script_dir [file dirname [info script]]
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib scan.tcl]
source [file join $script_dir settings.tcl]

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $tile_master} {
    lappend tiles $inst
  } elseif {$master_name eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $tiles] != 8 || [llength $srams] != 12} {
  error "floorplan: found [llength $tiles] tiles and [llength $srams] memories, expected 8 and 12"
}
set tile_master_obj [$db findMaster $tile_master]
set sram_master_obj [$db findMaster $sram_master]
set tile_width [expr {double([$tile_master_obj getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master_obj getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]

# Macro origins sit on a grid of 0.432 um, a multiple of the site width and of the M5 pitch, so
# that the tiles' spine pins stay on the top's tracks.
proc snap {value {grid 0.432}} {
  return [expr {round($value / $grid) * $grid}]
}

# die from the tile size
set column_pitch [snap [expr {$tile_width + $tile_channel}]]
set tile_x0 [snap $west_block]
set south_y [snap $south_margin 0.27]
set north_y [snap [expr {$south_y + $tile_height + $spine_height}] 0.27]
set die_width [snap [expr {$tile_x0 + 3 * $column_pitch + $tile_width + $east_strip}]]
set die_height [snap [expr {$north_y + $tile_height + $north_margin}] 0.27]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set channel [expr {$column_pitch - $tile_width}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um,\
  tiles [format %.3f $tile_width] x [format %.3f $tile_height] um, channels [format %.3f $channel] um,\
  spine [format %.3f [expr {$north_y - $south_y - $tile_height}]] um"
if {$channel > $tile_channel_limit} {
  error "floorplan: tile channel of $channel um is over $tile_channel_limit um"
}

# tiles in strip order, north row west to east, south row east to west
foreach inst $tiles {
  regexp {([0-9]+)$} [$inst getName] -> strip
  if {$strip < 4} {
    set x [expr {$tile_x0 + $strip * $column_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $tile_orient_north -exact
  } else {
    set x [expr {$tile_x0 + (7 - $strip) * $column_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $tile_orient_south -exact
  }
}

# Halo store in the west block: banks 0 and 1 north of the spine, 2 and 3 south, each bank one row
# of three memories. The first two face each other across a pin channel, and the third faces the
# channel beside the tiles.
set spine_bottom [expr {$south_y + $tile_height}]
set bank_y [list \
  $north_y \
  [expr {$north_y + $sram_height + $sram_bank_gap}] \
  [expr {$spine_bottom - $sram_height}] \
  [expr {$spine_bottom - 2 * $sram_height - $sram_bank_gap}]]
set column_x [list \
  $sram_edge_gap \
  [expr {$sram_edge_gap + $sram_width + $sram_pin_channel}] \
  [expr {$sram_edge_gap + 2 * $sram_width + $sram_pin_channel + $sram_pair_gap}]]
foreach inst $srams {
  if {![regexp {g_bank\[([0-9])\]\.g_macro\[([0-9])\]} [string map {\\ {}} [$inst getName]] -> bank column]} {
    error "floorplan: no bank and column in the name [$inst getName]"
  }
  place_macro -macro_name [$inst getName] \
    -location [list [snap [lindex $column_x $column]] [snap [lindex $bank_y $bank] 0.27]] \
    -orientation [lindex $sram_orients $column]
}
foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}
set sram_east [expr {[lindex $column_x 2] + $sram_width}]
puts "floorplan: memories end at x = [format %.3f $sram_east] um, [format %.3f [expr {$tile_x0 - $sram_east}]] um from the tiles"

# scan flops
scan_swap_flops

# pins by side
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_side_pins {ports side layer from to} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$side eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set usable {}
  foreach track $tracks {
    if {$track >= $from * $dbu && $track <= $to * $dbu} {
      lappend usable $track
    }
  }
  set step [expr {double([llength $usable]) / [llength $ports]}]
  if {$step < 2} {
    error "floorplan: [llength $ports] pins do not fit on the $side edge from $from to $to um"
  }
  set index 0
  foreach port $ports {
    set position [expr {double([lindex $usable [expr {int(($index + 0.5) * $step)}]]) / $dbu}]
    switch $side {
      south {
        place_pin -pin_name $port -layer $layer -location [list $position 0.2] -pin_size {0.024 0.4}
      }
      west {
        place_pin -pin_name $port -layer $layer -location [list 0.2 $position] -pin_size {0.4 0.024}
      }
      east {
        set x [expr {double([$die xMax]) / $dbu - 0.2}]
        place_pin -pin_name $port -layer $layer -location [list $x $position] -pin_size {0.4 0.024}
      }
    }
    incr index
  }
}

set clock_ports {core_clk core_rst_n}
set west_ports [ports_matching $block {axi_*}]
set east_ports [ports_matching $block {pix_*}]
set south_ports [ports_matching $block {reg_* scan_*}]
set power_ports [ports_matching $block {pwr_*}]
set sides [concat $clock_ports $west_ports $east_ports $south_ports $power_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $sides [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no side"
  }
}
place_side_pins $clock_ports south $south_pin_layer $pin_edge_margin [expr {$pin_edge_margin + 1.0}]
place_side_pins $south_ports south $south_pin_layer [expr {$pin_edge_margin + 2.0}] [expr {$tile_x0 - $pin_edge_margin}]
# The acknowledge reaches a clamp bank at every tile, so the handshake sits below the middle channel of
# the south row, from where the farthest bank is half the die away. From the SW corner its buffered
# wire took 580 ps to the banks of tiles 3 and 4 (R37 trials).
set power_x [expr {$tile_x0 + 2 * $column_pitch - $channel / 2}]
place_side_pins $power_ports south $south_pin_layer [expr {$power_x - $power_pin_span / 2}] \
  [expr {$power_x + $power_pin_span / 2}]
place_side_pins $west_ports west $edge_pin_layer [expr {$spine_bottom + $pin_edge_margin}] [expr {$north_y - $pin_edge_margin}]
# the stream pins stay within reach of the output merge in the spine
set spine_middle [expr {($spine_bottom + $north_y) / 2.0}]
place_side_pins $east_ports east $edge_pin_layer [expr {$spine_middle - $east_pin_span / 2}] \
  [expr {$spine_middle + $east_pin_span / 2}]
puts "floorplan: pins [llength $clock_ports] at the SW corner, [llength $west_ports] west,\
  [llength $east_ports] east, [llength $south_ports] south, [llength $power_ports] south at\
  [format %.1f $power_x] um"

# taps, with rows kept off the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set core [$block getCoreArea]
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
puts "floorplan: standard cells fill [format %.2f [expr {100.0 * $used / $row_area}]] % of the rows"

write_db $out_dir/2_1_floorplan.odb

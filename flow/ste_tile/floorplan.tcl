set script_dir [file dirname [info script]]
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib scan.tcl]
source [file join $script_dir settings.tcl]

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_obj [$lib findSite $site]
  }
}
set site_width [$site_obj getWidth]
set row_height [$site_obj getHeight]

# core size from the cell area, counting every flop as its scan twin
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[123]_)} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set side [expr {sqrt($cell_area / ($utilization / 100.0))}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($side / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin [expr {round($core_margin * $dbu)}]

# The die width is an odd number of half M5 pitches, so that the spine pins land on the top's
# M5 tracks both in R0 and in R180.
set pin_pitch [[$tech findLayer $pin_layer] getPitch]
set die_width [expr {$core_width + 2 * $margin - $pin_pitch / 2}]
set die_width [expr {(($die_width + $pin_pitch - 1) / $pin_pitch) * $pin_pitch + $pin_pitch / 2}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
    [expr {double($margin + $core_width) / $dbu}] [expr {double($margin + $core_height) / $dbu}]]
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: cell area [format %.1f [expr {double($cell_area) / $dbu / $dbu}]] um2,\
  core [format %.3f [expr {double($core_width) / $dbu}]] x [format %.3f [expr {double($core_height) / $dbu}]] um,\
  die [format %.3f [expr {double($die_width) / $dbu}]] x [format %.3f [expr {double($die_height) / $dbu}]] um"

# scan flops
scan_swap_flops

# spine pins, all on the south edge
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set west_ports {}
set east_ports {}
foreach prefix {halo_in_ in_ seq_ tile_rst} {
  lappend west_ports {*}[lsearch -all -inline -glob $port_names "${prefix}*"]
}
foreach prefix {cfg_ scan_ out_ halo_out_} {
  lappend east_ports {*}[lsearch -all -inline -glob $port_names "${prefix}*"]
}
set spine_ports [concat $west_ports $east_ports core_clk]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $spine_ports [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no place on the spine edge"
  }
}

set tracks [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX]
set edge [expr {round($pin_edge_margin * $dbu)}]
set middle [expr {$die_width / 2}]
set clock_gap [expr {round(1.0 * $dbu)}]
set west_tracks {}
set east_tracks {}
set clock_track [lindex $tracks 0]
foreach x $tracks {
  if {abs($x - $middle) < abs($clock_track - $middle)} {
    set clock_track $x
  }
  if {$x >= $edge && $x <= $middle - $clock_gap} {
    lappend west_tracks $x
  } elseif {$x >= $middle + $clock_gap && $x <= $die_width - $edge} {
    lappend east_tracks $x
  }
}

proc place_edge_pins {ports tracks layer} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {double([llength $tracks]) / [llength $ports]}]
  if {$step < 2} {
    error "floorplan: [llength $ports] pins do not fit on [llength $tracks] tracks"
  }
  set index 0
  foreach port $ports {
    set x [expr {double([lindex $tracks [expr {int(($index + 0.5) * $step)}]]) / $dbu}]
    place_pin -pin_name $port -layer $layer -location [list $x 0.2] -pin_size {0.024 0.4}
    incr index
  }
}
place_edge_pins $west_ports $west_tracks $pin_layer
place_edge_pins $east_ports $east_tracks $pin_layer
place_pin -pin_name core_clk -layer $pin_layer -location [list [expr {double($clock_track) / $dbu}] 0.2] \
  -pin_size {0.024 0.4}
puts "floorplan: [llength $spine_ports] pins on the south edge, [llength $west_ports] west and [llength $east_ports] east of core_clk"

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr used [expr {[$master getWidth] * [$master getHeight]}]
}
puts "floorplan: utilization [format %.2f [expr {100.0 * $used / $core_width / $core_height}]] %"

write_db $out_dir/2_1_floorplan.odb

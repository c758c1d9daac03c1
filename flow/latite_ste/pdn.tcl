set script_dir [file dirname [info script]]
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir settings.tcl]

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# supply nets
foreach {name type} {VDD POWER VDD_ST POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
    add_global_connection -net VDD_ST -inst_pattern "^[$inst getName]\$" -pin_pattern {^VDD_ST$} -power
  }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_ST

# Tile rows and the x span of each row, channels included, from the placed tiles.
set rows {}
set row_x0 {}
set row_x1 {}
foreach inst $tiles {
  set box [$inst getBBox]
  dict set rows [$box yMin] [$box yMax]
  lappend row_x0 [$box xMin]
  lappend row_x1 [$box xMax]
}
set row_x0 [tcl::mathfunc::min {*}$row_x0]
set row_x1 [tcl::mathfunc::max {*}$row_x1]
set core [$block getCoreArea]

# The M8 and M9 mesh is drawn here and not by pdngen, because its straps change net by region:
# VDD_ST over the tile rows, VDD over the spine, the memories and the east strip, and VSS on every
# other strap across the whole die, which joins the ground of both supplies in metal. The M9 strap
# nearest each channel carries VDD_ST across the spine, so that both tile rows are one net.
set mesh_width [expr {round($mesh_strap_width * $dbu)}]
set mesh_step [expr {round($mesh_strap_step * $dbu)}]
set mesh_gap [expr {round(1.0 * $dbu)}]

proc mesh_strap {net layer x0 y0 x1 y1} {
  set wires [$net getSWires]
  if {[llength $wires]} {
    set wire [lindex $wires 0]
  } else {
    set wire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
}

proc in_tile_row {rows y0 y1} {
  dict for {bottom top} $rows {
    if {$y1 > $bottom && $y0 < $top} {
      return 1
    }
  }
  return 0
}

set vdd [$block findNet VDD]
set vdd_st [$block findNet VDD_ST]
set vss [$block findNet VSS]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set half [expr {$mesh_width / 2}]

# M9, vertical: VSS whole, the others split at the edges of the tile rows
set bands [list [$core yMin]]
dict for {bottom top} $rows {
  lappend bands $bottom $top
}
lappend bands [$core yMax]
set bands [lsort -integer -unique $bands]
set channel_centers {}
foreach inst $tiles {
  set box [$inst getBBox]
  lappend channel_centers [expr {[$box xMax] + round($tile_channel * $dbu / 2)}]
}
set index 0
for {set x [expr {[$core xMin] + round($mesh_offset * $dbu)}]} {$x + $half < [$core xMax]} {incr x $mesh_step} {
  if {$index % 2 == 0} {
    mesh_strap $vss $m9 [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax]
  } else {
    set bridge 0
    foreach center $channel_centers {
      if {abs($x - $center) <= $mesh_step && $center < $row_x1} {
        set bridge 1
      }
    }
    set y_low [lindex $bands 1]
    set y_high [lindex $bands end-1]
    if {$bridge} {
      mesh_strap $vdd_st $m9 [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high
      set segments [list [$core yMin] $y_low $y_high [$core yMax]]
    } else {
      set segments {}
      foreach y0 [lrange $bands 0 end-1] y1 [lrange $bands 1 end] {
        lappend segments $y0 $y1
      }
    }
    foreach {y0 y1} $segments {
      if {$y1 - $y0 < $mesh_step} {
        continue
      }
      set over_tiles [expr {[in_tile_row $rows $y0 $y1] && $x > $row_x0 && $x < $row_x1}]
      set net [expr {$over_tiles ? $vdd_st : $vdd}]
      mesh_strap $net $m9 [expr {$x - $half}] [expr {$y0 + $mesh_gap}] [expr {$x + $half}] [expr {$y1 - $mesh_gap}]
    }
  }
  incr index
}

# M8, horizontal: VSS whole, the others VDD_ST over the tile rows and VDD elsewhere
set index 0
for {set y [expr {[$core yMin] + round($mesh_offset * $dbu)}]} {$y + $half < [$core yMax]} {incr y $mesh_step} {
  set y0 [expr {$y - $half}]
  set y1 [expr {$y + $half}]
  if {$index % 2 == 0} {
    mesh_strap $vss $m8 [$core xMin] $y0 [$core xMax] $y1
  } elseif {[in_tile_row $rows [expr {$y0 - $mesh_gap}] [expr {$y1 + $mesh_gap}]]} {
    set inside 1
    dict for {bottom top} $rows {
      if {$y0 < $bottom + $mesh_gap && $y1 > $bottom - $mesh_gap} {
        set inside 0
      }
      if {$y0 < $top + $mesh_gap && $y1 > $top - $mesh_gap} {
        set inside 0
      }
    }
    if {$inside} {
      mesh_strap $vdd $m8 [$core xMin] $y0 [expr {$row_x0 - $mesh_gap}] $y1
      mesh_strap $vdd_st $m8 $row_x0 $y0 $row_x1 $y1
      mesh_strap $vdd $m8 [expr {$row_x1 + $mesh_gap}] $y0 [$core xMax] $y1
    }
  } else {
    mesh_strap $vdd $m8 [$core xMin] $y0 [$core xMax] $y1
  }
  incr index
}

# standard cell grid on VDD up to M7
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# vias of the mesh, to the top grid and to the tiles' M7 straps
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M7 M8}

# Each memory draws its current through M4 pins 0.1 um wide, so it gets M5 straps at twice the
# core pitch, which keeps the path along those pins short.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Bumps at a 50 um pitch, VSS on every other one. The others are VDD_ST over the tiles and VDD
# elsewhere. Each bump feeds the straps of its net that lie under its pad, at three points along the
# pad, and these points become the sign-off sources of the grid.
set bump_pitch [expr {round($bump_pitch_um * $dbu)}]
set pad_half [expr {round($bump_pad_um * $dbu / 2)}]
set die [$block getDieArea]

# Two columns stand on the west block, where the memories draw most of the top's current, and
# one row along the middle of the spine.
set x_start [expr {[$die xMin] + ($row_x0 - [$die xMin] - $bump_pitch) / 2}]
set columns [expr {([$die xMax] - $x_start) / $bump_pitch + 1}]
set bottoms [lsort -integer [dict keys $rows]]
set spine_y [expr {([dict get $rows [lindex $bottoms 0]] + [lindex $bottoms 1]) / 2}]
set y_start [expr {$spine_y - (($spine_y - [$die yMin]) / $bump_pitch) * $bump_pitch}]
set rows_count [expr {([$die yMax] - $y_start) / $bump_pitch + 1}]
set sources [dict create VDD {} VDD_ST {} VSS {}]
set bumps [dict create VDD 0 VDD_ST 0 VSS 0]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows_count} {incr j} {
    set x [expr {$x_start + $i * $bump_pitch}]
    set y [expr {$y_start + $j * $bump_pitch}]
    set tiles [expr {$x > $row_x0 && $x < $row_x1 && [in_tile_row $rows $y $y]}]
    if {($i + $j) % 2 == 0} {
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
        if {abs($strap_x - $x) > $pad_half} {
          continue
        }
        foreach offset [list [expr {-$pad_half / 2}] 0 [expr {$pad_half / 2}]] {
          set point_y [expr {$y + $offset}]
          if {$point_y >= [$box yMin] && $point_y <= [$box yMax]} {
            dict lappend sources $name [format {["M9", %.3f, %.3f]} [expr {double($strap_x) / $dbu}] [expr {double($point_y) / $dbu}]]
            incr points
          }
        }
      }
    }
    if {$points} {
      dict incr bumps $name
    } else {
      puts "pdn: bump at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] finds no $name strap"
    }
  }
}
set toml [open $out_dir/power_sources.toml w]
puts $toml "# generated by flow/latite_ste/pdn.tcl from the bump plan; signoff/latite_ste.sources.toml is its copy"
puts $toml {[power]}
dict for {name points} $sources {
  puts $toml "sources.$name = \[[join $points {, }]\]"
  puts "pdn: [dict get $bumps $name] bumps and [llength $points] source points on $name"
}
close $toml

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def

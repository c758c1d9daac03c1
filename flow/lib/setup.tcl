set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set level $::env(LEVEL)
set out_dir [file join $flow_root build $level]
if {[info exists ::env(OUT)]} {
  set out_dir $::env(OUT)
}
file mkdir $out_dir
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set tile_views [file join $flow_root build ste_tile]
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# technology, cells and design
if {[info exists ::env(IN)]} {
  read_db $::env(IN)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "latite_ste"} {
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_lef $tile_views/ste_tile.lef
  }
}

# liberty, one corner or several
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
set lib_dir $platform_dir/lib/NLDM
foreach lib_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner [string tolower $lib_corner]]
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  if {$level eq "latite_ste"} {
    # the memory has a typical view only, so it is read at every corner
    read_liberty {*}$corner_option $lib_dir/fakeram_256x64.lib
    read_liberty {*}$corner_option $tile_views/ste_tile_[string tolower $lib_corner].lib
  }
}

if {![info exists ::env(IN)]} {
  read_verilog $::env(NETLIST)
  link_design $level
}
read_sdc $::env(SDC)

# wire parasitics
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Hold in shift mode is repaired under the functional clock with the scan controls set as in shift,
# because a hold check does not depend on the period. The functional constraints hold the scan enable
# at 0, so the scan enable and the shift paths are otherwise never repaired. Their setup at the
# functional period means nothing, so hold buffers may break it.
proc repair_shift_hold {margin shift_cases func_cases} {
  foreach {port value} $shift_cases {
    if {$value eq "free"} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis $value [get_ports $port]
    }
  }
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  foreach {port value} $func_cases {
    set_case_analysis $value [get_ports $port]
  }
}

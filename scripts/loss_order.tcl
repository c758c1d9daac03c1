set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER SS]
set top_netlist [setting TOP_NETLIST build/latite_ste/6_final.v]
set tile_lib [setting TILE_LIB build/ste_tile/ste_tile_[string tolower $corner].lib]
set top_spef [setting TOP_SPEF build/signoff/latite_ste/parasitics/$corner.spef]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME ""]/platforms/asap7]
set first_stage [setting FIRST_STAGE {u_power_ctrl.u_hold_sync.meta*/D}]
set takers [setting TAKERS {u_out_merge.edge_*/D}]
set_thread_count [setting THREADS 2]

foreach file [list $top_netlist $tile_lib $top_spef] {
  if {![file readable $file]} {
    error "loss order: cannot read $file"
  }
}
if {[file mtime $top_spef] < [file mtime build/latite_ste/6_final.def]} {
  error "loss order: $top_spef is older than the top's layout; run its sign-off first"
}

# cells, memories and the tile's view
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef build/ste_tile/ste_tile.lef
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $tile_lib
read_verilog $top_netlist
link_design latite_ste
read_spef $top_spef
set ::clock_tree_built 1
read_sdc constraints/latite_ste/func.sdc

# The fall of pwr_st_ack is followed through the hold's asynchronous clear as well, and timed from the
# pin with no exception.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -from [get_ports pwr_st_ack]

proc clock_edge {pin side} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "loss order: no arrival of core_clk at [get_full_name $pin]"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

proc data_arrival {to side} {
  with_output_to_variable text [list report_checks -unconstrained -from [get_ports pwr_st_ack] -to $to \
    -path_delay $side -format end -digits 6 -group_path_count 100000]
  set arrivals {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+INF\s+([-0-9.]+)} $line -> pin arrival]} {
      lappend arrivals [list $pin $arrival]
    }
  }
  return $arrivals
}

# The first stage must take the fall no later than any register that takes a beat from the clamps:
# its latest arrival after its earliest clock against the takers' earliest
# arrival after their latest clock.
set stage_pins [get_pins $first_stage]
if {[llength $stage_pins] != 1} {
  error "loss order: [llength $stage_pins] pins match $first_stage, not 1"
}
set stage [data_arrival $stage_pins max]
if {[llength $stage] != 1} {
  error "loss order: no path from pwr_st_ack to [get_full_name $stage_pins]"
}
set stage_clock [clock_edge [get_pins -of_objects [get_cells -of_objects $stage_pins] -filter "name == CLK"] early]
set stage_time [expr {[lindex $stage 0 1] - $stage_clock}]

set worst {}
set count 0
foreach entry [data_arrival [get_pins $takers] min] {
  lassign $entry name arrival
  set pin [get_pins $name]
  set clock [clock_edge [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"] late]
  set time [expr {$arrival - $clock}]
  incr count
  if {$worst eq "" || $time < [lindex $worst 1]} {
    set worst [list $name $time $arrival]
  }
}
if {!$count} {
  error "loss order: no path from pwr_st_ack to $takers"
}
set margin [expr {[lindex $worst 1] - $stage_time}]
puts [format "loss order %s: first stage %s at %.1f ps after the pin, %.1f ps against its clock" $corner \
  [lindex $stage 0 0] [lindex $stage 0 1] $stage_time]
puts [format "loss order %s: earliest of %d takers %s at %.1f ps after the pin, %.1f ps against its clock" \
  $corner $count [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]
puts [format "loss order %s: margin %.1f ps %s" $corner $margin [expr {$margin >= 0 ? "PASS" : "FAIL"}]]
if {$margin < 0} {
  exit 1
}

set level [lindex $argv 0]
if {$level eq "latite_ste"} {
  set design_file design.json
} else {
  set design_file designs/$level.json
}
set out_dir build/$level
if {[llength $argv] > 1} {
  set out_dir [lindex $argv 1]
}
file mkdir $out_dir

set_thread_count 4

# rtl list of the level, the first "files" array of its design file
set channel [open $design_file r]
set design_text [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_text]} {
  error "$design_file has no file list"
}
set rtl_files [regexp -all -inline {[^\s",]+} $file_text]

# slow corner, one flavour after another
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
if {$level eq "latite_ste"} {
  read_liberty $lib_dir/fakeram_256x64.lib
}

# Flops stay RVT and in the DFFHQN family, whose members have scan twins for the swap after the
# floorplan. DFFHQx4 and DFFLQx4 have none, and scan flops come only from that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# registers keep their names for the checks against the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "latite_ste"} {
  set_reset_inputs {core_rst_n reg_rst_n}
} else {
  set_reset_inputs {tile_rst}
}

# The tile is hardened on its own and stands in the top as its abstract.
if {$level eq "latite_ste"} {
  read_rtl -top $level -blackbox ste_tile {*}$rtl_files
} else {
  read_rtl -top $level {*}$rtl_files
}
link_design $level

# Kit cells that the rtl places (clock gates, clamps) stay as written, also a gate that is always open.
set placed_cells [get_cells -hierarchical *u_cell]
if {[llength $placed_cells]} {
  set_dont_touch $placed_cells
}

read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# No clock gates are inferred, because a new gate would have its test enable tied low and stop the
# shift through the registers behind it.
synthesize -stages $out_dir/1_synth_stages

write_netlist $out_dir/1_synth.v
file copy -force constraints/$level/func.sdc $out_dir/1_synth.sdc

# Registers that the rtl copies on purpose are equal from reset on, and a policy that joins equal
# registers would merge them. Stop if any copy is missing from the netlist.
if {$level eq "latite_ste"} {
  set copies {}
  foreach module {u_fetch u_in_bus u_sequencer u_halo_relay u_halo_store u_out_merge} {
    lappend copies $module.local_rst
  }
} else {
  set copies {u_ctrl.out_keep}
  foreach module {u_ibuf u_header u_lines u_window u_stencil} {
    lappend copies $module.reset
  }
  foreach lane {0 1 2 3} {
    lappend copies g_lane\[$lane\].u_lane.reset
    foreach name {row_coef row_shift row_rounding} {
      lappend copies u_stencil.$name\[$lane\]
    }
  }
}
set channel [open $out_dir/1_synth.v r]
set netlist [read $channel]
close $channel
set lost {}
foreach copy $copies {
  if {[string first "\\$copy\[" $netlist] < 0 && [string first "\\$copy\$" $netlist] < 0} {
    lappend lost $copy
  }
}
if {[llength $lost]} {
  error "registers lost in synthesis: $lost"
}
puts "kept register copies: [llength $copies]"

# reports
report_results > $out_dir/synth_results.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_check_types > $out_dir/synth_checks.txt

# size by kind
set channel [open $out_dir/synth_cells.txt r]
set usage [read $channel]
close $channel
set cells 0
set flops 0
set gates 0
set slvt 0
foreach line [split $usage \n] {
  if {![regexp {^\s*(\d+)\s+\S+\s+(\S+)_ASAP7_75t_(R|L|SL)$} $line -> count cell flavour]} {
    continue
  }
  incr cells $count
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
  }
  if {[regexp {^ICG} $cell]} {
    incr gates $count
  }
  if {$flavour eq "SL"} {
    incr slvt $count
  }
}
set size "level $level\ncells $cells\nflops $flops\nclock_gates $gates\nslvt_cells $slvt\n"
if {$cells > 0} {
  append size [format "slvt_share %.3f\n" [expr {double($slvt) / $cells}]]
}
set channel [open $out_dir/synth_size.txt w]
puts -nonewline $channel $size
close $channel
puts -nonewline $size

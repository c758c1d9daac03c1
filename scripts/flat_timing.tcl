set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set sdc_file [setting SDC constraints/latite_ste/$mode.sdc]
set tile_netlist [setting TILE_NETLIST build/ste_tile/6_final.v]
set top_netlist [setting TOP_NETLIST build/latite_ste/6_final.v]

# Parasitics are sign-off's extraction of each level's final layout, written by that level's last whole
# sign-off run, which the levels are signed off on. The router's own extraction gave the clock trunk to
# the tiles about 10 ps less delay (R18c). An extraction older than the layout's DEF fails.
set tile_spef [setting TILE_SPEF build/signoff/ste_tile/parasitics/$corner.spef]
set top_spef [setting TOP_SPEF build/signoff/latite_ste/parasitics/$corner.spef]
foreach {spef def} [list $tile_spef build/ste_tile/6_final.def $top_spef build/latite_ste/6_final.def] {
  if {$spef ne "none" && [file exists $spef] && [file exists $def] && [file mtime $spef] < [file mtime $def]} {
    error "flat timing: $spef is older than $def; run the level's sign-off first"
  }
}
set out_dir [setting OUT build/flat_timing]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME ""]/platforms/asap7]
set name ${mode}_$corner
file mkdir $out_dir
set_thread_count [setting THREADS 4]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# TOP_SPEF=none leaves the top unannotated, which fails below, so that a layout without a final
# extraction can still be looked at
set inputs [list $sdc_file $tile_netlist $tile_spef $top_netlist]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}

# cells and memories
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# typical view only, so it stands at every corner
read_liberty $lib_dir/fakeram_256x64.lib

# both levels, the tile from its own netlist
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier latite_ste

set channel [open $tile_netlist r]
regexp {module\s+(\w+)} [read $channel 4096] -> tile_module
close $channel
set channel [open $top_netlist r]
set tiles [regexp -all -inline -line "^\\s*$tile_module\\s+(\\S+)\\s*\\(" [read $channel]]
close $channel
set tiles [lmap {line tile} $tiles {set tile}]
if {![llength $tiles]} {
  error "flat timing: $top_netlist has no instance of $tile_module"
}
puts "flat timing: $tile_module copies [join $tiles {, }]"

# Parasitics come before the constraints, because the port budgets are taken from the mean clock
# arrival that the annotated tree gives.
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# every driver that reaches a load must be annotated in full
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[string match Found* $line]} {
    puts "flat timing: $line"
  }
  if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {$object eq ""} {
    set object [get_ports -quiet $driver]
  }
  if {$object eq ""} {
    lappend unannotated $driver
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    continue
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$ends > 1} {
    lappend unannotated $driver
  }
}
foreach driver [lrange $unannotated 0 19] {
  puts "flat timing: no parasitics on the net of $driver"
}
if {[llength $unannotated]} {
  fail "unannotated_nets [llength $unannotated]"
}

# constraints of the mode as the sign-off reads them
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# setup and hold
proc slack_figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "flat timing: no figure in '$text'"
  }
  return $value
}
set figures {}
foreach {side check} {max setup min hold} {
  set wns [slack_figure [list report_worst_slack -$side -digits 1] {worst slack \S+ (-?[0-9.]+)}]
  set tns [slack_figure [list report_tns -$side -digits 1] {tns \S+ (-?[0-9.]+)}]
  dict set figures ${check}_wns_ps $wns
  dict set figures ${check}_tns_ps $tns
  if {$wns < 0} {
    fail "${check}_wns_ps $wns"
  }
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $out_dir/${name}_$check.rpt
}

# clock arrival at every register, tile registers and memories included
set clock [get_clocks core_clk]
set groups [dict create top {} memory {}]
foreach tile $tiles {
  dict set groups $tile {}
}
set arrivals [open $out_dir/${name}_clock.txt w]
puts $arrivals "pin early_ps late_ps"
set register_pins {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set pin_name [get_full_name $pin]
  lappend register_pins $pin_name
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    fail "no clock arrival at $pin_name"
    continue
  }
  puts $arrivals [format "%s %.1f %.1f" $pin_name $early $late]
  set group top
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set group memory
  }
  set head [lindex [split $pin_name /] 0]
  if {[dict exists $groups $head]} {
    set group $head
  }
  dict lappend groups $group [list $early $late]
}
close $arrivals

proc spread {pairs} {
  set early [lmap pair $pairs {lindex $pair 0}]
  set late [lmap pair $pairs {lindex $pair 1}]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

set everything {}
set tile_pairs {}
set group_lines {}
dict for {group pairs} $groups {
  if {![llength $pairs]} {
    fail "no core_clk register in $group"
    continue
  }
  lappend everything {*}$pairs
  if {$group ni {top memory}} {
    lappend tile_pairs {*}$pairs
  }
  lassign [spread $pairs] earliest latest width mean
  lappend group_lines [format "group %s pins %d earliest_ps %.1f latest_ps %.1f spread_ps %.1f mean_ps %.1f" \
    $group [llength $pairs] $earliest $latest $width $mean]
}
set insertion_limit 650
set skew_limit 120
if {[llength $everything]} {
  lassign [spread $everything] earliest insertion skew
  dict set figures clock_pins [llength $everything]
  dict set figures earliest_ps [format %.1f $earliest]
  dict set figures insertion_ps [format %.1f $insertion]
  dict set figures skew_ps [format %.1f $skew]
  if {$insertion > $insertion_limit} {
    fail [format "insertion_ps %.1f over %s" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew_ps %.1f over %s" $skew $skew_limit]
  }
}
if {[llength $tile_pairs] && [llength [dict get $groups top]]} {
  set top_mean [lindex [spread [dict get $groups top]] 3]
  set tile_mean [lindex [spread $tile_pairs] 3]
  dict set figures top_mean_ps [format %.1f $top_mean]
  dict set figures tile_mean_ps [format %.1f $tile_mean]
  dict set figures top_to_tiles_ps [format %.1f [expr {$top_mean - $tile_mean}]]
}

# A clock-path slew limit is searched for in the mode's files, since the timer keeps it only as a limit
# on pins. The fanout walk stops at clock gates and at the tile boundary, so it is restarted from the
# gate outputs and from the loads of every net that it leaves.
proc constraint_lines {file} {
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file readable $sourced]} {
      lappend found {*}[constraint_lines $sourced]
    } else {
      lappend found $line
    }
  }
  return $found
}
set slew_limit ""
foreach line [constraint_lines $sdc_file] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    regexp {\s(-?[0-9.]+)\s} "$line " -> slew_limit
  }
}
if {$slew_limit eq ""} {
  dict set figures clock_slew "none (no set_max_transition -clock_path in the constraints)"
} else {
  set sources [get_ports core_clk]
  set seen {}
  set worst_slew 0
  set over 0
  while {[llength $sources]} {
    set fresh {}
    foreach pin [get_fanout -from $sources] {
      set pin_name [get_full_name $pin]
      if {![dict exists $seen $pin_name]} {
        dict set seen $pin_name 1
        lappend fresh $pin
      }
    }
    set sources {}
    foreach pin $fresh {
      if {[get_property $pin is_port]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
      }
      if {$slew > $slew_limit} {
        incr over
        if {$over <= 20} {
          puts [format "flat timing: clock slew %.1f ps at %s" $slew [get_full_name $pin]]
        }
      }
      set cell [get_property $pin instance]
      if {[get_property $pin direction] eq "input"} {
        if {[get_property $cell is_clock_gate]} {
          lappend sources {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
        continue
      }
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {![dict exists $seen [get_full_name $load]]} {
          lappend sources $load
        }
      }
    }
  }
  set missed 0
  foreach pin_name $register_pins {
    if {![dict exists $seen $pin_name]} {
      incr missed
    }
  }
  if {$missed} {
    fail "clock slew walk missed $missed register clock pins"
  }
  dict set figures clock_slew_pins [dict size $seen]
  dict set figures clock_slew_ps [format %.1f $worst_slew]
  if {$over} {
    fail [format "clock_slew_ps %.1f over %s at %d pins" $worst_slew $slew_limit $over]
  }
}

# summary of the session
set summary [open $out_dir/$name.summary w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "constraints $sdc_file"
puts $summary "netlists $top_netlist $tile_netlist"
puts $summary "parasitics $top_spef, $tile_spef on [join $tiles {, }]"
puts $summary "unannotated_nets [llength $unannotated]"
dict for {key value} $figures {
  puts $summary "$key $value"
}
puts $summary "arrivals are the late ones except earliest_ps, skew is the spread of late arrivals over every pin"
foreach line $group_lines {
  puts $summary $line
}
foreach failure $::failures {
  puts $summary "FAIL $failure"
}
puts $summary "result [expr {[llength $::failures] ? "FAIL" : "PASS"}]"
close $summary
puts "flat timing: [expr {[llength $::failures] ? "FAIL" : "PASS"}] $mode $corner, summary in $out_dir/$name.summary"

if {[llength $::failures]} {
  exit 1
}

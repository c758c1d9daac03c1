set script_dir [file dirname [info script]]
source [file join $script_dir settings.tcl]
set corners $repair_corners
set ::clock_tree_built 1
source [file join $script_dir .. lib setup.tcl]
source [file join $script_dir .. lib report.tcl]
source [file join $script_dir clock_leaves.tcl]
set scenes [string tolower $corners]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers


# Each net is known by its pins, their cells and their places, so that the nets that a repair touches
# can be found and routed again afterwards.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Timing of the routed wires as sign-off extracts them. Sign-off's extraction gives long wires more
# delay than the router's own: on R18c the trunk to the tiles arrived 10 ps later and the paths from the
# tiles' in_credit lost 9 to 12 ps, while the median endpoint moved by 0.6 ps. The make rule of this
# stage runs sign-off's parasitics check on the routed database first, and each corner reads its SPEF.
set rc_dir [file join $out_dir 5_2_signoff_rc parasitics]
foreach scene $scenes {
  set spef [file join $rc_dir [string toupper $scene].spef]
  if {![file exists $spef]} {
    error "eco: no sign-off parasitics at $spef"
  }
  read_spef -corner $scene $spef
}
report_parasitic_annotation
stage_summary eco_before $scenes

# The acknowledge hold, its synchronizer's first stage and the gates that feed their data pins move
# beside the pwr_st_ack port buffer, the hold's clear goes onto that buffer's output, which no repair
# may change afterwards, and both registers take the nearest balanced leaf of the register tree. The
# merge drops the beats of a loss only if that stage takes a fall of the acknowledge no later than the
# merge's edge registers take it through the clamps. Where the net enters the spine, 124 ps after the
# pin at SS, the derates on the two clocks left too little of that order (R38c, R38d).
set ack_stage_pattern {^u_power_ctrl\.u_hold_sync\.meta\$}

# the cell that drives a net through buffers alone, and the buffers on the way
proc source_through_buffers {net} {
  set buffers {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $buffers]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $driver $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

# cells that drive nothing any more, with the buffers behind them that then drive nothing either
proc remove_dead_buffers {insts} {
  set removed 0
  while {[llength $insts]} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    set output [$inst findITerm Y]
    if {[llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set dead_net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $dead_net
    incr removed
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend insts [$driver getInst]
    }
  }
  return $removed
}

proc hold_beside_port {} {
  global ack_hold_pattern ack_stage_pattern scenes port_register_spread
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # the port's buffer
  set loads [[[$block findBTerm pwr_st_ack] getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "eco: pwr_st_ack does not enter one buffer"
  }
  set port_buffer [[lindex $loads 0] getInst]
  set feed_net [[$port_buffer findITerm Y] getNet]

  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {([regexp $ack_hold_pattern $name] || [regexp $ack_stage_pattern $name]) && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 2} {
    error "eco: [llength $registers] registers match the acknowledge hold and its first stage, not 2"
  }
  set cells $registers
  foreach inst $registers {
    lassign [source_through_buffers [[$inst findITerm D] getNet]] driver
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
      lappend cells [$driver getInst]
    }
  }

  # Between cells of the group the nets go straight, and the buffers that carried them across the die
  # go.
  set dropped {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [source_through_buffers [$iterm getNet]] driver buffers
      if {$driver eq "NULL" || ![llength $buffers] || [lsearch -exact $cells [$driver getInst]] < 0} {
        continue
      }
      $iterm disconnect
      $iterm connect [$driver getNet]
      lappend dropped [lindex $buffers 0]
    }
  }
  set removed [remove_dead_buffers $dropped]

  set clear_count 0
  foreach inst $registers {
    set clear [$inst findITerm RESETN]
    if {$clear ne "NULL"} {
      $clear disconnect
      $clear connect $feed_net
      incr clear_count
    }
  }
  if {$clear_count != 1} {
    error "eco: $clear_count asynchronous clears among the acknowledge hold's registers, not 1"
  }
  $feed_net setDoNotTouch 1

  # The leaves are read before the registers move, so that their own pins do not count as sinks at the
  # new place. Read afterwards, their old leaf at the controller seemed 1.6 um away, and its clock reached
  # them with 124 ps of slew at TT (R38c, against 60).
  lassign [register_leaves [[$block findBTerm core_clk] getNet]] leaves leaf_samples
  set balanced [balanced_leaves $leaves $leaf_samples $scenes $port_register_spread]
  lassign [$port_buffer getLocation] x y
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    lassign [nearest_leaf $balanced {*}[$port_buffer getLocation]] leaf distance
    $clock_pin disconnect
    $clock_pin connect $leaf
    puts "eco: [$inst getName] beside [$port_buffer getName], on [$leaf getName]\
      [format %.1f [expr {double($distance) / $dbu}]] um away"
  }
  puts "eco: [llength $cells] cells of the acknowledge hold beside [$port_buffer getName], $removed buffers\
    between them taken out"
  set ::ack_cells $cells
}

# whether a register's data input comes from a port that matches one of the patterns, through at
# most depth gates besides buffers
proc samples_port {inst patterns {depth 3}} {
  set nets [list [list [[$inst findITerm D] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          return 1
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set next [expr {[string match BUF* $master] ? $level : $level + 1}]
    if {$next > $depth} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [list [$iterm getNet] $next]
      }
    }
  }
  return 0
}

# the register whose output reaches a net through buffers and inverters alone, and the cell whose
# input pin is on that register's own net
proc chain_source {net} {
  set pin NULL
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $pin]
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}

# The last registers of a chain that take a data port, unknown outside a transfer, move to the chain's
# start, so that scan_out shows no such value in functional mode, and so does a synchronizer's first
# stage, which the crossing checks do not allow at a chain's end. The placement's stitching put
# u_reg_bridge.wdata_hold[7] at the end of the reg_clk chain on R37, and scan_out[17] was unknown in the
# four-state runs of the final netlist.
set scan_end_data_ports {reg_wdata* reg_addr* reg_write axi_rdata* axi_rresp* axi_rlast}
proc end_chain_off_data_ports {in_port out_port} {
  global scan_end_data_ports
  set block [ord::get_db_block]
  lassign [chain_source [[$block findBTerm $out_port] getNet]] last out_pin
  if {$last eq "" || $out_pin eq "NULL"} {
    error "eco: no register drives $out_port through buffers"
  }
  set moved {}
  set tail $last
  while {[samples_port $tail $scan_end_data_ports] || [string match *meta* [$tail getName]]} {
    lappend moved [$tail getName]
    set head $tail
    lassign [chain_source [[$tail findITerm SI] getNet]] tail
    if {$tail eq ""} {
      error "eco: every register of the chain to $out_port takes a data port"
    }
  }
  if {![llength $moved]} {
    puts "eco: the chain to $out_port ends on [$last getName]"
    return
  }
  # the first register of the chain
  set net [[$block findBTerm $in_port] getNet]
  set first NULL
  while {$first eq "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "eco: $in_port does not reach one scan input through buffers"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
      set first $load
    } else {
      set net [[[$load getInst] findITerm Y] getNet]
    }
  }
  set start_net [$first getNet]
  set end_net [$out_pin getNet]
  set head_pin [$head findITerm SI]
  set head_net [$head_pin getNet]
  $out_pin disconnect
  $out_pin connect $head_net
  $head_pin disconnect
  $head_pin connect $start_net
  $first disconnect
  $first connect $end_net
  puts "eco: [llength $moved] registers that take data ports move from the end to the start of the chain\
    to $out_port, which now ends on [$tail getName]"
}

# Two rounds. The first repairs on sign-off's parasitics, and its new and moved nets are timed by
# estimates; on R19 these estimates came out 20 to 30 % under the wires that were then routed, and a
# path that the repairs left at +27 ps ended at -22 ps. The second round therefore times the nets that
# the first one routed again by their extraction, keeps sign-off's parasitics for the others, and
# repairs once more.
set round_changed {}
foreach round {1 2} {
  if {$round == 2} {
    if {![llength $round_changed]} {
      break
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set nets {}
    foreach name $round_changed {
      set net [sta::find_net $name]
      if {$net ne "NULL" && $net ne ""} {
        lappend nets $net
      }
    }
    puts "eco: [llength $nets] of [llength $round_changed] nets of round 1 found by the timer"
    if {[llength $nets] < 0.99 * [llength $round_changed]} {
      error "eco: the timer does not find the nets that round 1 changed"
    }
    write_spef -nets $nets $out_dir/5_3_eco_round1.spef
    foreach scene $scenes {
      read_spef -corner $scene $out_dir/5_3_eco_round1.spef
    }
    stage_summary eco_round1 $scenes
  }
  set before [net_signatures $block]
  global_route -start_incremental
  remove_fillers

  # The two memories of a mirrored pair face one pin channel, and their clock buffers came to stand side by
  # side on one rail, which dropped 13.0 mV there, 1.86% of VDD (R36). Each buffer within 2 um across
  # and four rows of another moves four rows along the channel, and its nets are routed again.
  if {$round == 1} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set spacing [expr {4 * $row_height}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set placed {}
    set moved 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {expr {[string match clock_sram_* [$inst getName]] ? $inst : [continue]}}]] {
      lassign [$inst getLocation] x y
      set start $y
      set crowded 1
      while {$crowded} {
        set crowded 0
        foreach point $placed {
          if {abs([lindex $point 0] - $x) < 2 * $dbu && abs([lindex $point 1] - $y) < $spacing} {
            set crowded 1
            set y [expr {$y + $spacing}]
            break
          }
        }
      }
      if {$y != $start} {
        $inst setLocation $x $y
        incr moved
      }
      lappend placed [list $x $y]
    }
    puts "eco: $moved memory clock buffers moved off a shared rail"

    hold_beside_port
    end_chain_off_data_ports {scan_in[17]} {scan_out[17]}
  }

  # Routed wires break slew limits that the estimates kept. Sign-off's slew check reported a net behind
  # scan_mode at 397 ps against 320 in functional mode on R18c, where the flow's timing, with scan_mode
  # held at 0, saw it as a constant and left it. The repair therefore runs with no scan port held.
  foreach {port value} [concat $func_cases $shift_cases] {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach {port value} $func_cases {
    set_case_analysis $value [get_ports $port]
  }

  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_shift_hold $eco_hold_margin $shift_cases $func_cases

  # With the tile rail off, the tiles' clock gates are held and the port budgets follow another register
  # near the mean arrival, which moved pix_ready's paths by about 8 ps on R18c (sign-off -0.7 ps in that
  # mode, +7.5 ps in the functional one). That mode's constraints are read for a repair of its own, and
  # the functional ones again after it.
  read_sdc [file join [file dirname $::env(SDC)] tiles_off.sdc]
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  unset_case_analysis [get_ports pwr_st_ack]
  read_sdc $::env(SDC)

  # Flat timing takes a tile register near the mean arrival as the ports' reference. The top's own
  # timing takes one of its registers, which shares clock path with the output registers, so on R27
  # every output met hold at FF by 63.9 ps more and setup at SS by 84.5 ps more than in flat timing.
  # The core clock's outputs are therefore repaired against a tile's clock pin, with the tile's own
  # tree added, which gave each output's flat slack to 0.1 ps on R27. The hold margin is just under 0,
  # which adds no padding: on R21 the padding put three buffers on outputs that did not need them and
  # cost up to 65 ps of their setup in flat timing.
  foreach scene {ss ff} {
    set latency_file [file join $tile_views ste_tile_clock_$scene.tcl]
    if {![file exists $latency_file]} {
      error "eco: no tile clock latency at $latency_file"
    }
    source $latency_file
    if {![info exists tile_tree_early_$scene] || ![info exists tile_tree_late_$scene]} {
      error "eco: $latency_file does not give the tile's early and late latency"
    }
  }
  puts "eco: tile tree ss $tile_tree_early_ss to $tile_tree_late_ss, ff $tile_tree_early_ff to $tile_tree_late_ff"
  set tile_pins [get_pins -of_objects [get_cells u_tile*] -filter "name == core_clk"]
  set tile_arrivals {}
  foreach pin $tile_pins {
    lappend tile_arrivals [list [expr {[pin_arrival $pin ss] + [pin_arrival $pin ff]}] $pin]
  }
  set tile_arrivals [lsort -real -index 0 $tile_arrivals]
  set reference [lindex $tile_arrivals [expr {[llength $tile_arrivals] / 2}] 1]
  puts "eco: outputs against [get_full_name $reference]"
  set inside [list -clock core_clk -reference_pin $reference]
  set core_outputs [get_ports {axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
  lappend core_outputs {*}[get_ports {pix_valid pix_data[*] pix_keep[*] pix_last}]
  set stream_outputs $core_outputs
  for {set bit 0} {$bit < 17} {incr bit} {
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
  }
  foreach group {axi_ar* axi_rready pix_*} {
    set ports [get_ports -filter "direction == output" $group]
    with_output_to_variable text {report_checks -to [lindex $ports 0] -path_delay max -format full -digits 3}
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> budget]} {
      error "eco: no output delay on [get_full_name [lindex $ports 0]]"
    }
    set_output_delay {*}$inside -max [expr {abs($budget) - $tile_tree_early_ss + $port_margin}] $ports
  }
  set_output_delay {*}$inside -min [expr {-$tile_tree_late_ff - $port_margin}] $core_outputs
  set stream_inputs {}
  foreach group {{axi_arready axi_r*} pix_ready} {
    set ports [get_ports -filter "direction == input" $group]
    with_output_to_variable text {report_checks -from [lindex $ports 0] -path_delay max -format full -digits 3}
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay} $text -> budget]} {
      error "eco: no input delay on [get_full_name [lindex $ports 0]]"
    }
    set_input_delay {*}$inside -max [expr {abs($budget) + $tile_tree_late_ss + $port_margin}] $ports
    set_input_delay {*}$inside -min [expr {$tile_tree_early_ff - $port_hold_margin}] $ports
    lappend stream_inputs {*}$ports
  }
  report_checks -path_delay min -to $core_outputs -format end -group_path_count 5
  repair_timing -hold -hold_margin -0.01

  # The earlier stages padded the read address for hold up to 96.5 ps at FF in the top's timing, which
  # left it 37.5 ps short of setup in flat timing (R27). The cells of an output that misses setup, from
  # the port back to its register, are swapped for super-low threshold ones while it still meets hold.
  # Their delay changes less between the corners, so a swap gains several times more setup at SS than
  # it gives up hold at FF.
  set swapped 0
  foreach port $stream_outputs {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    while {[get_property $port slack_max] < 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base threshold]} {
        break
      }
      if {$threshold ne "SL"} {
        if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} {
          break
        }
        replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_SL
        if {[get_property $port slack_min] < 0} {
          replace_cell [get_cells [$inst getName]] $master
          break
        }
        incr swapped
      }
      set input [$inst findITerm A]
      if {[[$inst getMaster] isSequential] || $input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  # inputs alike, from the port forward to the register (R27 trial: axi_rresp[1] -2.6 ps flat)
  foreach port $stream_inputs {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    while {[get_property $port slack_max] < 0} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base threshold]} {
        break
      }
      if {$threshold ne "SL"} {
        if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} {
          break
        }
        replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_SL
        if {[get_property $port slack_min] < 0} {
          replace_cell [get_cells [$inst getName]] $master
          break
        }
        incr swapped
      }
      set output [$inst findITerm Y]
      if {[[$inst getMaster] isSequential] || $output eq "NULL"} {
        break
      }
      set net [$output getNet]
    }
  }
  # An input that still misses has gates and hold buffers past the chain from its port, which the walk
  # above leaves (R38: two BUFx4 cells of the R flavour behind the gate into u_fetch.ar_valid, 81 ps at
  # SS, and axi_arready at -4.4 ps in flat timing). The cells of its worst path are swapped as above.
  foreach port $stream_inputs {
    if {[get_property $port slack_max] >= 0} {
      continue
    }
    set path [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {[lsearch -exact $cells [get_full_name $cell]] < 0} {
        lappend cells [get_full_name $cell]
      }
    }
    foreach name $cells {
      if {[get_property $port slack_max] >= 0} {
        break
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base threshold]
          || [get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} {
        continue
      }
      replace_cell [get_cells $name] ${base}_ASAP7_75t_SL
      if {[get_property $port slack_min] < 0} {
        replace_cell [get_cells $name] $master
        continue
      }
      incr swapped
    }
  }
  puts "eco: $swapped cells on the stream and read ports swapped to the super-low threshold"

  # ports that the swaps left short, then their hold again
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin -0.01
  report_checks -path_delay max -from $stream_inputs -format end -group_path_count 5
  report_checks -path_delay min -from $stream_inputs -format end -group_path_count 5
  report_checks -path_delay max -to $stream_outputs -format end -group_path_count 5
  report_checks -path_delay min -to $core_outputs -format end -group_path_count 5
  read_sdc $::env(SDC)

  # The timing repairs fold some input buffers into the gates behind them, so each data input whose only
  # load is not a buffer gets one again.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    regsub -all {[][]} [$bterm getName] {_} label
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name ${label}eco -net_name ${label}eco
    puts "eco: buffer again at [$bterm getName]"
  }
  detailed_placement
  check_placement
  foreach inst $::ack_cells {
    $inst setPlacementStatus FIRM
  }
  set after [net_signatures $block]

  set touched 0
  set changed {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
    lappend changed $name
  }
  puts "eco: round $round, $touched nets touched by the repair are routed again"

  # changed nets only: global route for their guides, then the detailed router
  global_route -end_incremental
  detailed_route -output_drc $out_dir/5_3_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
  puts "eco: round $round, antenna violations [check_antennas -report_file $out_dir/5_3_eco_antenna_$round.rpt]"
  set round_changed $changed
}

filler_placement $filler_cells
global_connect
check_placement

estimate_parasitics -global_routing
stage_summary eco $scenes
write_db $out_dir/5_3_eco.odb
write_def $out_dir/5_3_eco.def
write_verilog $out_dir/5_3_eco.v

proc corner_slack {side scene} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
  set worst {}
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc cell_area_summary {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr used [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
  }
  return [list [expr {double($used) / $dbu / $dbu}] [expr {100.0 * $used / $row_area}]]
}

# one line a stage, for the run records
proc stage_summary {stage scenes} {
  set fields {}
  foreach scene $scenes {
    lappend fields "$scene setup [corner_slack max $scene] hold [corner_slack min $scene]"
  }
  lassign [cell_area_summary] area utilization
  with_output_to_variable tns [list report_tns]
  puts "summary $stage: [join $fields {, }], [string trim $tns],\
    cell area [format %.1f $area] um2, utilization [format %.2f $utilization] %"
}

# The router writes its congestion report only where edges overflow, so a missing file means none.
proc global_route_overflow {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set channel [open $report_file r]
  set overflow 0
  foreach line [split [read $channel] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $channel
  return $overflow
}

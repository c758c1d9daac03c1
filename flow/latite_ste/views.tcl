set script_dir [file dirname [info script]]
source [file join $script_dir settings.tcl]

# The views are written from a copy of the constraints without set_driving_cell, as the tile's are,
# because the timing model adds the port's driver to every arc.
set work_dir $::env(WORK)
file mkdir $work_dir
set view_corner [string tolower $::env(CORNER)]
set source_sdc [open $::env(SDC) r]
set lines [split [read $source_sdc] \n]
close $source_sdc
set views_sdc [file join $work_dir views_$view_corner.sdc]
set filtered [open $views_sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $filtered $line
}
close $filtered
if {$dropped == 0} {
  error "views: $::env(SDC) has no set_driving_cell to leave out"
}
set ::env(SDC) $views_sdc

source [file join $script_dir .. lib setup.tcl]

# sign-off's extraction of this corner
read_spef $::env(SPEF)
report_parasitic_annotation
puts "views: corner $corner, $dropped driving cell lines left out"

write_timing_model -library_name latite_ste_$view_corner -cell_name latite_ste $out_dir/latite_ste_$view_corner.lib

# The abstract, the netlists and the port timing do not depend on the corner, so only the slow corner
# writes them.
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/latite_ste.lef
  write_verilog -include_pwr_gnd $out_dir/latite_ste_pg.v

  # worst setup path through each port, for the comparison with the timing model
  set ports {}
  foreach pattern {axi_arready axi_rvalid axi_rlast axi_rresp[0] axi_rdata[0] axi_rdata[100] axi_rdata[190] axi_rdata[255]
      axi_araddr[6] axi_araddr[31] axi_arlen[0] axi_arvalid axi_rready
      pix_ready pix_valid pix_last pix_keep[0] pix_data[0] pix_data[161] pix_data[511]
      reg_req reg_write reg_addr[2] reg_wdata[0] reg_wdata[31] reg_ack reg_irq reg_rdata[0] reg_rdata[31]} {
    lappend ports {*}[get_ports $pattern]
  }
  set timing [open [file join $work_dir port_timing_ss.tsv] w]
  puts $timing "port\tdirection\tclock\tperiod\tslack\tport_arrival\tarrival\tendpoint"
  foreach port $ports {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max]
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
    }
    if {![llength $paths]} {
      puts $timing "[get_full_name $port]\t$direction\t-\t-\t-\t-\t-\t-"
      continue
    }
    set path [lindex $paths 0]
    set endpoint [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set points [get_property $path points]
    puts $timing [join [list [get_full_name $port] $direction [get_name $clock] [get_property $clock period]\
      [format %.2f [get_property $path slack]] [format %.2f [get_property [lindex $points 0] arrival]]\
      [format %.2f [get_property [lindex $points end] arrival]] [get_full_name $endpoint]] \t]
  }
  close $timing
  report_checks -from [get_ports axi_rdata[*]] -path_delay max -format full_clock_expanded -digits 2 \
    > [file join $work_dir axi_rdata_ss.rpt]
  report_checks -to [get_ports pix_data[161]] -path_delay max -format full_clock_expanded -digits 2 \
    > [file join $work_dir pix_data_161_ss.rpt]
}

set script_dir [file dirname [info script]]

# The constraints leave out set_driving_cell for views, because the timing model adds the clock
# port's driver to every arc and then shows hold at the top about 25 ps better than it is.
set ::env(STE_VIEWS) 1
source [file join $script_dir .. lib setup.tcl]

# After the clock tree the port budgets follow it, so the constraints are read again with the tree's
# latency. Before it the clock port drives every register, and the clock stays ideal.
if {[llength [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]] < 100} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $out_dir/ste_tile.lef
write_timing_model -library_name ste_tile_[string tolower $corner] -cell_name ste_tile \
  $out_dir/ste_tile_[string tolower $corner].lib

set utilization 68
set utilization_tolerance 2
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_edge south
set pin_edge_margin 2.0
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M7
set place_density 0.72
set place_setup_margin 0
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40
set clock_tree_options {}
set repair_corners {SS FF}
set setup_margin 10
set shift_cases {scan_en free}
set func_cases {scan_en 0}
set hold_margin 12
set route_wns_limit -34
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
set route_adjustments {M2 0.5 M3 0.3 M4-M6 0.15}

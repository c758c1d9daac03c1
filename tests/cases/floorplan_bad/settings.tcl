set utilization 68
set utilization_tolerance 2
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_edge south
set pin_edge_margin 2.0
set signal_layers M2-M7
set clock_layers M4-M6
set supply_pin_layer M7
set place_density 0.72
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
}

set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tile_master ste_tile
set sram_master fakeram_256x64
set tile_channel 10.0
set tile_channel_limit 12.0
set spine_height 50.0
set west_block 80.0
set east_strip 30.0
set south_margin 12.0
set north_margin 4.0
set macro_halo 2.0
set sram_edge_gap 6.0
set sram_pin_channel 10.0
set sram_pair_gap 2.0
set sram_bank_gap 4.0
set tile_orient_north R0
set tile_orient_south R180
set sram_orients {MY R0 MY}
set edge_pin_layer M4
set south_pin_layer M5
set pin_edge_margin 2.0
set east_pin_span 120.0
set power_pin_span 4.0
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set pin_edge_keepout 4.0
set clamp_name_pattern {^(g_clamp\[\d+\]\.u_clamp|u_scan_clamp)\.g_bit\[\d+\]\.u_cell$}
set clamp_count 984
set clamp_offset 1.5
set clamp_register_pattern {^u_power_ctrl\.clamp_open\[[0-7]\]}
set ack_hold_pattern {^u_power_ctrl\.ack_hold\$}
set ack_hold_depth 1.0
set place_setup_margin 0
set scan_chains {
  {scan_in[16] scan_out[16] core_clk}
  {scan_in[17] scan_out[17] reg_clk}
}
set mesh_strap_width 2.0
set mesh_strap_step 3.2
set mesh_offset 2.0
set bump_pitch_um 50.0
set bump_pad_um 16.0
set repair_corners {SS FF}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
# delay cells of the same threshold as the trees, so that they keep the balance at every corner
set clock_delay_buffer BUFx2_ASAP7_75t_SL
# A trunk stage costs about 21 ps whether it drives 3 or 13 fF, so long steps shorten the trunk. At
# 80 um the 525 um trunk of the 673.5 um die put the latest tile register at 648.6 ps (R25c).
set clock_trunk_step 120.0
set clock_trunk_inset 4.0
set clock_delay_least 8
set clock_delay_most 16
set port_register_spread 15
set port_register_reach 80
set port_register_slew 60
set clock_max_skew 40
# copies of a clock gate beside its registers keep the gated branches shallow, so that a gate sees the
# clock late enough for its enable
set clock_tree_options {-clone_clock_gates}
set setup_margin 10
set shift_cases {scan_en free scan_mode 1}
set func_cases {scan_en 0 scan_mode 0}
set hold_margin 4
set route_wns_limit -34
# The router's extraction read the output select of the merge 13.6 ps slower than sign-off's (R29), so
# the ECO repairs with 15 ps. Repair does not reach that path, which stayed at +3.5 ps in sign-off's
# extraction and -8.9 ps in the router's on a trial of this margin.
set eco_setup_margin 15
set eco_hold_margin 4
# The tile's latency comes from its own database with an ideal edge at the clock pin, which on R29 read
# the late arrival 5.1 ps under the flat one at SS. The ports keep 11 ps, so that flat timing keeps 5.
set port_margin 11
set port_hold_margin 0
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
# The spine holds all the top's logic and is routed far more densely than the rest of the die,
# where usage stays near 16 %, so the usual reserves on M2 and M3 only move overflow into it.
set route_adjustments {M2 0.1 M3 0.05 M4-M7 0.0}
set supply_voltage 0.7

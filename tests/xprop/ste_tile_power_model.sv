// Stand-in for ste_tile that models its rail only. While VDD_ST is off every
// output is unknown. Once the rail is on, the outputs stay unknown until a
// clock edge with tile_rst high and then hold 0, as after a reset. An unknown
// control input makes them unknown again. The rail is xprop_tb.vdd_st.
module ste_tile_power_model
  import ste_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     tile_rst,
  input  logic [STE_BEAT_BITS-1:0] in_data,
  input  logic                     in_valid,
  output logic                     in_credit,
  input  logic                     seq_step,
  input  logic                     seq_clear,
  input  logic                     seq_dec_start,
  input  logic                     seq_dec_idle,
  input  logic                     seq_dec_valid,
  input  logic                     seq_win_valid,
  input  logic                     seq_win_first,
  input  logic                     seq_win_edge,
  input  logic                     seq_win_top,
  input  logic                     seq_win_bottom,
  input  logic                     seq_win_long,
  input  logic                     seq_win_left,
  input  logic                     seq_win_keep,
  input  logic                     seq_win_last,
  output logic                     seq_ready,
  input  logic [47:0]              cfg_coef,
  input  logic [3:0]               cfg_shift,
  input  logic [9:0]               cfg_rows,
  input  logic [STE_HALO_BITS-1:0] halo_in_data,
  input  logic                     halo_in_valid,
  output logic [STE_HALO_BITS-1:0] halo_out_data,
  output logic                     halo_out_valid,
  output logic [STE_OUT_BITS-1:0]  out_data,
  output logic [LANES-1:0]         out_keep,
  output logic                     out_valid,
  output logic                     out_last,
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out
);

  localparam int STATE_BITS = 1 + 1 + STE_HALO_BITS + 1 + STE_OUT_BITS + LANES + 1 + 1;

  logic [STATE_BITS-1:0] state;
  logic [1:0]            chain;
  logic                  control_unknown;

  assign {in_credit, seq_ready, halo_out_data, halo_out_valid, out_data, out_keep, out_valid, out_last} = state;
  assign scan_out = chain;

  assign control_unknown = $isunknown({tile_rst, in_valid, seq_step, seq_clear, seq_dec_start, seq_dec_idle,
                                       seq_dec_valid, seq_win_valid, seq_win_first, seq_win_edge, seq_win_top,
                                       seq_win_bottom, seq_win_long, seq_win_left, seq_win_keep, seq_win_last,
                                       halo_in_valid, scan_en});

  initial begin
    state = 'x;
    chain = 'x;
  end

  // a falling rail loses every flop at once
  always @(negedge xprop_tb.vdd_st) begin
    state = 'x;
    chain = 'x;
  end

  always @(posedge core_clk) begin
    if (xprop_tb.vdd_st !== 1'b1) begin
      state <= 'x;
      chain <= 'x;
    end else if (control_unknown) begin
      state <= 'x;
      chain <= 'x;
    end else begin
      if (tile_rst) begin
        state <= '0;
      end
      if (scan_en) begin
        chain <= scan_in;
      end else if (tile_rst) begin
        chain <= '0;
      end
    end
  end

endmodule

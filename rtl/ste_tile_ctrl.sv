module ste_tile_ctrl
  import ste_pkg::*;
(
  input  logic        core_clk,
  input  logic        tile_rst,
  input  logic        scan_en,
  input  logic        seq_step,
  input  logic        seq_clear,
  input  logic        seq_dec_start,
  input  logic        seq_dec_idle,
  input  logic        seq_dec_valid,
  input  logic        seq_win_valid,
  input  logic        seq_win_first,
  input  logic        seq_win_edge,
  input  logic        seq_win_top,
  input  logic        seq_win_bottom,
  input  logic        seq_win_long,
  input  logic        seq_win_left,
  input  logic        seq_win_keep,
  input  logic        seq_win_last,
  input  logic [47:0] cfg_coef,
  input  logic [3:0]  cfg_shift,
  input  logic [9:0]  cfg_rows,
  output logic        rst,
  output logic        clear,
  output logic        step,
  output logic        lane_valid [LANES],
  output logic        lane_start [LANES],
  output logic        lane_idle [LANES],
  output logic        handoff,
  output logic        dec_long,
  output logic        win_valid,
  output logic        win_first,
  output logic        win_edge,
  output logic        win_top,
  output logic        win_bottom,
  output logic        win_long,
  output logic        win_left,
  output logic        win_keep,
  output logic        win_last,
  output logic [47:0] coef,
  output logic [3:0]  shift,
  output logic [9:0]  rows,
  input  logic [15:0] result [LANES],
  input  logic        result_valid,
  input  logic        result_keep,
  input  logic        result_last,
  output logic [STE_OUT_BITS-1:0] out_data,
  output logic [LANES-1:0]        out_keep,
  output logic        out_valid,
  output logic        out_last
);

  localparam int DELAY = 2 * (LANES - 1);

  // edge registers
  logic dec_start;
  logic dec_idle;
  logic dec_valid;

  always_ff @(posedge core_clk) begin
    rst <= tile_rst;
    coef <= cfg_coef;
    shift <= cfg_shift;
    rows <= cfg_rows;
    dec_start <= seq_dec_start;
    dec_idle <= seq_dec_idle;
    dec_valid <= seq_dec_valid;
    win_valid <= seq_win_valid;
    win_first <= seq_win_first;
    win_edge <= seq_win_edge;
    win_top <= seq_win_top;
    win_bottom <= seq_win_bottom;
    win_long <= seq_win_long;
    win_left <= seq_win_left;
    win_keep <= seq_win_keep;
    win_last <= seq_win_last;
    if (tile_rst) begin
      step <= 1'b0;
      clear <= 1'b0;
    end else begin
      step <= seq_step;
      clear <= seq_clear;
    end
  end

  assign handoff = step & dec_valid & dec_start;

  logic step_clk;

  ste_icg u_step_gate (
    .clk         (core_clk),
    .enable      (step | rst | clear),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // lane r follows lane 0 by 2r steps
  logic delay_valid [DELAY];
  logic delay_start [DELAY];
  logic delay_idle [DELAY];

  always_ff @(posedge step_clk) begin
    if (rst | clear) begin
      for (int d = 0; d < DELAY; d++) begin
        delay_valid[d] <= 1'b0;
        delay_start[d] <= 1'b0;
        delay_idle[d] <= 1'b0;
      end
      dec_long <= 1'b0;
    end else begin
      delay_valid[0] <= dec_valid;
      delay_start[0] <= dec_start;
      delay_idle[0] <= dec_idle;
      for (int d = 1; d < DELAY; d++) begin
        delay_valid[d] <= delay_valid[d - 1];
        delay_start[d] <= delay_start[d - 1];
        delay_idle[d] <= delay_idle[d - 1];
      end
      if (dec_valid && dec_idle) begin
        dec_long <= 1'b1;
      end
    end
  end

  always_comb begin
    lane_valid[0] = dec_valid;
    lane_start[0] = dec_start;
    lane_idle[0] = dec_idle;
    for (int r = 1; r < LANES; r++) begin
      lane_valid[r] = delay_valid[2 * r - 1];
      lane_start[r] = delay_start[2 * r - 1];
      lane_idle[r] = delay_idle[2 * r - 1];
    end
  end

  // output register
  always_ff @(posedge step_clk) begin
    if (rst) begin
      out_data <= '0;
      out_keep <= '0;
      out_last <= 1'b0;
    end else begin
      for (int r = 0; r < LANES; r++) begin
        out_data[16 * r +: 16] <= result[r];
      end
      out_keep <= {LANES{result_valid & result_keep}};
      out_last <= result_valid & result_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst | clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step & result_valid;
    end
  end

endmodule

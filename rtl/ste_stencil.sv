module ste_stencil
  import ste_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        step,
  input  logic        scan_en,
  input  logic [11:0] window [5][8],
  input  logic        window_valid,
  input  logic        window_keep,
  input  logic        window_last,
  input  logic [47:0] cfg_coef,
  input  logic [3:0]  cfg_shift,
  output logic [15:0] result [LANES],
  output logic        result_valid,
  output logic        result_keep,
  output logic        result_last
);

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= rst | clear;
  end

  logic step_clk;

  ste_icg u_step_gate (
    .clk         (core_clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // column pairs
  logic [12:0] inner_pair [8];
  logic [12:0] outer_pair [8];
  logic [12:0] near_pair [LANES];
  logic [12:0] far_pair [LANES];
  logic [11:0] centre [LANES];

  always_ff @(posedge step_clk) begin
    for (int r = 0; r < 8; r++) begin
      inner_pair[r] <= 13'(window[1][r]) + 13'(window[3][r]);
      outer_pair[r] <= 13'(window[0][r]) + 13'(window[4][r]);
    end
    for (int i = 0; i < LANES; i++) begin
      near_pair[i] <= 13'(window[2][i + 1]) + 13'(window[2][i + 3]);
      far_pair[i] <= 13'(window[2][i]) + 13'(window[2][i + 4]);
      centre[i] <= window[2][i + 2];
    end
  end

  // group sums
  logic [14:0] group_sum [LANES][STE_COEF_COUNT];

  always_ff @(posedge step_clk) begin
    for (int i = 0; i < LANES; i++) begin
      group_sum[i][0] <= 15'(centre[i]);
      group_sum[i][1] <= 15'(inner_pair[i + 2]) + 15'(near_pair[i]);
      group_sum[i][2] <= 15'(inner_pair[i + 1]) + 15'(inner_pair[i + 3]);
      group_sum[i][3] <= 15'(outer_pair[i + 2]) + 15'(far_pair[i]);
      group_sum[i][4] <= 15'(outer_pair[i + 1]) + 15'(outer_pair[i + 3]) + 15'(inner_pair[i]) + 15'(inner_pair[i + 4]);
      group_sum[i][5] <= 15'(outer_pair[i]) + 15'(outer_pair[i + 4]);
    end
  end

  // One copy of the coefficients, shift and rounding term per output row, placed beside its
  // multipliers. The copies are equal registers and must be kept apart in synthesis.
  logic [47:0]        row_coef [LANES];
  logic [3:0]         row_shift [LANES];
  logic signed [24:0] row_rounding [LANES];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LANES; i++) begin
      row_coef[i] <= cfg_coef;
      row_shift[i] <= cfg_shift;
      row_rounding[i] <= (cfg_shift == 4'd0) ? 25'sd0 : 25'sd1 <<< (cfg_shift - 4'd1);
    end
  end

  // products, each coefficient split into a signed high and an unsigned low nibble
  logic signed [19:0] product_high [LANES][STE_COEF_COUNT];
  logic        [18:0] product_low [LANES][STE_COEF_COUNT];

  always_ff @(posedge step_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < STE_COEF_COUNT; g++) begin
        product_high[i][g] <= $signed(row_coef[i][8 * g + 4 +: 4]) * $signed({1'b0, group_sum[i][g]});
        product_low[i][g] <= row_coef[i][8 * g +: 4] * group_sum[i][g];
      end
    end
  end

  // sums with the rounding term
  logic signed [24:0] partial [LANES][3];
  logic signed [24:0] term [LANES][STE_COEF_COUNT];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < STE_COEF_COUNT; g++) begin
        term[i][g] = (25'(product_high[i][g]) <<< 4) + $signed({6'd0, product_low[i][g]});
      end
    end
  end

  always_ff @(posedge step_clk) begin
    for (int i = 0; i < LANES; i++) begin
      partial[i][0] <= term[i][0] + term[i][1];
      partial[i][1] <= term[i][2] + term[i][3];
      partial[i][2] <= term[i][4] + term[i][5] + row_rounding[i];
    end
  end

  logic signed [25:0] total [LANES];

  always_ff @(posedge step_clk) begin
    for (int i = 0; i < LANES; i++) begin
      total[i] <= 26'(partial[i][0]) + 26'(partial[i][1]) + 26'(partial[i][2]);
    end
  end

  // shift and saturation, registered by the output stage
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic signed [25:0] shifted;
      shifted = total[i] >>> row_shift[i];
      if (shifted < 0) begin
        result[i] = 16'd0;
      end else if (shifted > 26'sd65535) begin
        result[i] = 16'hffff;
      end else begin
        result[i] = shifted[15:0];
      end
    end
  end

  // position flags travel with the data
  localparam int STAGES = 5;

  logic stage_valid [STAGES];
  logic stage_keep [STAGES];
  logic stage_last [STAGES];

  always_ff @(posedge step_clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
        stage_keep[s] <= 1'b0;
        stage_last[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= window_valid;
      stage_keep[0] <= window_keep;
      stage_last[0] <= window_last;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_keep[s] <= stage_keep[s - 1];
        stage_last[s] <= stage_last[s - 1];
      end
    end
  end

  assign result_valid = stage_valid[STAGES - 1];
  assign result_keep = stage_keep[STAGES - 1];
  assign result_last = stage_last[STAGES - 1];

endmodule

module ste_tile_window
  import ste_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst,
  input  logic                     clear,
  input  logic                     step,
  input  logic                     scan_en,
  input  logic [11:0]              column [8],
  input  logic [STE_HALO_BITS-1:0] halo_rows [8],
  input  logic                     win_valid,
  input  logic                     win_first,
  input  logic                     win_edge,
  input  logic                     win_top,
  input  logic                     win_bottom,
  input  logic                     win_left,
  input  logic                     win_keep,
  input  logic                     win_last,
  output logic [11:0]              window [5][8],
  output logic                     window_valid,
  output logic                     window_keep,
  output logic                     window_last
);

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= rst | clear;
  end

  function automatic logic [11:0] bordered(input logic [11:0] pixels [8], input int row,
                                           input logic top, input logic bottom);
    if (top && row < 2) begin
      bordered = pixels[2];
    end else if (bottom && row > 5) begin
      bordered = pixels[5];
    end else begin
      bordered = pixels[row];
    end
  endfunction

  logic [11:0] fresh [8];
  logic [11:0] halo_column [4][8];

  always_comb begin
    logic [11:0] halo_pixels [8];
    for (int r = 0; r < 8; r++) begin
      fresh[r] = win_edge ? window[4][r] : bordered(column, r, win_top, win_bottom);
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 8; r++) begin
        halo_pixels[r] = halo_rows[r][12 * c +: 12];
      end
      for (int r = 0; r < 8; r++) begin
        halo_column[c][r] = win_left ? fresh[r] : bordered(halo_pixels, r, win_top, win_bottom);
      end
    end
  end

  logic step_clk;

  ste_icg u_step_gate (
    .clk         (core_clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      window[c] <= win_first ? halo_column[c] : window[c + 1];
    end
    window[4] <= fresh;
  end

  always_ff @(posedge step_clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_keep <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= win_valid;
      window_keep <= win_valid & win_keep;
      window_last <= win_valid & win_last;
    end
  end

endmodule

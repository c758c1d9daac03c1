module ste_tile_lines
  import ste_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst,
  input  logic                      clear,
  input  logic                      step,
  input  logic                      scan_en,
  input  logic [11:0]               lane_pixel [LANES],
  input  logic                      lane_halo_valid [LANES],
  input  logic [STE_HALO_BITS-1:0]  lane_halo_data [LANES],
  input  logic                      dec_long,
  output logic [11:0]               above,
  output logic [11:0]               above_left,
  output logic [11:0]               above_delta,
  input  logic                      win_valid,
  input  logic                      win_first,
  input  logic                      win_long,
  input  logic                      win_top,
  input  logic                      win_bottom,
  input  logic                      win_left,
  output logic [11:0]               column [8],
  output logic [STE_HALO_BITS-1:0]  halo_rows [8],
  input  logic [STE_HALO_BITS-1:0]  halo_in_data,
  input  logic                      halo_in_valid,
  output logic [STE_HALO_BITS-1:0]  halo_out_data,
  output logic                      halo_out_valid
);

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= rst | clear;
  end

  // taps counted in steps after the lane's pixel register, which trails the decode by four steps
  localparam int SAME = STE_WIN_LAG - 4;
  localparam int ROW = STE_BLOCK_COLUMNS;
  localparam int LONG_ROW = STE_BLOCK_COLUMNS + 2;
  localparam int ABOVE = ROW - 8;
  localparam int LONG_ABOVE = LONG_ROW - 8;
  localparam int DEPTH0 = SAME;
  localparam int DEPTH1 = SAME - 2;
  localparam int DEPTH2 = SAME - 4 + LONG_ROW;
  localparam int DEPTH3 = SAME - 6 + LONG_ROW;

  logic step_clk;

  ste_icg u_step_gate (
    .clk         (core_clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // own rows, entry k - 1 holds the pixel k steps after the lane's register
  logic [11:0] line0 [DEPTH0];
  logic [11:0] line1 [DEPTH1];
  logic [11:0] line2 [DEPTH2];
  logic [11:0] line3 [DEPTH3];

  always_ff @(posedge step_clk) begin
    line0[0] <= lane_pixel[0];
    line1[0] <= lane_pixel[1];
    line2[0] <= lane_pixel[2];
    line3[0] <= lane_pixel[3];
    for (int k = 1; k < DEPTH0; k++) begin
      line0[k] <= line0[k - 1];
    end
    for (int k = 1; k < DEPTH1; k++) begin
      line1[k] <= line1[k - 1];
    end
    for (int k = 1; k < DEPTH2; k++) begin
      line2[k] <= line2[k - 1];
    end
    for (int k = 1; k < DEPTH3; k++) begin
      line3[k] <= line3[k - 1];
    end
  end

  assign above = dec_long ? line3[LONG_ABOVE - 1] : line3[ABOVE - 1];
  assign above_left = dec_long ? line3[LONG_ABOVE] : line3[ABOVE];

  // b - c for lane 0, taken one tap earlier so that it is ready with b
  always_ff @(posedge step_clk) begin
    if (dec_long) begin
      above_delta <= line3[LONG_ABOVE - 2] - line3[LONG_ABOVE - 1];
    end else begin
      above_delta <= line3[ABOVE - 2] - line3[ABOVE - 1];
    end
  end

  always_comb begin
    column[0] = win_long ? line2[SAME - 5 + LONG_ROW] : line2[SAME - 5 + ROW];
    column[1] = win_long ? line3[SAME - 7 + LONG_ROW] : line3[SAME - 7 + ROW];
    column[2] = line0[SAME - 1];
    column[3] = line1[SAME - 3];
    column[4] = line2[SAME - 5];
    column[5] = line3[SAME - 7];
    column[6] = win_long ? line0[SAME - 1 - LONG_ROW] : line0[SAME - 1 - ROW];
    column[7] = win_long ? line1[SAME - 3 - LONG_ROW] : line1[SAME - 3 - ROW];
  end

  // halo sender
  logic                     halo_load;
  logic [STE_HALO_BITS-1:0] halo_next;
  logic                     halo_clk;

  always_comb begin
    halo_load = 1'b0;
    halo_next = lane_halo_data[0];
    for (int r = 0; r < LANES; r++) begin
      if (lane_halo_valid[r]) begin
        halo_load = 1'b1;
        halo_next = lane_halo_data[r];
      end
    end
  end

  ste_icg u_halo_gate (
    .clk         (core_clk),
    .enable      (halo_load | reset),
    .test_enable (scan_en),
    .gated_clk   (halo_clk)
  );

  always_ff @(posedge halo_clk) begin
    if (reset) begin
      halo_out_data <= '0;
    end else begin
      halo_out_data <= halo_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      halo_out_valid <= 1'b0;
    end else begin
      halo_out_valid <= halo_load;
    end
  end

  // halo receiver: four block rows of four rows each
  logic [STE_HALO_BITS-1:0] halo_edge;
  logic                     halo_edge_valid;
  logic [3:0]               halo_write;
  logic [STE_HALO_BITS-1:0] halo_store [4][4];

  always_ff @(posedge core_clk) begin
    halo_edge <= halo_in_data;
    if (reset) begin
      halo_edge_valid <= 1'b0;
      halo_write <= 4'd0;
    end else begin
      halo_edge_valid <= halo_in_valid;
      halo_write <= halo_write + 4'(halo_edge_valid);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic row_clk;

      ste_icg u_row_gate (
        .clk         (core_clk),
        .enable      (halo_edge_valid && halo_write == 4'(4 * s + r)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      logic [STE_HALO_BITS-1:0] stored;

      always_ff @(posedge row_clk) begin
        stored <= halo_edge;
      end

      assign halo_store[s][r] = stored;
    end
  end

  // read at the first step of each output block row
  logic [1:0] block_slot;
  logic [1:0] slot_before;
  logic [1:0] slot_after;

  assign slot_before = block_slot - 2'd1;
  assign slot_after = block_slot + 2'd1;

  always_ff @(posedge step_clk) begin
    if (reset) begin
      block_slot <= 2'd0;
    end else if (win_valid && win_first) begin
      block_slot <= slot_after;
    end
  end

  always_comb begin
    halo_rows[0] = halo_store[slot_before][2];
    halo_rows[1] = halo_store[slot_before][3];
    halo_rows[2] = halo_store[block_slot][0];
    halo_rows[3] = halo_store[block_slot][1];
    halo_rows[4] = halo_store[block_slot][2];
    halo_rows[5] = halo_store[block_slot][3];
    halo_rows[6] = halo_store[slot_after][0];
    halo_rows[7] = halo_store[slot_after][1];
  end

  // each halo row must hold its own block row when the window reads it
  logic [5:0] write_block;
  logic [5:0] read_block;
  logic [5:0] row_block [4][4];
  logic       row_written [4][4];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_block <= 6'd0;
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 4; r++) begin
          row_written[s][r] <= 1'b0;
        end
      end
    end else if (halo_edge_valid) begin
      row_block[halo_write[3:2]][halo_write[1:0]] <= write_block;
      row_written[halo_write[3:2]][halo_write[1:0]] <= 1'b1;
      if (halo_write[1:0] == 2'd3) begin
        write_block <= write_block + 6'd1;
      end
    end
  end

  // Checks arm after eight consecutive cycles of reset. A reset register that powers up at 1 reads
  // as a reset for an edge or two before the reset pipeline has cleared the logic.
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial checks_armed = 1'b0;
  initial reset_cycles = 4'd0;

  always @(posedge core_clk) begin
    if (!reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset && reset_cycles >= 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_block <= 6'd0;
    end else if (step && win_valid && win_first) begin
      read_block <= read_block + 6'd1;
      if (checks_armed && !win_left) begin
        for (int r = 0; r < 4; r++) begin
          assert (row_written[block_slot][r] && row_block[block_slot][r] == read_block)
            else $error("halo row %0d of block row %0d missing at the window", r, read_block);
        end
        if (!win_top) begin
          for (int r = 2; r < 4; r++) begin
            assert (row_written[slot_before][r] && row_block[slot_before][r] == read_block - 6'd1)
              else $error("halo row %0d of block row %0d missing at the window", r, read_block - 6'd1);
          end
        end
        if (!win_bottom) begin
          for (int r = 0; r < 2; r++) begin
            assert (row_written[slot_after][r] && row_block[slot_after][r] == read_block + 6'd1)
              else $error("halo row %0d of block row %0d missing at the window", r, read_block + 6'd1);
          end
        end
      end
    end
  end

endmodule

module ste_tile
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]               scan_out
);

  // the flow stitches the chains
  assign scan_out = 2'b00;

  logic        rst;
  logic        clear;
  logic        step;
  logic        lane_valid [LANES];
  logic        lane_start [LANES];
  logic        lane_idle [LANES];
  logic        handoff;
  logic        dec_long;
  logic        win_valid;
  logic        win_first;
  logic        win_edge;
  logic        win_top;
  logic        win_bottom;
  logic        win_long;
  logic        win_left;
  logic        win_keep;
  logic        win_last;
  logic [47:0] coef;
  logic [3:0]  shift;
  logic [9:0]  rows;
  logic [15:0] result [LANES];
  logic        result_valid;
  logic        result_keep;
  logic        result_last;

  ste_tile_ctrl u_ctrl (
    .core_clk       (core_clk),
    .tile_rst       (tile_rst),
    .scan_en        (scan_en),
    .seq_step       (seq_step),
    .seq_clear      (seq_clear),
    .seq_dec_start  (seq_dec_start),
    .seq_dec_idle   (seq_dec_idle),
    .seq_dec_valid  (seq_dec_valid),
    .seq_win_valid  (seq_win_valid),
    .seq_win_first  (seq_win_first),
    .seq_win_edge   (seq_win_edge),
    .seq_win_top    (seq_win_top),
    .seq_win_bottom (seq_win_bottom),
    .seq_win_long   (seq_win_long),
    .seq_win_left   (seq_win_left),
    .seq_win_keep   (seq_win_keep),
    .seq_win_last   (seq_win_last),
    .cfg_coef       (cfg_coef),
    .cfg_shift      (cfg_shift),
    .cfg_rows       (cfg_rows),
    .rst            (rst),
    .clear          (clear),
    .step           (step),
    .lane_valid     (lane_valid),
    .lane_start     (lane_start),
    .lane_idle      (lane_idle),
    .handoff        (handoff),
    .dec_long       (dec_long),
    .win_valid      (win_valid),
    .win_first      (win_first),
    .win_edge       (win_edge),
    .win_top        (win_top),
    .win_bottom     (win_bottom),
    .win_long       (win_long),
    .win_left       (win_left),
    .win_keep       (win_keep),
    .win_last       (win_last),
    .coef           (coef),
    .shift          (shift),
    .rows           (rows),
    .result         (result),
    .result_valid   (result_valid),
    .result_keep    (result_keep),
    .result_last    (result_last),
    .out_data       (out_data),
    .out_keep       (out_keep),
    .out_valid      (out_valid),
    .out_last       (out_last)
  );

  // input buffer, port LANES is the header parser's
  logic [2:0]  phase;
  logic        read_valid [LANES + 1];
  logic [7:0]  read_address [LANES + 1];
  logic [31:0] read_data [LANES + 1];
  logic        free;
  logic [4:0]  free_until;
  logic [4:0]  filled;
  logic [4:0]  free_beat;

  ste_tile_ibuf u_ibuf (
    .core_clk     (core_clk),
    .rst          (rst),
    .clear        (clear),
    .scan_en      (scan_en),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_credit    (in_credit),
    .phase        (phase),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data),
    .free         (free),
    .free_until   (free_until),
    .filled       (filled),
    .free_beat    (free_beat)
  );

  logic        lane_take_ready [LANES];
  logic        lane_queue_done [LANES];
  logic        take [LANES];
  logic [7:0]  take_word [LANES];
  logic [4:0]  take_offset [LANES];
  logic [4:0]  take_span [LANES];
  logic [3:0]  take_k [LANES];
  logic        take_top [LANES];
  logic [4:0]  take_block_beat [LANES];

  ste_tile_header u_header (
    .core_clk        (core_clk),
    .rst             (rst),
    .clear           (clear),
    .cfg_rows        (rows),
    .filled          (filled),
    .free_beat       (free_beat),
    .phase_odd       (phase[0]),
    .read_valid      (read_valid[LANES]),
    .read_address    (read_address[LANES]),
    .read_data       (read_data[LANES]),
    .handoff         (handoff),
    .lane_take_ready (lane_take_ready),
    .lane_queue_done (lane_queue_done),
    .take            (take),
    .take_word       (take_word),
    .take_offset     (take_offset),
    .take_span       (take_span),
    .take_k          (take_k),
    .take_top        (take_top),
    .take_block_beat (take_block_beat),
    .seq_ready       (seq_ready)
  );

  // row lanes
  logic [11:0]              above [LANES];
  logic [11:0]              above_left [LANES];
  logic [11:0]              pixel [LANES];
  logic [11:0]              pixel_left [LANES];
  logic [11:0]              above_delta [LANES];
  logic [11:0]              pixel_delta [LANES];
  logic                     halo_valid [LANES];
  logic [STE_HALO_BITS-1:0] halo_data [LANES];
  logic                     row_start [LANES];
  logic [4:0]               row_block_beat [LANES];
  logic [11:0]              line_above;
  logic [11:0]              line_above_left;
  logic [11:0]              line_above_delta;

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    if (r == 0) begin : g_first
      assign above[r] = line_above;
      assign above_left[r] = line_above_left;
      assign above_delta[r] = line_above_delta;
    end else begin : g_next
      assign above[r] = pixel[r - 1];
      assign above_left[r] = pixel_left[r - 1];
      assign above_delta[r] = pixel_delta[r - 1];
    end

    ste_lane #(
      .INDEX (r)
    ) u_lane (
      .core_clk        (core_clk),
      .rst             (rst),
      .clear           (clear),
      .step            (step),
      .scan_en         (scan_en),
      .phase           (phase),
      .dec_valid       (lane_valid[r]),
      .dec_start       (lane_start[r]),
      .dec_idle        (lane_idle[r]),
      .take            (take[r]),
      .take_word       (take_word[r]),
      .take_offset     (take_offset[r]),
      .take_span       (take_span[r]),
      .take_k          (take_k[r]),
      .take_top        (r == 0 ? take_top[r] : 1'b0),
      .take_block_beat (take_block_beat[r]),
      .take_ready      (lane_take_ready[r]),
      .queue_done      (lane_queue_done[r]),
      .read_valid      (read_valid[r]),
      .read_address    (read_address[r]),
      .read_data       (read_data[r]),
      .above           (above[r]),
      .above_left      (above_left[r]),
      .above_delta     (above_delta[r]),
      .pixel           (pixel[r]),
      .pixel_left      (pixel_left[r]),
      .pixel_delta     (pixel_delta[r]),
      .halo_valid      (halo_valid[r]),
      .halo_data       (halo_data[r]),
      .row_start       (row_start[r]),
      .row_block_beat  (row_block_beat[r])
    );
  end

  // lane 3 starting a block row frees the beats before that block
  assign free = row_start[LANES - 1];
  assign free_until = row_block_beat[LANES - 1];

  // own rows, halo columns, window and filter
  logic [11:0]              column [8];
  logic [STE_HALO_BITS-1:0] halo_rows [8];
  logic [11:0]              window [5][8];
  logic                     window_valid;
  logic                     window_keep;
  logic                     window_last;

  ste_tile_lines u_lines (
    .core_clk        (core_clk),
    .rst             (rst),
    .clear           (clear),
    .step            (step),
    .scan_en         (scan_en),
    .lane_pixel      (pixel),
    .lane_halo_valid (halo_valid),
    .lane_halo_data  (halo_data),
    .dec_long        (dec_long),
    .above           (line_above),
    .above_left      (line_above_left),
    .above_delta     (line_above_delta),
    .win_valid       (win_valid),
    .win_first       (win_first),
    .win_long        (win_long),
    .win_top         (win_top),
    .win_bottom      (win_bottom),
    .win_left        (win_left),
    .column          (column),
    .halo_rows       (halo_rows),
    .halo_in_data    (halo_in_data),
    .halo_in_valid   (halo_in_valid),
    .halo_out_data   (halo_out_data),
    .halo_out_valid  (halo_out_valid)
  );

  ste_tile_window u_window (
    .core_clk     (core_clk),
    .rst          (rst),
    .clear        (clear),
    .step         (step),
    .scan_en      (scan_en),
    .column       (column),
    .halo_rows    (halo_rows),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_edge     (win_edge),
    .win_top      (win_top),
    .win_bottom   (win_bottom),
    .win_left     (win_left),
    .win_keep     (win_keep),
    .win_last     (win_last),
    .window       (window),
    .window_valid (window_valid),
    .window_keep  (window_keep),
    .window_last  (window_last)
  );

  ste_stencil u_stencil (
    .core_clk     (core_clk),
    .rst          (rst),
    .clear        (clear),
    .step         (step),
    .scan_en      (scan_en),
    .window       (window),
    .window_valid (window_valid),
    .window_keep  (window_keep),
    .window_last  (window_last),
    .cfg_coef     (coef),
    .cfg_shift    (shift),
    .result       (result),
    .result_valid (result_valid),
    .result_keep  (result_keep),
    .result_last  (result_last)
  );

endmodule

module latite_ste
  import ste_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [511:0] pix_data,
  output logic [31:0]  pix_keep,
  output logic         pix_last,

  output logic         pwr_st_req,
  input  logic         pwr_st_ack,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // clocks and resets
  logic [7:0] tile_clk;
  logic core_rst;
  logic tile_clock_enable;

  ste_clock_ctrl u_clock_ctrl (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_mode         (scan_mode),
    .tile_clock_enable (tile_clock_enable),
    .tile_clk          (tile_clk),
    .core_rst          (core_rst)
  );

  // register port
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        irq;

  ste_reg_bridge u_reg_bridge (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_rst     (core_rst),
    .scan_mode    (scan_mode),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .irq          (irq)
  );

  logic        busy;
  logic        tiles_on;
  logic        power_busy;
  logic        power_ack;
  logic        ack_held;
  logic        power_lost;
  logic        frame_done;
  logic        axi_error;
  logic        tile_power;
  logic        start;
  logic        abort;
  logic [34:0] frame_base;
  logic [6:0]  pass_last;
  logic [9:0]  row_last;
  logic [47:0] cfg_coef [4];
  logic [3:0]  cfg_shift [4];
  logic [9:0]  cfg_rows [4];

  ste_regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .irq          (irq),
    .busy         (busy),
    .tiles_on     (tiles_on),
    .power_busy   (power_busy),
    .power_ack    (power_ack),
    .frame_done   (frame_done),
    .axi_error    (axi_error),
    .power_lost   (power_lost),
    .tile_power   (tile_power),
    .start        (start),
    .abort        (abort),
    .frame_base   (frame_base),
    .pass_last    (pass_last),
    .row_last     (row_last),
    .cfg_coef     (cfg_coef),
    .cfg_shift    (cfg_shift),
    .cfg_rows     (cfg_rows)
  );

  // tile power
  logic [7:0] tile_rst;
  logic [8:0] clamp_open;
  logic       halo_open;

  ste_power_ctrl u_power_ctrl (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_mode         (scan_mode),
    .tile_power        (tile_power),
    .busy              (busy),
    .pwr_st_ack        (pwr_st_ack),
    .pwr_st_req        (pwr_st_req),
    .tile_clock_enable (tile_clock_enable),
    .tile_rst          (tile_rst),
    .clamp_open        (clamp_open),
    .tiles_on          (tiles_on),
    .power_busy        (power_busy),
    .power_ack         (power_ack),
    .ack_held          (ack_held),
    .power_lost        (power_lost)
  );

  // The raw acknowledge closes the clamps at once on a loss. It reaches one gate per clamp bank, each with
  // its own registered copy of the open state, and this one for the halo store.
  assign halo_open = pwr_st_ack && (clamp_open[8] || scan_mode);

  // tile outputs after the clamps
  logic [7:0]  in_credit;
  logic [7:0]  seq_ready;
  logic [47:0] halo_out_data [8];
  logic [7:0]  halo_out_valid;
  logic [63:0] out_data [8];
  logic [3:0]  out_keep [8];
  logic [7:0]  out_valid;
  logic [7:0]  out_last;

  // frame sequence
  logic       fetch_start;
  logic       fetch_stop;
  logic       fetch_idle;
  logic       fetch_filled;
  logic       credit_return;
  logic       beat_written;
  logic       last_edge;
  logic       merge_idle;
  logic       aborting;
  logic       halo_read;
  logic       halo_read_zero;
  logic [9:0] halo_read_row;
  logic       halo_write;
  logic [9:0] halo_write_row;
  logic       halo_clear;
  logic [7:0] seq_step;
  logic [7:0] seq_clear;
  logic [7:0] seq_dec_start;
  logic [7:0] seq_dec_idle;
  logic [7:0] seq_dec_valid;
  logic [7:0] seq_win_valid;
  logic [7:0] seq_win_first;
  logic [7:0] seq_win_edge;
  logic [7:0] seq_win_top;
  logic [7:0] seq_win_bottom;
  logic [7:0] seq_win_long;
  logic [7:0] seq_win_left;
  logic [7:0] seq_win_keep;
  logic [7:0] seq_win_last;

  ste_sequencer u_sequencer (
    .clk            (core_clk),
    .rst            (core_rst),
    .start          (start),
    .abort          (abort),
    .axi_error      (axi_error),
    .power_lost     (power_lost),
    .pass_last      (pass_last),
    .row_last       (row_last),
    .busy           (busy),
    .fetch_start    (fetch_start),
    .fetch_stop     (fetch_stop),
    .fetch_idle     (fetch_idle),
    .fetch_filled   (fetch_filled),
    .credit_return  (credit_return),
    .beat_written   (beat_written),
    .last_edge      (last_edge),
    .tiles_live     (ack_held),
    .merge_idle     (merge_idle),
    .frame_done     (frame_done),
    .aborting       (aborting),
    .halo_read      (halo_read),
    .halo_read_zero (halo_read_zero),
    .halo_read_row  (halo_read_row),
    .halo_write     (halo_write),
    .halo_write_row (halo_write_row),
    .halo_clear     (halo_clear),
    .tile_ready     (seq_ready),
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
    .seq_win_last   (seq_win_last)
  );

  // read port and input bus
  logic [7:0]   beat_valid;
  logic [255:0] beat_data;
  logic [255:0] in_data [8];
  logic [7:0]   in_valid;

  ste_fetch u_fetch (
    .clk         (core_clk),
    .rst         (core_rst),
    .port_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .start       (fetch_start),
    .stop        (fetch_stop),
    .frame_base  (frame_base),
    .pass_last   (pass_last),
    .idle        (fetch_idle),
    .filled      (fetch_filled),
    .axi_error   (axi_error),
    .tile_credit (in_credit),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  ste_in_bus u_in_bus (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .in_data    (in_data),
    .in_valid   (in_valid)
  );

  // halo columns
  logic [47:0] link_data [7];
  logic [6:0]  link_valid;
  logic [47:0] halo_in_data [8];
  logic [7:0]  halo_in_valid;

  ste_halo_relay u_halo_relay (
    .clk            (core_clk),
    .rst            (core_rst),
    .sender_data    (halo_out_data[0:6]),
    .sender_valid   (halo_out_valid[6:0]),
    .receiver_data  (link_data),
    .receiver_valid (link_valid)
  );

  ste_halo_store u_halo_store (
    .clk        (core_clk),
    .rst        (core_rst),
    .clear      (halo_clear),
    .read       (halo_read),
    .read_zero  (halo_read_zero),
    .read_row   (halo_read_row),
    .write      (halo_write),
    .write_row  (halo_write_row),
    .edge_data  (halo_out_data[7]),
    .edge_valid (halo_out_valid[7]),
    .edge_open  (halo_open),
    .halo_data  (halo_in_data[0]),
    .halo_valid (halo_in_valid[0])
  );

  for (genvar t = 1; t < 8; t++) begin : g_halo_in
    assign halo_in_data[t] = link_data[t-1];
    assign halo_in_valid[t] = link_valid[t-1];
  end

  // output stream
  ste_out_merge u_out_merge (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .tile_data     (out_data),
    .tile_keep     (out_keep),
    .tile_valid    (out_valid),
    .tile_last     (out_last),
    .aborting      (aborting),
    .tiles_live    (ack_held),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_keep      (pix_keep),
    .pix_last      (pix_last),
    .last_edge     (last_edge),
    .beat_written  (beat_written),
    .credit_return (credit_return),
    .frame_done    (frame_done),
    .idle          (merge_idle)
  );

  // tiles on the switched rail, every output clamped on the always-on side
  logic [1:0]  tile_scan_out [8];
  logic [1:0]  raw_scan_out [8];
  logic        raw_in_credit [8];
  logic        raw_seq_ready [8];
  logic [47:0] raw_halo_data [8];
  logic        raw_halo_valid [8];
  logic [63:0] raw_out_data [8];
  logic [3:0]  raw_out_keep [8];
  logic        raw_out_valid [8];
  logic        raw_out_last [8];
  logic [15:0] raw_scan_bits;
  logic [15:0] scan_bits;
  logic [15:0] tile_scan_in;
  // the power intent names these enables as its isolation signals, so synthesis keeps them
  (* keep *) logic [7:0] tile_clamp_enable;
  (* keep *) logic       scan_clamp_enable;

  // Outside scan mode the tile chains see 0 and their outputs stay clamped, so the scan ports carry no
  // functional path across the die and do not toggle.
  assign tile_scan_in = scan_in[15:0] & {16{scan_mode}};
  assign scan_clamp_enable = pwr_st_ack && scan_mode;

  ste_clamp #(
    .WIDTH (16)
  ) u_scan_clamp (
    .data_in  (raw_scan_bits),
    .enable   (scan_clamp_enable),
    .data_out (scan_bits)
  );

  for (genvar t = 0; t < 8; t++) begin : g_clamp
    assign tile_clamp_enable[t] = pwr_st_ack && (clamp_open[t] || scan_mode);

    ste_clamp #(
      .WIDTH (121)
    ) u_clamp (
      .data_in  ({raw_out_last[t], raw_out_valid[t], raw_out_keep[t], raw_out_data[t],
                  raw_halo_valid[t], raw_halo_data[t], raw_seq_ready[t], raw_in_credit[t]}),
      .enable   (tile_clamp_enable[t]),
      .data_out ({out_last[t], out_valid[t], out_keep[t], out_data[t],
                  halo_out_valid[t], halo_out_data[t], seq_ready[t], in_credit[t]})
    );

    assign raw_scan_bits[2*t +: 2] = raw_scan_out[t];
    assign tile_scan_out[t] = scan_bits[2*t +: 2];
    assign scan_out[2*t +: 2] = tile_scan_out[t];
  end

  // the top chains are stitched in the flow
  assign scan_out[17:16] = 2'b00;

  ste_tile u_tile0 (
    .core_clk       (tile_clk[0]),
    .tile_rst       (tile_rst[0]),
    .in_data        (in_data[0]),
    .in_valid       (in_valid[0]),
    .in_credit      (raw_in_credit[0]),
    .seq_step       (seq_step[0]),
    .seq_clear      (seq_clear[0]),
    .seq_dec_start  (seq_dec_start[0]),
    .seq_dec_idle   (seq_dec_idle[0]),
    .seq_dec_valid  (seq_dec_valid[0]),
    .seq_win_valid  (seq_win_valid[0]),
    .seq_win_first  (seq_win_first[0]),
    .seq_win_edge   (seq_win_edge[0]),
    .seq_win_top    (seq_win_top[0]),
    .seq_win_bottom (seq_win_bottom[0]),
    .seq_win_long   (seq_win_long[0]),
    .seq_win_left   (seq_win_left[0]),
    .seq_win_keep   (seq_win_keep[0]),
    .seq_win_last   (seq_win_last[0]),
    .seq_ready      (raw_seq_ready[0]),
    .cfg_coef       (cfg_coef[0]),
    .cfg_shift      (cfg_shift[0]),
    .cfg_rows       (cfg_rows[0]),
    .halo_in_data   (halo_in_data[0]),
    .halo_in_valid  (halo_in_valid[0]),
    .halo_out_data  (raw_halo_data[0]),
    .halo_out_valid (raw_halo_valid[0]),
    .out_data       (raw_out_data[0]),
    .out_keep       (raw_out_keep[0]),
    .out_valid      (raw_out_valid[0]),
    .out_last       (raw_out_last[0]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[1:0]),
    .scan_out       (raw_scan_out[0])
  );

  ste_tile u_tile1 (
    .core_clk       (tile_clk[1]),
    .tile_rst       (tile_rst[1]),
    .in_data        (in_data[1]),
    .in_valid       (in_valid[1]),
    .in_credit      (raw_in_credit[1]),
    .seq_step       (seq_step[1]),
    .seq_clear      (seq_clear[1]),
    .seq_dec_start  (seq_dec_start[1]),
    .seq_dec_idle   (seq_dec_idle[1]),
    .seq_dec_valid  (seq_dec_valid[1]),
    .seq_win_valid  (seq_win_valid[1]),
    .seq_win_first  (seq_win_first[1]),
    .seq_win_edge   (seq_win_edge[1]),
    .seq_win_top    (seq_win_top[1]),
    .seq_win_bottom (seq_win_bottom[1]),
    .seq_win_long   (seq_win_long[1]),
    .seq_win_left   (seq_win_left[1]),
    .seq_win_keep   (seq_win_keep[1]),
    .seq_win_last   (seq_win_last[1]),
    .seq_ready      (raw_seq_ready[1]),
    .cfg_coef       (cfg_coef[1]),
    .cfg_shift      (cfg_shift[1]),
    .cfg_rows       (cfg_rows[1]),
    .halo_in_data   (halo_in_data[1]),
    .halo_in_valid  (halo_in_valid[1]),
    .halo_out_data  (raw_halo_data[1]),
    .halo_out_valid (raw_halo_valid[1]),
    .out_data       (raw_out_data[1]),
    .out_keep       (raw_out_keep[1]),
    .out_valid      (raw_out_valid[1]),
    .out_last       (raw_out_last[1]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[3:2]),
    .scan_out       (raw_scan_out[1])
  );

  ste_tile u_tile2 (
    .core_clk       (tile_clk[2]),
    .tile_rst       (tile_rst[2]),
    .in_data        (in_data[2]),
    .in_valid       (in_valid[2]),
    .in_credit      (raw_in_credit[2]),
    .seq_step       (seq_step[2]),
    .seq_clear      (seq_clear[2]),
    .seq_dec_start  (seq_dec_start[2]),
    .seq_dec_idle   (seq_dec_idle[2]),
    .seq_dec_valid  (seq_dec_valid[2]),
    .seq_win_valid  (seq_win_valid[2]),
    .seq_win_first  (seq_win_first[2]),
    .seq_win_edge   (seq_win_edge[2]),
    .seq_win_top    (seq_win_top[2]),
    .seq_win_bottom (seq_win_bottom[2]),
    .seq_win_long   (seq_win_long[2]),
    .seq_win_left   (seq_win_left[2]),
    .seq_win_keep   (seq_win_keep[2]),
    .seq_win_last   (seq_win_last[2]),
    .seq_ready      (raw_seq_ready[2]),
    .cfg_coef       (cfg_coef[2]),
    .cfg_shift      (cfg_shift[2]),
    .cfg_rows       (cfg_rows[2]),
    .halo_in_data   (halo_in_data[2]),
    .halo_in_valid  (halo_in_valid[2]),
    .halo_out_data  (raw_halo_data[2]),
    .halo_out_valid (raw_halo_valid[2]),
    .out_data       (raw_out_data[2]),
    .out_keep       (raw_out_keep[2]),
    .out_valid      (raw_out_valid[2]),
    .out_last       (raw_out_last[2]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[5:4]),
    .scan_out       (raw_scan_out[2])
  );

  ste_tile u_tile3 (
    .core_clk       (tile_clk[3]),
    .tile_rst       (tile_rst[3]),
    .in_data        (in_data[3]),
    .in_valid       (in_valid[3]),
    .in_credit      (raw_in_credit[3]),
    .seq_step       (seq_step[3]),
    .seq_clear      (seq_clear[3]),
    .seq_dec_start  (seq_dec_start[3]),
    .seq_dec_idle   (seq_dec_idle[3]),
    .seq_dec_valid  (seq_dec_valid[3]),
    .seq_win_valid  (seq_win_valid[3]),
    .seq_win_first  (seq_win_first[3]),
    .seq_win_edge   (seq_win_edge[3]),
    .seq_win_top    (seq_win_top[3]),
    .seq_win_bottom (seq_win_bottom[3]),
    .seq_win_long   (seq_win_long[3]),
    .seq_win_left   (seq_win_left[3]),
    .seq_win_keep   (seq_win_keep[3]),
    .seq_win_last   (seq_win_last[3]),
    .seq_ready      (raw_seq_ready[3]),
    .cfg_coef       (cfg_coef[3]),
    .cfg_shift      (cfg_shift[3]),
    .cfg_rows       (cfg_rows[3]),
    .halo_in_data   (halo_in_data[3]),
    .halo_in_valid  (halo_in_valid[3]),
    .halo_out_data  (raw_halo_data[3]),
    .halo_out_valid (raw_halo_valid[3]),
    .out_data       (raw_out_data[3]),
    .out_keep       (raw_out_keep[3]),
    .out_valid      (raw_out_valid[3]),
    .out_last       (raw_out_last[3]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[7:6]),
    .scan_out       (raw_scan_out[3])
  );

  ste_tile u_tile4 (
    .core_clk       (tile_clk[4]),
    .tile_rst       (tile_rst[4]),
    .in_data        (in_data[4]),
    .in_valid       (in_valid[4]),
    .in_credit      (raw_in_credit[4]),
    .seq_step       (seq_step[4]),
    .seq_clear      (seq_clear[4]),
    .seq_dec_start  (seq_dec_start[4]),
    .seq_dec_idle   (seq_dec_idle[4]),
    .seq_dec_valid  (seq_dec_valid[4]),
    .seq_win_valid  (seq_win_valid[4]),
    .seq_win_first  (seq_win_first[4]),
    .seq_win_edge   (seq_win_edge[4]),
    .seq_win_top    (seq_win_top[4]),
    .seq_win_bottom (seq_win_bottom[4]),
    .seq_win_long   (seq_win_long[4]),
    .seq_win_left   (seq_win_left[4]),
    .seq_win_keep   (seq_win_keep[4]),
    .seq_win_last   (seq_win_last[4]),
    .seq_ready      (raw_seq_ready[4]),
    .cfg_coef       (cfg_coef[3]),
    .cfg_shift      (cfg_shift[3]),
    .cfg_rows       (cfg_rows[3]),
    .halo_in_data   (halo_in_data[4]),
    .halo_in_valid  (halo_in_valid[4]),
    .halo_out_data  (raw_halo_data[4]),
    .halo_out_valid (raw_halo_valid[4]),
    .out_data       (raw_out_data[4]),
    .out_keep       (raw_out_keep[4]),
    .out_valid      (raw_out_valid[4]),
    .out_last       (raw_out_last[4]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[9:8]),
    .scan_out       (raw_scan_out[4])
  );

  ste_tile u_tile5 (
    .core_clk       (tile_clk[5]),
    .tile_rst       (tile_rst[5]),
    .in_data        (in_data[5]),
    .in_valid       (in_valid[5]),
    .in_credit      (raw_in_credit[5]),
    .seq_step       (seq_step[5]),
    .seq_clear      (seq_clear[5]),
    .seq_dec_start  (seq_dec_start[5]),
    .seq_dec_idle   (seq_dec_idle[5]),
    .seq_dec_valid  (seq_dec_valid[5]),
    .seq_win_valid  (seq_win_valid[5]),
    .seq_win_first  (seq_win_first[5]),
    .seq_win_edge   (seq_win_edge[5]),
    .seq_win_top    (seq_win_top[5]),
    .seq_win_bottom (seq_win_bottom[5]),
    .seq_win_long   (seq_win_long[5]),
    .seq_win_left   (seq_win_left[5]),
    .seq_win_keep   (seq_win_keep[5]),
    .seq_win_last   (seq_win_last[5]),
    .seq_ready      (raw_seq_ready[5]),
    .cfg_coef       (cfg_coef[2]),
    .cfg_shift      (cfg_shift[2]),
    .cfg_rows       (cfg_rows[2]),
    .halo_in_data   (halo_in_data[5]),
    .halo_in_valid  (halo_in_valid[5]),
    .halo_out_data  (raw_halo_data[5]),
    .halo_out_valid (raw_halo_valid[5]),
    .out_data       (raw_out_data[5]),
    .out_keep       (raw_out_keep[5]),
    .out_valid      (raw_out_valid[5]),
    .out_last       (raw_out_last[5]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[11:10]),
    .scan_out       (raw_scan_out[5])
  );

  ste_tile u_tile6 (
    .core_clk       (tile_clk[6]),
    .tile_rst       (tile_rst[6]),
    .in_data        (in_data[6]),
    .in_valid       (in_valid[6]),
    .in_credit      (raw_in_credit[6]),
    .seq_step       (seq_step[6]),
    .seq_clear      (seq_clear[6]),
    .seq_dec_start  (seq_dec_start[6]),
    .seq_dec_idle   (seq_dec_idle[6]),
    .seq_dec_valid  (seq_dec_valid[6]),
    .seq_win_valid  (seq_win_valid[6]),
    .seq_win_first  (seq_win_first[6]),
    .seq_win_edge   (seq_win_edge[6]),
    .seq_win_top    (seq_win_top[6]),
    .seq_win_bottom (seq_win_bottom[6]),
    .seq_win_long   (seq_win_long[6]),
    .seq_win_left   (seq_win_left[6]),
    .seq_win_keep   (seq_win_keep[6]),
    .seq_win_last   (seq_win_last[6]),
    .seq_ready      (raw_seq_ready[6]),
    .cfg_coef       (cfg_coef[1]),
    .cfg_shift      (cfg_shift[1]),
    .cfg_rows       (cfg_rows[1]),
    .halo_in_data   (halo_in_data[6]),
    .halo_in_valid  (halo_in_valid[6]),
    .halo_out_data  (raw_halo_data[6]),
    .halo_out_valid (raw_halo_valid[6]),
    .out_data       (raw_out_data[6]),
    .out_keep       (raw_out_keep[6]),
    .out_valid      (raw_out_valid[6]),
    .out_last       (raw_out_last[6]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[13:12]),
    .scan_out       (raw_scan_out[6])
  );

  ste_tile u_tile7 (
    .core_clk       (tile_clk[7]),
    .tile_rst       (tile_rst[7]),
    .in_data        (in_data[7]),
    .in_valid       (in_valid[7]),
    .in_credit      (raw_in_credit[7]),
    .seq_step       (seq_step[7]),
    .seq_clear      (seq_clear[7]),
    .seq_dec_start  (seq_dec_start[7]),
    .seq_dec_idle   (seq_dec_idle[7]),
    .seq_dec_valid  (seq_dec_valid[7]),
    .seq_win_valid  (seq_win_valid[7]),
    .seq_win_first  (seq_win_first[7]),
    .seq_win_edge   (seq_win_edge[7]),
    .seq_win_top    (seq_win_top[7]),
    .seq_win_bottom (seq_win_bottom[7]),
    .seq_win_long   (seq_win_long[7]),
    .seq_win_left   (seq_win_left[7]),
    .seq_win_keep   (seq_win_keep[7]),
    .seq_win_last   (seq_win_last[7]),
    .seq_ready      (raw_seq_ready[7]),
    .cfg_coef       (cfg_coef[0]),
    .cfg_shift      (cfg_shift[0]),
    .cfg_rows       (cfg_rows[0]),
    .halo_in_data   (halo_in_data[7]),
    .halo_in_valid  (halo_in_valid[7]),
    .halo_out_data  (raw_halo_data[7]),
    .halo_out_valid (raw_halo_valid[7]),
    .out_data       (raw_out_data[7]),
    .out_keep       (raw_out_keep[7]),
    .out_valid      (raw_out_valid[7]),
    .out_last       (raw_out_last[7]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[15:14]),
    .scan_out       (raw_scan_out[7])
  );

endmodule

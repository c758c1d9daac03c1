module ste_tile(core_clk, tile_rst, seq_step, seq_ready, out_valid, out_data, scan_out);
  input core_clk;
  input tile_rst;
  input seq_step;
  output seq_ready;
  output out_valid;
  output [1:0] out_data;
  output scan_out;
endmodule

module ste_clamp(data_in, enable, data_out);
  input [4:0] data_in;
  input enable;
  output [4:0] data_out;
  AND2x2_ASAP7_75t_R \g_bit[0].u_cell  (
    .A(data_in[0]),
    .B(enable),
    .Y(data_out[0])
  );
  AND2x2_ASAP7_75t_R \g_bit[1].u_cell  (
    .A(data_in[1]),
    .B(enable),
    .Y(data_out[1])
  );
  AND2x2_ASAP7_75t_R \g_bit[2].u_cell  (
    .A(data_in[2]),
    .B(enable),
    .Y(data_out[2])
  );
  AND2x2_ASAP7_75t_R \g_bit[3].u_cell  (
    .A(data_in[3]),
    .B(enable),
    .Y(data_out[3])
  );
  AND2x2_ASAP7_75t_R \g_bit[4].u_cell  (
    .A(data_in[4]),
    .B(enable),
    .Y(data_out[4])
  );
endmodule

module ste_power_ctrl(clk, pwr_st_ack, scan_mode, clamp_enable, tile_rst);
  input clk;
  input pwr_st_ack;
  input scan_mode;
  output clamp_enable;
  output tile_rst;
  wire open_n;
  wire open_or_scan;
  wire reset_n;
  DFFHQNx1_ASAP7_75t_R \clamp_open$_DFF_P_  (
    .CLK(clk),
    .D(pwr_st_ack),
    .QN(open_n)
  );
  DFFHQNx1_ASAP7_75t_R \reset_on$_DFF_P_  (
    .CLK(clk),
    .D(pwr_st_ack),
    .QN(reset_n)
  );
  OAI21xp5_ASAP7_75t_R _1_ (
    .A1(open_n),
    .A2(scan_mode),
    .B(pwr_st_ack),
    .Y(clamp_enable)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(reset_n),
    .Y(tile_rst)
  );
endmodule

module latite_ste(core_clk, pwr_st_ack, scan_mode, seq_step, pix_valid, scan_out);
  input core_clk;
  input pwr_st_ack;
  input scan_mode;
  input seq_step;
  output pix_valid;
  output [1:0] scan_out;
  wire clamp_enable;
  wire tile_rst;
  wire [4:0] tile0_raw;
  wire [4:0] tile0_clamped;
  wire [4:0] tile1_raw;
  wire [4:0] tile1_clamped;
  wire merge_valid;
  wire merge_valid_n;
  ste_power_ctrl u_power (
    .clk(core_clk),
    .pwr_st_ack(pwr_st_ack),
    .scan_mode(scan_mode),
    .clamp_enable(clamp_enable),
    .tile_rst(tile_rst)
  );
  ste_tile u_tile0 (
    .core_clk(core_clk),
    .tile_rst(tile_rst),
    .seq_step(seq_step),
    .seq_ready(tile0_raw[0]),
    .out_valid(tile0_raw[1]),
    .out_data(tile0_raw[3:2]),
    .scan_out(tile0_raw[4])
  );
  ste_tile u_tile1 (
    .core_clk(core_clk),
    .tile_rst(tile_rst),
    .seq_step(seq_step),
    .seq_ready(tile1_raw[0]),
    .out_valid(tile1_raw[1]),
    .out_data(tile1_raw[3:2]),
    .scan_out(tile1_raw[4])
  );
  ste_clamp u_clamp_tile0 (
    .data_in(tile0_raw),
    .enable(clamp_enable),
    .data_out(tile0_clamped)
  );
  ste_clamp u_clamp_tile1 (
    .data_in(tile1_raw),
    .enable(clamp_enable),
    .data_out(tile1_clamped)
  );
  OR2x2_ASAP7_75t_R _4_ (
    .A(tile0_clamped[1]),
    .B(tile1_raw[1]),
    .Y(merge_valid)
  );
  DFFHQNx1_ASAP7_75t_R \u_merge.valid$_DFF_P_  (
    .CLK(core_clk),
    .D(merge_valid),
    .QN(merge_valid_n)
  );
  INVx1_ASAP7_75t_R _3_ (
    .A(merge_valid_n),
    .Y(pix_valid)
  );
  assign scan_out = {tile1_clamped[4], tile0_clamped[4]};
endmodule

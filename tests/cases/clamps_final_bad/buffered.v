module latite_ste (core_clk,
    pwr_st_ack,
    scan_en,
    scan_mode,
    seq_step,
    pix_valid,
    scan_out);
 input core_clk;
 input pwr_st_ack;
 input scan_en;
 input scan_mode;
 input seq_step;
 output pix_valid;
 output [3:0] scan_out;

 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire _20_;
 wire _21_;
 wire _22_;
 wire _23_;
 wire _30_;
 wire _31_;
 wire _32_;
 wire _33_;
 wire _34_;
 wire _35_;
 wire _36_;
 wire _37_;
 wire credit0;
 wire credit1;
 wire ready0;
 wire ready1;
 wire merge_valid;
 wire valid_n;
 wire net501;
 wire net503;
 wire net502;
 wire [3:0] scan_bits;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 DECAPx4_ASAP7_75t_L FILLER_0_12 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0_16 ();
 SDFHx1_ASAP7_75t_R \u_power_ctrl.clamp_open[0]$_SDFFE_PP0P_  (.CLK(core_clk),
    .D(pwr_st_ack),
    .QN(_30_),
    .SE(scan_en),
    .SI(scan_mode));
 SDFHx1_ASAP7_75t_R \u_power_ctrl.clamp_open[1]$_SDFFE_PP0P_  (.CLK(core_clk),
    .D(pwr_st_ack),
    .QN(_31_),
    .SE(scan_en),
    .SI(_30_));
 SDFHx1_ASAP7_75t_R \u_power_ctrl.reset_on$_SDFFE_PP1P_  (.CLK(core_clk),
    .D(pwr_st_ack),
    .QN(_37_),
    .SE(scan_en),
    .SI(_31_));
 INVx1_ASAP7_75t_R _40_ (.A(scan_mode),
    .Y(_32_));
 NAND2xp5_ASAP7_75t_R _41_ (.A(_30_),
    .B(_32_),
    .Y(_33_));
 NAND2xp5_ASAP7_75t_R _42_ (.A(_31_),
    .B(_32_),
    .Y(_34_));
 AND2x2_ASAP7_75t_R _43_ (.A(pwr_st_ack),
    .B(_33_),
    .Y(_35_));
 AND2x2_ASAP7_75t_R _44_ (.A(pwr_st_ack),
    .B(_34_),
    .Y(net501));
 BUFx4_ASAP7_75t_R wire502 (.A(net501),
    .Y(_36_));
 AND2x2_ASAP7_75t_R _45_ (.A(pwr_st_ack),
    .B(scan_mode),
    .Y(net502));
 ste_tile u_tile0 (.core_clk(core_clk),
    .in_credit(_10_),
    .scan_en(scan_en),
    .scan_out({_13_,
    _12_}),
    .seq_ready(_11_),
    .seq_step(seq_step),
    .tile_rst(_37_));
 ste_tile u_tile1 (.core_clk(core_clk),
    .in_credit(_20_),
    .scan_en(scan_en),
    .scan_out({_23_,
    _22_}),
    .seq_ready(_21_),
    .seq_step(seq_step),
    .tile_rst(_37_));
 AND2x2_ASAP7_75t_R \g_clamp[0].u_clamp.g_bit[0].u_cell  (.A(_10_),
    .B(_35_),
    .Y(credit0));
 AND2x2_ASAP7_75t_L \g_clamp[0].u_clamp.g_bit[1].u_cell  (.A(_35_),
    .B(_11_),
    .Y(ready0));
 AND2x4_ASAP7_75t_SL \g_clamp[1].u_clamp.g_bit[0].u_cell  (.A(_20_),
    .B(_36_),
    .Y(credit1));
 BUFx2_ASAP7_75t_R hold503 (.A(_21_),
    .Y(net503));
 AND2x2_ASAP7_75t_R \g_clamp[1].u_clamp.g_bit[1].u_cell  (.A(net503),
    .B(_36_),
    .Y(ready1));
 AND2x2_ASAP7_75t_R \u_scan_clamp.g_bit[0].u_cell  (.A(_12_),
    .B(net502),
    .Y(scan_bits[0]));
 AND2x2_ASAP7_75t_R \u_scan_clamp.g_bit[1].u_cell  (.A(_13_),
    .B(net502),
    .Y(scan_bits[1]));
 AND2x2_ASAP7_75t_SL \u_scan_clamp.g_bit[2].u_cell  (.A(net502),
    .B(_22_),
    .Y(scan_bits[2]));
 AND2x2_ASAP7_75t_R \u_scan_clamp.g_bit[3].u_cell  (.A(_23_),
    .B(net502),
    .Y(scan_bits[3]));
 OR4x1_ASAP7_75t_R _46_ (.A(credit0),
    .B(ready0),
    .C(credit1),
    .D(ready1),
    .Y(merge_valid));
 SDFHx1_ASAP7_75t_R \u_merge.valid$_DFF_P_  (.CLK(core_clk),
    .D(merge_valid),
    .QN(valid_n),
    .SE(scan_en),
    .SI(_37_));
 INVx1_ASAP7_75t_R _47_ (.A(valid_n),
    .Y(pix_valid));
 BUFx2_ASAP7_75t_R output1 (.A(scan_bits[0]),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output2 (.A(scan_bits[1]),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output3 (.A(scan_bits[2]),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R output4 (.A(scan_bits[3]),
    .Y(scan_out[3]));
endmodule

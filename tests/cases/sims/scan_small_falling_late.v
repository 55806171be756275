module scan_small_falling_late (core_clk,
    lane_clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input lane_clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire core_clk_leaf;
 wire enable;
 wire scan_in_buffered_0;
 wire scan_in_buffered_1;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire d1;
 wire d2;
 wire d5;
 wire se;
 wire q1_hold;
 wire lane_clk_inverted;
 wire tag_q;

 TAPCELL_ASAP7_75t_L PHY_TAP_0 ();
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffered_1));
 BUFx4f_ASAP7_75t_L scan_enable_buffer (.A(scan_en),
    .Y(se));
 BUFx2_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(core_clk_leaf));
 AND2x2_ASAP7_75t_L enable_gate (.A(data_in),
    .B(q3),
    .Y(enable));
 ICGx1_ASAP7_75t_L \u_bins.g_bin[0].u_gate.u_icg  (.CLK(core_clk_leaf),
    .ENA(enable),
    .SE(se),
    .GCLK(gated_clk));
 INVx1_ASAP7_75t_L data_inverter (.A(q0),
    .Y(d1));
 NAND2x1_ASAP7_75t_L data_nand (.A(q1),
    .B(data_in),
    .Y(d2));
 XOR2x2_ASAP7_75t_SL data_xor (.A(q4),
    .B(q6),
    .Y(d5));

 SDFHx1_ASAP7_75t_L \state_reg[0]  (.CLK(core_clk_leaf),
    .QN(q0),
    .D(data_in),
    .SE(se),
    .SI(scan_in_buffered_0));
 SDFHx1_ASAP7_75t_L \u_bins.g_bin[0].value_reg[1]  (.CLK(gated_clk),
    .QN(q1),
    .D(d1),
    .SE(se),
    .SI(q0));
 HB1xp67_ASAP7_75t_L hold_buffer_0 (.A(q1),
    .Y(q1_hold));
 SDFHx2_ASAP7_75t_L \u_bins.g_bin[0].value_reg[2]  (.CLK(gated_clk),
    .QN(q2),
    .D(d2),
    .SE(se),
    .SI(q1_hold));
 SDFHx1_ASAP7_75t_L \count_reg[3]  (.CLK(core_clk),
    .QN(q3),
    .D(q2),
    .SE(se),
    .SI(q2));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(q3),
    .Y(scan_out[0]));

 INVx1_ASAP7_75t_L tag_clock_inverter (.A(lane_clk),
    .Y(lane_clk_inverted));
 SDFHx1_ASAP7_75t_L \u_alignment.align_tag[0]_reg  (.CLK(lane_clk_inverted),
    .QN(tag_q),
    .D(data_in),
    .SE(se),
    .SI(q4));
 SDFHx1_ASAP7_75t_L \u_lane_reset.stage2_reg  (.CLK(lane_clk),
    .QN(q4),
    .D(data_in),
    .SE(se),
    .SI(scan_in_buffered_1));
 SDFHx1_ASAP7_75t_L \slice_code_reg[5]  (.CLK(lane_clk),
    .QN(q5),
    .D(d5),
    .SE(se),
    .SI(tag_q));
 SDFHx1_ASAP7_75t_L \slice_code_reg[6]  (.CLK(lane_clk),
    .QN(q6),
    .D(q5),
    .SE(se),
    .SI(q5));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(q6),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_L data_out_inverter (.A(q6),
    .Y(data_out));
endmodule

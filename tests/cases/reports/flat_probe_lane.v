module pmod_lane(lane_clk, core_clk);
  input lane_clk;
  input core_clk;
  wire lane_clk_buffered;
  BUFx2_ASAP7_75t_L lane_clock_probe (.A(lane_clk), .Y(lane_clk_buffered));
endmodule

module pmod_lane(lane_clk, core_clk);
  input lane_clk;
  input core_clk;
endmodule

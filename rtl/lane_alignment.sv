// Read tag of the lane's code stream, launched for the top's phase detector.
module lane_alignment (
  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic       read_valid,    // a word was read at this edge
  input  logic [5:0] read_tag,      // tag of the word read at this edge
  output logic [5:0] align_tag,     // Gray code
  output logic       align_toggle   // lowest bit of the tag
);

  // TAG LAUNCH
  // Both outputs come from flops on the port bank's leaf, so that the top
  // samples the phase that the slice sees.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      align_tag    <= '0;
      align_toggle <= 1'b0;
    end else if (read_valid) begin
      align_tag    <= read_tag ^ (read_tag >> 1);
      align_toggle <= read_tag[0];
    end
  end

endmodule

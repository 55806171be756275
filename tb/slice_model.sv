`timescale 1ns/1ps

module slice_model #(
  parameter int LATENCY = 5
) (
  input  logic        lane_clk,
  input  logic [23:0] code,
  output logic [19:0] obs
);

  logic [31:0] rotation [64];   // {cos, sin} per amplitude step, gain 1.25 in 1/256
  logic [19:0] pipe [LATENCY];

  initial begin
    $readmemh("tests/cases/slice_ampm.hex", rotation);
    for (int stage = 0; stage < LATENCY; stage++)
      pipe[stage] = '0;
  end

  function automatic logic [9:0] limit(input int value);
    if (value > 511)
      return 10'sd511;
    if (value < -512)
      return -10'sd512;
    return value[9:0];
  endfunction

  function automatic logic [19:0] observe(input logic [23:0] word);
    int i;
    int q;
    int cos_term;
    int sin_term;
    i = int'(word[15:8]);
    q = int'(word[7:0]);
    if (word[17:16] == 2'd1 || word[17:16] == 2'd2)
      i = -i;
    if (word[17:16] == 2'd2 || word[17:16] == 2'd3)
      q = -q;
    cos_term = int'($signed(rotation[word[23:18]][31:16]));
    sin_term = int'($signed(rotation[word[23:18]][15:0]));
    return {limit((sin_term * i + cos_term * q) >>> 8), limit((cos_term * i - sin_term * q) >>> 8)};
  endfunction

  // The word launched at a rising edge is taken at the falling edge, so the
  // observation registered LATENCY rising edges later is pipe[LATENCY-1].
  always @(negedge lane_clk) begin
    for (int stage = LATENCY - 1; stage > 0; stage--)
      pipe[stage] <= pipe[stage - 1];
    pipe[0] <= observe(code);
  end

  assign obs = pipe[LATENCY - 1];

endmodule

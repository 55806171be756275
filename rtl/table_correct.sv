// Linearization lookup and the saturating weight correction adders that finish the code word.
module table_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  amplitude,       // stage 19, code register
  input  logic [1:0]  quadrant,
  input  logic [7:0]  weight_i,
  input  logic [7:0]  weight_q,
  input  logic        valid,
  input  logic        marker,
  output logic [9:0]  lut_lin_addr,    // stage 20
  input  logic [15:0] lut_lin_data,    // stage 24, {delta_i[7:0], delta_q[7:0]} signed
  output logic [23:0] code_word,       // stage 25
  output logic        code_valid,
  output logic        code_marker
);

  localparam logic [23:0] IDLE_WORD = 24'h000000;
  localparam logic [23:0] MARKER_WORD = 24'hFC0000;

  // LINEARIZATION INDEX
  logic       octant;
  logic [7:0] smaller;

  assign octant = weight_q > weight_i;
  assign smaller = octant ? weight_i : weight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lut_lin_addr <= '0;
    end else begin
      lut_lin_addr <= {quadrant, octant, smaller[7:1]};
    end
  end

  // WAIT FOR THE ENTRY
  // The line holds the code register for exactly stages 20 to 24, the five registers before the entry returns.
  logic [23:0] word_delay [20:24];
  logic        valid_delay [20:24];
  logic        marker_delay [20:24];

  always_ff @(posedge clk) begin
    word_delay[20] <= {amplitude, quadrant, weight_i, weight_q};
    for (int stage = 21; stage <= 24; stage++) begin
      word_delay[stage] <= word_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 20; stage <= 24; stage++) begin
        valid_delay[stage] <= 1'b0;
        marker_delay[stage] <= 1'b0;
      end
    end else begin
      valid_delay[20] <= valid;
      marker_delay[20] <= marker;
      for (int stage = 21; stage <= 24; stage++) begin
        valid_delay[stage] <= valid_delay[stage-1];
        marker_delay[stage] <= marker_delay[stage-1];
      end
    end
  end

  // CORRECTION ADDERS
  logic [9:0] sum_i;
  logic [9:0] sum_q;
  logic [7:0] corrected_i;
  logic [7:0] corrected_q;

  assign sum_i = {2'b00, word_delay[24][15:8]} + {{2{lut_lin_data[15]}}, lut_lin_data[15:8]};
  assign sum_q = {2'b00, word_delay[24][7:0]} + {{2{lut_lin_data[7]}}, lut_lin_data[7:0]};
  assign corrected_i = sum_i[9] ? 8'd0 : (sum_i[8] ? 8'd255 : sum_i[7:0]);
  assign corrected_q = sum_q[9] ? 8'd0 : (sum_q[8] ? 8'd255 : sum_q[7:0]);

  // CODE WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_word <= IDLE_WORD;
      code_valid <= 1'b0;
      code_marker <= 1'b0;
    end else begin
      if (marker_delay[24]) begin
        code_word <= MARKER_WORD;
      end else if (valid_delay[24]) begin
        code_word <= {word_delay[24][23:16], corrected_i, corrected_q};
      end else begin
        code_word <= IDLE_WORD;
      end
      code_valid <= valid_delay[24] || marker_delay[24];
      code_marker <= marker_delay[24];
    end
  end

endmodule

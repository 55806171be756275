// Amplitude register, AM table address and saturating AM-AM adder.
module amplitude_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] magnitude,        // stage 8, K14 * 4 * |(I, Q)|
  input  logic [15:0] am_am_delta,      // stage 14, signed
  output logic [7:0]  lut_am_addr,      // stage 10
  output logic [5:0]  amplitude         // stage 18
);

  // AMPLITUDE SCALING
  // The product is magnitude * 19898 / 65536, written as signed-digit terms so that no multiplier is built.
  logic [29:0] product;
  logic [13:0] scaled;
  logic [11:0] amplitude_9;

  assign product = (30'(magnitude) << 14)
                 + (30'(magnitude) << 12)
                 - (30'(magnitude) << 9)
                 - (30'(magnitude) << 6)
                 - (30'(magnitude) << 2)
                 - (30'(magnitude) << 1)
                 + 30'd32768;
  assign scaled = product[29:16];

  always_ff @(posedge clk) begin
    amplitude_9 <= (scaled[13:12] != 2'b00) ? 12'd4095 : scaled[11:0];
  end

  // TABLE ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lut_am_addr <= '0;
    end else begin
      lut_am_addr <= amplitude_9[11:4];
    end
  end

  // WAIT FOR THE AM WORD
  logic [11:0] amplitude_delay [10:14];

  always_ff @(posedge clk) begin
    amplitude_delay[10] <= amplitude_9;
    for (int stage = 11; stage <= 14; stage++) begin
      amplitude_delay[stage] <= amplitude_delay[stage-1];
    end
  end

  // AM-AM ADDER
  logic [16:0] sum;
  logic [5:0]  corrected [15:18];

  assign sum = {5'b00000, amplitude_delay[14]} + {am_am_delta[15], am_am_delta};

  always_ff @(posedge clk) begin
    if (sum[16]) begin
      corrected[15] <= 6'd0;
    end else if (sum[15:12] != 4'd0) begin
      corrected[15] <= 6'd63;
    end else begin
      corrected[15] <= sum[11:6];
    end
    corrected[16] <= corrected[15];
    corrected[17] <= corrected[16];
    corrected[18] <= corrected[17];
  end

  assign amplitude = corrected[18];

endmodule

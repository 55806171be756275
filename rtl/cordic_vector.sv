// Vectoring CORDIC that measures the phase of an observation sample.
module cordic_vector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  obs_i,
  input  logic [9:0]  obs_q,
  input  logic        in_valid,
  input  logic [5:0]  tag,
  output logic [15:0] phase,       // seven cycles after the inputs
  output logic        out_valid,
  output logic [5:0]  out_tag
);

  import cordic_angles::*;

  logic        [13:0] x [1:6];
  logic signed [13:0] y [1:6];
  logic        [15:0] z [2:7];
  logic               negative_i [1:6];
  logic               negative_q [1:6];
  logic               valid_delay [1:7];
  logic        [5:0]  tag_delay [1:7];

  // FOLD
  logic [9:0] magnitude_i;
  logic [9:0] magnitude_q;

  assign magnitude_i = obs_i[9] ? 10'(-obs_i) : obs_i;
  assign magnitude_q = obs_q[9] ? 10'(-obs_q) : obs_q;

  always_ff @(posedge clk) begin
    x[1] <= {1'b0, magnitude_i, 3'b000};
    y[1] <= {1'b0, magnitude_q, 3'b000};
    negative_i[1] <= obs_i[9];
    negative_q[1] <= obs_q[9];
  end

  // ITERATIONS, TWO A STAGE
  for (genvar stage = 2; stage <= 7; stage++) begin : g_stage
    localparam int FIRST = 2 * (stage - 2);
    localparam int SECOND = FIRST + 1;

    logic [15:0] z_in;
    logic        flip;

    // The z column starts at pi for a negative I and runs backwards when exactly one sign is set, so it ends unfolded.
    if (stage == 2) begin : g_start
      assign z_in = {negative_i[1], 15'd0};
    end else begin : g_chain
      assign z_in = z[stage-1];
    end

    assign flip = negative_i[stage-1] ^ negative_q[stage-1];

    logic               clockwise_first;
    logic               clockwise_second;
    logic        [13:0] x_mid;
    logic signed [13:0] y_mid;
    logic        [15:0] z_mid;

    assign clockwise_first = !y[stage-1][13];
    assign x_mid = clockwise_first ? x[stage-1] + 14'(y[stage-1] >>> FIRST) : x[stage-1] - 14'(y[stage-1] >>> FIRST);
    assign y_mid = clockwise_first ? y[stage-1] - 14'(x[stage-1] >> FIRST) : y[stage-1] + 14'(x[stage-1] >> FIRST);
    assign z_mid = (clockwise_first ^ flip) ? z_in + arctan(FIRST) : z_in - arctan(FIRST);
    assign clockwise_second = !y_mid[13];

    always_ff @(posedge clk) begin
      z[stage] <= (clockwise_second ^ flip) ? z_mid + arctan(SECOND) : z_mid - arctan(SECOND);
    end

    // The last stage needs only the z column.
    if (stage < 7) begin : g_columns
      always_ff @(posedge clk) begin
        x[stage] <= clockwise_second ? x_mid + 14'(y_mid >>> SECOND) : x_mid - 14'(y_mid >>> SECOND);
        y[stage] <= clockwise_second ? y_mid - 14'(x_mid >> SECOND) : y_mid + 14'(x_mid >> SECOND);
        negative_i[stage] <= negative_i[stage-1];
        negative_q[stage] <= negative_q[stage-1];
      end
    end
  end

  // VALID AND TAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        valid_delay[stage] <= 1'b0;
      end
    end else begin
      valid_delay[1] <= in_valid;
      for (int stage = 2; stage <= 7; stage++) begin
        valid_delay[stage] <= valid_delay[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[1] <= tag;
    for (int stage = 2; stage <= 7; stage++) begin
      tag_delay[stage] <= tag_delay[stage-1];
    end
  end

  assign phase = z[7];
  assign out_valid = valid_delay[7];
  assign out_tag = tag_delay[7];

endmodule

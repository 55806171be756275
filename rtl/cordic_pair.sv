// Paired vectoring and rotation CORDIC that turns a sample into magnitude, phase and cosine and sine weights.
module cordic_pair (
  input  logic               clk,
  input  logic        [23:0] sample_data,   // stage 0, {Q[11:0], I[11:0]}
  output logic        [14:0] magnitude,     // stage 8
  output logic signed [14:0] cosine,
  output logic signed [14:0] sine,
  output logic        [15:0] phase,
  output logic               sign_i,
  output logic               sign_q
);

  import cordic_angles::*;

  localparam logic signed [14:0] ROTATION_START = 15'sd4904;


  logic        [14:0] x [1:8];
  logic signed [14:0] y [1:8];
  logic        [15:0] z [2:8];
  logic signed [14:0] u [2:8];
  logic signed [14:0] v [2:8];
  logic               negative_i [1:8];
  logic               negative_q [1:8];

  // FOLD
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic        [11:0] magnitude_i;
  logic        [11:0] magnitude_q;

  assign sample_i = sample_data[11:0];
  assign sample_q = sample_data[23:12];
  assign magnitude_i = sample_i[11] ? 12'(-sample_i) : 12'(sample_i);
  assign magnitude_q = sample_q[11] ? 12'(-sample_q) : 12'(sample_q);

  always_ff @(posedge clk) begin
    x[1] <= {1'b0, magnitude_i, 2'b00};
    y[1] <= {1'b0, magnitude_q, 2'b00};
    negative_i[1] <= sample_i[11];
    negative_q[1] <= sample_q[11];
  end

  // ITERATIONS, TWO A STAGE
  for (genvar stage = 2; stage <= 8; stage++) begin : g_stage
    localparam int FIRST = 2 * (stage - 2);
    localparam int SECOND = FIRST + 1;

    logic        [15:0] z_in;
    logic signed [14:0] u_in;
    logic signed [14:0] v_in;
    logic               flip;

    // The z column starts at pi for a negative I and runs backwards when exactly one sign is set, so it ends unfolded.
    if (stage == 2) begin : g_start
      assign z_in = {negative_i[1], 15'd0};
      assign u_in = ROTATION_START;
      assign v_in = '0;
    end else begin : g_chain
      assign z_in = z[stage-1];
      assign u_in = u[stage-1];
      assign v_in = v[stage-1];
    end

    assign flip = negative_i[stage-1] ^ negative_q[stage-1];

    // first iteration
    logic               clockwise_first;
    logic        [14:0] x_mid;
    logic signed [14:0] y_mid;
    logic        [15:0] z_mid;
    logic signed [14:0] u_mid;
    logic signed [14:0] v_mid;

    assign clockwise_first = !y[stage-1][14];
    assign x_mid = clockwise_first ? x[stage-1] + 15'(y[stage-1] >>> FIRST) : x[stage-1] - 15'(y[stage-1] >>> FIRST);
    assign y_mid = clockwise_first ? y[stage-1] - 15'(x[stage-1] >> FIRST) : y[stage-1] + 15'(x[stage-1] >> FIRST);
    assign z_mid = (clockwise_first ^ flip) ? z_in + arctan(FIRST) : z_in - arctan(FIRST);
    assign u_mid = clockwise_first ? u_in - (v_in >>> FIRST) : u_in + (v_in >>> FIRST);
    assign v_mid = clockwise_first ? v_in + (u_in >>> FIRST) : v_in - (u_in >>> FIRST);

    // second iteration
    logic clockwise_second;

    assign clockwise_second = !y_mid[14];

    always_ff @(posedge clk) begin
      x[stage] <= clockwise_second ? x_mid + 15'(y_mid >>> SECOND) : x_mid - 15'(y_mid >>> SECOND);
      y[stage] <= clockwise_second ? y_mid - 15'(x_mid >> SECOND) : y_mid + 15'(x_mid >> SECOND);
      z[stage] <= (clockwise_second ^ flip) ? z_mid + arctan(SECOND) : z_mid - arctan(SECOND);
      u[stage] <= clockwise_second ? u_mid - (v_mid >>> SECOND) : u_mid + (v_mid >>> SECOND);
      v[stage] <= clockwise_second ? v_mid + (u_mid >>> SECOND) : v_mid - (u_mid >>> SECOND);
      negative_i[stage] <= negative_i[stage-1];
      negative_q[stage] <= negative_q[stage-1];
    end
  end

  assign magnitude = x[8];
  assign cosine = u[8];
  assign sine = v[8];
  assign phase = z[8];
  assign sign_i = negative_i[8];
  assign sign_q = negative_q[8];

endmodule

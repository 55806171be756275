// Rotates the cosine and sine weights by the AM-PM angle with CORDIC micro-rotations 3 to 11.
module phase_trim (
  input  logic               clk,
  input  logic signed [14:0] cosine,          // stage 8
  input  logic signed [14:0] sine,
  input  logic        [15:0] phase,
  input  logic               sign_i,
  input  logic               sign_q,
  input  logic        [15:0] am_pm_angle,     // stage 14, signed
  output logic signed [14:0] trimmed_cosine,  // stage 17
  output logic signed [14:0] trimmed_sine,
  output logic               trimmed_sign_i,
  output logic               trimmed_sign_q,
  output logic        [15:0] intended_phase   // stage 15
);

  import cordic_angles::*;

  // Terms 3 to 6 are the cross terms of the first, second and third shift of a stage.
  function automatic logic term_used(input int term, input int first);
    case (term)
      3:       term_used = 2 * first + 1 < 14;
      4:       term_used = 2 * first + 2 < 14;
      5:       term_used = 2 * first + 3 < 14;
      6:       term_used = 3 * first + 3 < 14;
      default: term_used = 1'b1;
    endcase
  endfunction

  // WAIT FOR THE AM WORD
  logic signed [14:0] cosine_delay [9:14];
  logic signed [14:0] sine_delay [9:14];
  logic        [15:0] phase_delay [9:14];
  logic               negative_i [9:17];
  logic               negative_q [9:17];

  always_ff @(posedge clk) begin
    cosine_delay[9] <= cosine;
    sine_delay[9] <= sine;
    phase_delay[9] <= phase;
    negative_i[9] <= sign_i;
    negative_q[9] <= sign_q;
    for (int stage = 10; stage <= 14; stage++) begin
      cosine_delay[stage] <= cosine_delay[stage-1];
      sine_delay[stage] <= sine_delay[stage-1];
      phase_delay[stage] <= phase_delay[stage-1];
    end
    for (int stage = 10; stage <= 17; stage++) begin
      negative_i[stage] <= negative_i[stage-1];
      negative_q[stage] <= negative_q[stage-1];
    end
  end

  // INTENDED PHASE
  always_ff @(posedge clk) begin
    intended_phase <= phase_delay[14] + am_pm_angle;
  end

  // MICRO-ROTATIONS, THREE A STAGE
  logic signed [14:0] u [15:17];
  logic signed [14:0] v [15:17];
  logic signed [15:0] z [15:16];

  for (genvar stage = 15; stage <= 17; stage++) begin : g_stage
    localparam int FIRST = 3 * stage - 42;
    localparam int SECOND = FIRST + 1;
    localparam int THIRD = FIRST + 2;
    localparam logic signed [16:0] ANGLE_FIRST = 17'(arctan(FIRST));
    localparam logic signed [16:0] ANGLE_SECOND = 17'(arctan(SECOND));
    localparam logic signed [16:0] ANGLE_THIRD = 17'(arctan(THIRD));

    logic signed [15:0] z_in;
    logic signed [14:0] u_in;
    logic signed [14:0] v_in;
    logic               flip;

    if (stage == 15) begin : g_start
      assign z_in = am_pm_angle;
      assign u_in = cosine_delay[14];
      assign v_in = sine_delay[14];
    end else begin : g_chain
      assign z_in = z[stage-1];
      assign u_in = u[stage-1];
      assign v_in = v[stage-1];
    end

    assign flip = negative_i[stage-1] ^ negative_q[stage-1];

    // DIRECTIONS
    // Each direction compares the stage input with every partial angle sum in parallel, so the angle column adds only one carry chain.
    logic signed [16:0] z_wide;
    logic               positive_first;
    logic               positive_second;
    logic               positive_third;
    logic signed [16:0] partial_second;
    logic signed [16:0] partial_third;
    logic signed [16:0] partial_all;

    assign z_wide = {z_in[15], z_in};
    assign positive_first = !z_in[15];
    assign partial_second = positive_first ? ANGLE_FIRST : -ANGLE_FIRST;
    assign positive_second = positive_first ? (z_wide >= ANGLE_FIRST) : (z_wide >= -ANGLE_FIRST);
    assign partial_third = positive_second ? partial_second + ANGLE_SECOND : partial_second - ANGLE_SECOND;
    assign positive_third = z_wide >= partial_third;
    assign partial_all = positive_third ? partial_third + ANGLE_THIRD : partial_third - ANGLE_THIRD;

    // The angle after the last micro-rotation is not needed.
    if (stage < 17) begin : g_angle
      always_ff @(posedge clk) begin
        z[stage] <= 16'(z_wide - partial_all);
      end
    end

    // ROTATION SUM
    // The three rotations are multiplied out and every term is shifted from the stage inputs on its own.
    // A term is negated by inverting it and adding its negate bit, so the whole sum is one adder tree.
    logic ccw_first;
    logic ccw_second;
    logic ccw_third;

    assign ccw_first = positive_first ^ flip;
    assign ccw_second = positive_second ^ flip;
    assign ccw_third = positive_third ^ flip;

    logic [14:0] u_terms [0:7];
    logic [14:0] v_terms [0:7];
    logic        u_negate [0:7];
    logic        v_negate [0:7];

    assign u_negate[0] = ccw_first;
    assign u_negate[1] = ccw_second;
    assign u_negate[2] = ccw_third;
    assign u_negate[3] = !(ccw_first ^ ccw_second);
    assign u_negate[4] = !(ccw_first ^ ccw_third);
    assign u_negate[5] = !(ccw_second ^ ccw_third);
    assign u_negate[6] = !(ccw_first ^ ccw_second ^ ccw_third);
    assign v_negate[0] = !ccw_first;
    assign v_negate[1] = !ccw_second;
    assign v_negate[2] = !ccw_third;
    assign v_negate[3] = !(ccw_first ^ ccw_second);
    assign v_negate[4] = !(ccw_first ^ ccw_third);
    assign v_negate[5] = !(ccw_second ^ ccw_third);
    assign v_negate[6] = ccw_first ^ ccw_second ^ ccw_third;
    assign u_negate[7] = 1'b0;
    assign v_negate[7] = 1'b0;

    assign u_terms[0] = 15'(v_in >>> FIRST);
    assign u_terms[1] = 15'(v_in >>> SECOND);
    assign u_terms[2] = 15'(v_in >>> THIRD);
    assign u_terms[3] = 15'(u_in >>> (FIRST + SECOND));
    assign u_terms[4] = 15'(u_in >>> (FIRST + THIRD));
    assign u_terms[5] = 15'(u_in >>> (SECOND + THIRD));
    assign u_terms[6] = 15'(v_in >>> (FIRST + SECOND + THIRD));
    assign u_terms[7] = u_in;
    assign v_terms[0] = 15'(u_in >>> FIRST);
    assign v_terms[1] = 15'(u_in >>> SECOND);
    assign v_terms[2] = 15'(u_in >>> THIRD);
    assign v_terms[3] = 15'(v_in >>> (FIRST + SECOND));
    assign v_terms[4] = 15'(v_in >>> (FIRST + THIRD));
    assign v_terms[5] = 15'(v_in >>> (SECOND + THIRD));
    assign v_terms[6] = 15'(u_in >>> (FIRST + SECOND + THIRD));
    assign v_terms[7] = v_in;

    // Cross terms shifted by 14 or more carry only the sign and are left out.
    logic [14:0] u_sum;
    logic [14:0] v_sum;

    always_comb begin
      u_sum = '0;
      v_sum = '0;
      for (int term = 0; term < 8; term++) begin
        if (term_used(term, FIRST)) begin
          u_sum = u_sum + (u_terms[term] ^ {15{u_negate[term]}}) + 15'(u_negate[term]);
          v_sum = v_sum + (v_terms[term] ^ {15{v_negate[term]}}) + 15'(v_negate[term]);
        end
      end
    end

    always_ff @(posedge clk) begin
      u[stage] <= u_sum;
      v[stage] <= v_sum;
    end
  end

  assign trimmed_cosine = u[17];
  assign trimmed_sine = v[17];
  assign trimmed_sign_i = negative_i[17];
  assign trimmed_sign_q = negative_q[17];

endmodule

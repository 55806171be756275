// Rotates the cosine and sine weights by the AM-PM angle with CORDIC micro-rotations 3 to 11.
module phase_trim (
  input  logic               clk,
  input  logic signed [14:0] cosine,          // stage 8
  input  logic signed [14:0] sine,
  input  logic        [15:0] phase,
  input  logic               sign_i,
  input  logic               sign_q,
  input  logic        [15:0] am_pm_angle,     // stage 14, signed
  output logic signed [14:0] trimmed_cosine,  // stage 18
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

  // 3:2 compressor on 15-bit rows. The carry row is returned in the low half
  // and its free bit 0 takes one extra bit of weight 1.
  function automatic logic [29:0] compress(input logic [14:0] a, input logic [14:0] b, input logic [14:0] c, input logic extra);
    logic [14:0] sum;
    logic [13:0] majority;
    sum = a ^ b ^ c;
    majority = (a[13:0] & b[13:0]) | (a[13:0] & c[13:0]) | (b[13:0] & c[13:0]);
    compress = {sum, majority, extra};
  endfunction

  // Eight rows take four compressor levels and one carry-propagate adder.
  // The seven +1 corrections of inverted rows go into the free carry bits
  // and the carry input of the final adder.
  function automatic logic [14:0] rotation_sum(input logic [7:0][14:0] rows, input logic [6:0] ones);
    logic [14:0] sum_a;
    logic [14:0] carry_a;
    logic [14:0] sum_b;
    logic [14:0] carry_b;
    logic [14:0] sum_c;
    logic [14:0] carry_c;
    logic [14:0] sum_d;
    logic [14:0] carry_d;
    logic [14:0] sum_e;
    logic [14:0] carry_e;
    logic [14:0] sum_f;
    logic [14:0] carry_f;
    logic [15:0] total;

    {sum_a, carry_a} = compress(rows[0], rows[1], rows[2], ones[0]);
    {sum_b, carry_b} = compress(rows[3], rows[4], rows[5], ones[1]);

    {sum_c, carry_c} = compress(sum_a, carry_a, sum_b, ones[2]);
    {sum_d, carry_d} = compress(carry_b, rows[6], rows[7], ones[3]);

    {sum_e, carry_e} = compress(sum_c, carry_c, sum_d, ones[4]);

    {sum_f, carry_f} = compress(sum_e, carry_e, carry_d, ones[5]);

    total = {sum_f, 1'b1} + {carry_f, ones[6]};
    rotation_sum = total[15:1];
  endfunction

  // WAIT FOR THE AM WORD
  logic signed [14:0] cosine_delay [9:15];
  logic signed [14:0] sine_delay [9:15];
  logic        [15:0] phase_delay [9:14];
  logic               negative_i [9:18];
  logic               negative_q [9:18];

  always_ff @(posedge clk) begin
    cosine_delay[9] <= cosine;
    sine_delay[9] <= sine;
    phase_delay[9] <= phase;
    negative_i[9] <= sign_i;
    negative_q[9] <= sign_q;
    for (int stage = 10; stage <= 15; stage++) begin
      cosine_delay[stage] <= cosine_delay[stage-1];
      sine_delay[stage] <= sine_delay[stage-1];
    end
    for (int stage = 10; stage <= 14; stage++) begin
      phase_delay[stage] <= phase_delay[stage-1];
    end
    for (int stage = 10; stage <= 18; stage++) begin
      negative_i[stage] <= negative_i[stage-1];
      negative_q[stage] <= negative_q[stage-1];
    end
  end

  // INTENDED PHASE
  always_ff @(posedge clk) begin
    intended_phase <= phase_delay[14] + am_pm_angle;
  end

  // ANGLE COLUMN
  // The angle column runs one stage ahead of the weights. Each stage registers
  // the signs of the seven u terms of the rotation that follows it.
  logic signed [15:0] z [15:16];
  logic        [6:0]  negate [15:17];

  for (genvar stage = 15; stage <= 17; stage++) begin : g_angle
    localparam int FIRST = 3 * stage - 42;
    localparam logic signed [16:0] ANGLE_FIRST = 17'(arctan(FIRST));
    localparam logic signed [16:0] ANGLE_SECOND = 17'(arctan(FIRST + 1));
    localparam logic signed [16:0] ANGLE_THIRD = 17'(arctan(FIRST + 2));

    logic signed [16:0] z_in;
    logic               flip;

    if (stage == 15) begin : g_start
      assign z_in = 17'(signed'(am_pm_angle));
    end else begin : g_chain
      assign z_in = 17'(z[stage-1]);
    end

    assign flip = negative_i[stage-1] ^ negative_q[stage-1];

    // Every direction is a compare of the stage input against a constant
    // partial sum, selected by the earlier directions, so no compare waits for
    // another carry chain.
    logic       positive_first;
    logic       positive_second;
    logic       positive_third;
    logic [3:0] above;

    assign positive_first = !z_in[16];
    assign positive_second = positive_first ? (z_in >= ANGLE_FIRST) : (z_in >= -ANGLE_FIRST);
    assign above[0] = z_in >= -ANGLE_FIRST - ANGLE_SECOND;
    assign above[1] = z_in >= -ANGLE_FIRST + ANGLE_SECOND;
    assign above[2] = z_in >= ANGLE_FIRST - ANGLE_SECOND;
    assign above[3] = z_in >= ANGLE_FIRST + ANGLE_SECOND;
    assign positive_third = above[{positive_first, positive_second}];

    // All eight residuals are formed while the compares settle, and the
    // directions only select one. The residual never leaves 16 bits, because a
    // residual that is larger than all remaining angles keeps its sign.
    if (stage < 17) begin : g_residual
      logic signed [16:0] residual [0:7];  // by {first, second, third} positive

      assign residual[0] = z_in - (-ANGLE_FIRST - ANGLE_SECOND - ANGLE_THIRD);
      assign residual[1] = z_in - (-ANGLE_FIRST - ANGLE_SECOND + ANGLE_THIRD);
      assign residual[2] = z_in - (-ANGLE_FIRST + ANGLE_SECOND - ANGLE_THIRD);
      assign residual[3] = z_in - (-ANGLE_FIRST + ANGLE_SECOND + ANGLE_THIRD);
      assign residual[4] = z_in - (ANGLE_FIRST - ANGLE_SECOND - ANGLE_THIRD);
      assign residual[5] = z_in - (ANGLE_FIRST - ANGLE_SECOND + ANGLE_THIRD);
      assign residual[6] = z_in - (ANGLE_FIRST + ANGLE_SECOND - ANGLE_THIRD);
      assign residual[7] = z_in - (ANGLE_FIRST + ANGLE_SECOND + ANGLE_THIRD);

      always_ff @(posedge clk) begin
        z[stage] <= 16'(residual[{positive_first, positive_second, positive_third}]);
      end
    end

    // TERM SIGNS
    logic ccw_first;
    logic ccw_second;
    logic ccw_third;

    assign ccw_first = positive_first ^ flip;
    assign ccw_second = positive_second ^ flip;
    assign ccw_third = positive_third ^ flip;

    always_ff @(posedge clk) begin
      negate[stage][0] <= ccw_first;
      negate[stage][1] <= ccw_second;
      negate[stage][2] <= ccw_third;
      negate[stage][3] <= !(ccw_first ^ ccw_second);
      negate[stage][4] <= !(ccw_first ^ ccw_third);
      negate[stage][5] <= !(ccw_second ^ ccw_third);
      negate[stage][6] <= !(ccw_first ^ ccw_second ^ ccw_third);
    end
  end

  // ROTATION SUM
  // The three rotations of a stage are multiplied out and every term is
  // shifted from the stage inputs. A negated term is inverted and its +1 is
  // added in the compressor tree.
  logic signed [14:0] u [16:18];
  logic signed [14:0] v [16:18];

  for (genvar stage = 16; stage <= 18; stage++) begin : g_rotation
    localparam int FIRST = 3 * stage - 45;
    localparam int SECOND = FIRST + 1;
    localparam int THIRD = FIRST + 2;

    logic signed [14:0] u_in;
    logic signed [14:0] v_in;

    if (stage == 16) begin : g_start
      assign u_in = cosine_delay[15];
      assign v_in = sine_delay[15];
    end else begin : g_chain
      assign u_in = u[stage-1];
      assign v_in = v[stage-1];
    end

    logic [14:0] u_terms [0:6];
    logic [14:0] v_terms [0:6];
    logic [6:0]  u_negate;
    logic [6:0]  v_negate;

    assign u_negate = negate[stage-1];
    assign v_negate = negate[stage-1] ^ 7'b1000111;

    assign u_terms[0] = 15'(v_in >>> FIRST);
    assign u_terms[1] = 15'(v_in >>> SECOND);
    assign u_terms[2] = 15'(v_in >>> THIRD);
    assign u_terms[3] = 15'(u_in >>> (FIRST + SECOND));
    assign u_terms[4] = 15'(u_in >>> (FIRST + THIRD));
    assign u_terms[5] = 15'(u_in >>> (SECOND + THIRD));
    assign u_terms[6] = 15'(v_in >>> (FIRST + SECOND + THIRD));
    assign v_terms[0] = 15'(u_in >>> FIRST);
    assign v_terms[1] = 15'(u_in >>> SECOND);
    assign v_terms[2] = 15'(u_in >>> THIRD);
    assign v_terms[3] = 15'(v_in >>> (FIRST + SECOND));
    assign v_terms[4] = 15'(v_in >>> (FIRST + THIRD));
    assign v_terms[5] = 15'(v_in >>> (SECOND + THIRD));
    assign v_terms[6] = 15'(u_in >>> (FIRST + SECOND + THIRD));

    // Cross terms shifted by 14 or more carry only the sign and are left out.
    logic [7:0][14:0] u_rows;
    logic [7:0][14:0] v_rows;
    logic [6:0]       u_ones;
    logic [6:0]       v_ones;

    always_comb begin
      for (int term = 0; term < 7; term++) begin
        if (term_used(term, FIRST)) begin
          u_rows[term] = u_terms[term] ^ {15{u_negate[term]}};
          v_rows[term] = v_terms[term] ^ {15{v_negate[term]}};
          u_ones[term] = u_negate[term];
          v_ones[term] = v_negate[term];
        end else begin
          u_rows[term] = '0;
          v_rows[term] = '0;
          u_ones[term] = 1'b0;
          v_ones[term] = 1'b0;
        end
      end
      u_rows[7] = u_in;
      v_rows[7] = v_in;
    end

    always_ff @(posedge clk) begin
      u[stage] <= rotation_sum(u_rows, u_ones);
      v[stage] <= rotation_sum(v_rows, v_ones);
    end
  end

  assign trimmed_cosine = u[18];
  assign trimmed_sine = v[18];
  assign trimmed_sign_i = negative_i[18];
  assign trimmed_sign_q = negative_q[18];

endmodule

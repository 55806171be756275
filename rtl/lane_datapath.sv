// Core-side code path of one lane, from the stage-0 sample register to the corrected code word at stage 25.
module lane_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] sample_data,     // stage 0, {Q[11:0], I[11:0]}
  input  logic        sample_valid,
  input  logic        sample_marker,
  output logic [7:0]  lut_am_addr,     // stage 10
  input  logic [31:0] lut_am_data,     // stage 14, {am_pm_angle[15:0], am_am_delta[15:0]}
  output logic [9:0]  lut_lin_addr,    // stage 20
  input  logic [15:0] lut_lin_data,    // stage 24, {delta_i[7:0], delta_q[7:0]}
  output logic [23:0] code_word,       // stage 25
  output logic        code_valid,
  output logic        code_marker,
  output logic [15:0] intended_phase,
  output logic [7:0]  amplitude_bin
);

  // PAIRED CORDIC, STAGES 1 TO 8
  logic        [14:0] magnitude;
  logic signed [14:0] cosine;
  logic signed [14:0] sine;
  logic        [15:0] phase;
  logic               sign_i;
  logic               sign_q;

  cordic_pair u_cordic_pair (
    .clk         (clk),
    .sample_data (sample_data),
    .magnitude   (magnitude),
    .cosine      (cosine),
    .sine        (sine),
    .phase       (phase),
    .sign_i      (sign_i),
    .sign_q      (sign_q)
  );

  // AMPLITUDE, STAGES 9 TO 18
  logic [5:0] amplitude;

  amplitude_correct u_amplitude_correct (
    .clk         (clk),
    .rst_n       (rst_n),
    .magnitude   (magnitude),
    .am_am_delta (lut_am_data[15:0]),
    .lut_am_addr (lut_am_addr),
    .amplitude   (amplitude)
  );

  // PHASE TRIM, STAGES 9 TO 18
  logic signed [14:0] trimmed_cosine;
  logic signed [14:0] trimmed_sine;
  logic               trimmed_sign_i;
  logic               trimmed_sign_q;
  logic        [15:0] phase_15;

  phase_trim u_phase_trim (
    .clk            (clk),
    .cosine         (cosine),
    .sine           (sine),
    .phase          (phase),
    .sign_i         (sign_i),
    .sign_q         (sign_q),
    .am_pm_angle    (lut_am_data[31:16]),
    .trimmed_cosine (trimmed_cosine),
    .trimmed_sine   (trimmed_sine),
    .trimmed_sign_i (trimmed_sign_i),
    .trimmed_sign_q (trimmed_sign_q),
    .intended_phase (phase_15)
  );

  // CODE REGISTER, STAGE 19
  logic [5:0] code_amplitude;
  logic [1:0] quadrant;
  logic [7:0] weight_i;
  logic [7:0] weight_q;

  sector_decoder u_sector_decoder (
    .clk            (clk),
    .cosine         (trimmed_cosine),
    .sine           (trimmed_sine),
    .sign_i         (trimmed_sign_i),
    .sign_q         (trimmed_sign_q),
    .amplitude      (amplitude),
    .code_amplitude (code_amplitude),
    .quadrant       (quadrant),
    .weight_i       (weight_i),
    .weight_q       (weight_q)
  );

  // FLAGS, STAGES 1 TO 19
  logic valid_delay [1:19];
  logic marker_delay [1:19];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 19; stage++) begin
        valid_delay[stage] <= 1'b0;
        marker_delay[stage] <= 1'b0;
      end
    end else begin
      valid_delay[1] <= sample_valid;
      marker_delay[1] <= sample_marker;
      for (int stage = 2; stage <= 19; stage++) begin
        valid_delay[stage] <= valid_delay[stage-1];
        marker_delay[stage] <= marker_delay[stage-1];
      end
    end
  end

  // LINEARIZATION AND CORRECTION, STAGES 20 TO 25
  table_correct u_table_correct (
    .clk          (clk),
    .rst_n        (rst_n),
    .amplitude    (code_amplitude),
    .quadrant     (quadrant),
    .weight_i     (weight_i),
    .weight_q     (weight_q),
    .valid        (valid_delay[19]),
    .marker       (marker_delay[19]),
    .lut_lin_addr (lut_lin_addr),
    .lut_lin_data (lut_lin_data),
    .code_word    (code_word),
    .code_valid   (code_valid),
    .code_marker  (code_marker)
  );

  // OBSERVATION SIDE BAND, ALIGNED WITH STAGE 25
  logic [15:0] phase_delay [16:25];
  logic [7:0]  bin_delay [11:25];

  always_ff @(posedge clk) begin
    phase_delay[16] <= phase_15;
    for (int stage = 17; stage <= 25; stage++) begin
      phase_delay[stage] <= phase_delay[stage-1];
    end
    bin_delay[11] <= lut_am_addr;
    for (int stage = 12; stage <= 25; stage++) begin
      bin_delay[stage] <= bin_delay[stage-1];
    end
  end

  assign intended_phase = phase_delay[25];
  assign amplitude_bin = bin_delay[25];

endmodule

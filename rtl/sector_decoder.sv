// Code register: unfolds the trimmed weights into quadrant select and two 8-bit weight magnitudes.
module sector_decoder (
  input  logic               clk,
  input  logic signed [14:0] cosine,          // stage 18, five bits below the weight LSB
  input  logic signed [14:0] sine,
  input  logic               sign_i,
  input  logic               sign_q,
  input  logic        [5:0]  amplitude,
  output logic        [5:0]  code_amplitude,  // stage 19
  output logic        [1:0]  quadrant,
  output logic        [7:0]  weight_i,
  output logic        [7:0]  weight_q
);

  // ROUNDED MAGNITUDES
  // A negative column is rounded as ~c + 17, which equals |c| + 16 without a separate negation.
  logic [14:0] rounded_i;
  logic [14:0] rounded_q;

  assign rounded_i = (cosine ^ {15{cosine[14]}}) + (cosine[14] ? 15'd17 : 15'd16);
  assign rounded_q = (sine ^ {15{sine[14]}}) + (sine[14] ? 15'd17 : 15'd16);

  // UNFOLD
  // Only a column of -16 or less counts as negative, so a weight that rounds to zero never moves the quadrant.
  logic negative_i;
  logic negative_q;

  assign negative_i = sign_i ^ (cosine[14] && !((&cosine[13:4]) && (|cosine[3:0])));
  assign negative_q = sign_q ^ (sine[14] && !((&sine[13:4]) && (|sine[3:0])));

  always_ff @(posedge clk) begin
    code_amplitude <= amplitude;
    quadrant <= {negative_q, negative_i ^ negative_q};
    weight_i <= rounded_i[12:5];
    weight_q <= rounded_q[12:5];
  end

endmodule

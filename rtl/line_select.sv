// Input selector of the phase detector's line, built so that every lane passes cells of the same kind.
module line_select (
  input  logic [3:0] lane_toggle,
  input  logic       core_toggle,
  input  logic [4:0] enable,        // one-hot: lanes 0 to 3, then the core toggle
  output logic       y
);

  // GATES
  // Each source has its own NAND2 with the toggle on pin A. A disabled source
  // holds its gate high.
  logic [4:0] gated;
  logic       low_pair;
  logic       high_pair;

  NAND2x1_ASAP7_75t_L u_gate0 (
    .A (lane_toggle[0]),
    .B (enable[0]),
    .Y (gated[0])
  );

  NAND2x1_ASAP7_75t_L u_gate1 (
    .A (lane_toggle[1]),
    .B (enable[1]),
    .Y (gated[1])
  );

  NAND2x1_ASAP7_75t_L u_gate2 (
    .A (lane_toggle[2]),
    .B (enable[2]),
    .Y (gated[2])
  );

  NAND2x1_ASAP7_75t_L u_gate3 (
    .A (lane_toggle[3]),
    .B (enable[3]),
    .Y (gated[3])
  );

  NAND2x1_ASAP7_75t_L u_core_gate (
    .A (core_toggle),
    .B (enable[4]),
    .Y (gated[4])
  );

  // COMBINE
  // Lanes 0 and 2 enter their pair on pin A, lanes 1 and 3 on pin B, and the
  // low pair takes pin A of the output gate, so the lanes differ only by the
  // pin order of two gates.
  AND2x2_ASAP7_75t_L u_low_pair (
    .A (gated[0]),
    .B (gated[1]),
    .Y (low_pair)
  );

  AND2x2_ASAP7_75t_L u_high_pair (
    .A (gated[2]),
    .B (gated[3]),
    .Y (high_pair)
  );

  NAND3x1_ASAP7_75t_L u_output (
    .A (low_pair),
    .B (high_pair),
    .C (gated[4]),
    .Y (y)
  );

endmodule

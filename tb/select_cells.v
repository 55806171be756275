// Simulation models of the kit cells in the phase detector's line selector.
`timescale 1ns/1ps
module NAND2x1_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A & B);

endmodule

module AND2x2_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule

module NAND3x1_ASAP7_75t_L (
  input  A,
  input  B,
  input  C,
  output Y
);

  assign Y = ~(A & B & C);

endmodule

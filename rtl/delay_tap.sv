// One inverting stage of the phase detector's tapped line.
module delay_tap (
  input  logic a,
  output logic y
);

  INVxp67_ASAP7_75t_SL u_inverter (
    .A (a),
    .Y (y)
  );

endmodule

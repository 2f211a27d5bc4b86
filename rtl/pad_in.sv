// ============================================================================
// pad_in.sv : input pad cell
// ============================================================================

module pad_in (
  input  logic pad,
  output logic core
);

  // Supply pins are joined by the pad ring's abutment, not by nets.
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule

// ============================================================================
// pad_out.sv : 16 mA output pad cell
// ============================================================================

module pad_out (
  output logic pad,
  input  logic core
);

  // Supply pins are joined by the pad ring's abutment, not by nets.
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule

// ============================================================================
// clock_gate_open.sv : clock gate held open for single-clock proofs
// ============================================================================

// The proof engines take one clock, so the gated clock is the free clock
// here. The properties of a gated unit then check that its registers keep
// their value in every cycle in which its gate would close.
module clock_gate (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic enable,
  input  logic test_enable,
  // verilator lint_on UNUSEDSIGNAL
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

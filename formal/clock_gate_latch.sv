// ============================================================================
// clock_gate_latch.sv : latch clock gate for single-clock proofs
// ============================================================================

// The enable passes while clk is low and is held while clk is high, as in
// the library's gate cell. The proof script turns every register behind
// this pattern into a register on clk with the gate's enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_held;

  always_latch begin
    if (!clk) begin
      enable_held = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_held;

endmodule

// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, clocked release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic [1:0] release_q;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // Scan needs the reset under pad control, so test mode bypasses both flops.
  // A single mux cell keeps the reset free of glitches from gate-level muxing.
  clock_mux u_bypass (
    .clk0    (release_q[1]),
    .clk1    (test_rst_n),
    .select  (test_mode),
    .clk_out (rst_n_out)
  );

endmodule

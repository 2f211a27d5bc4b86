// ============================================================================
// timing_known_force.sv : two reset-cleared states forced to X after reset
// ============================================================================

// A third top beside the testbench and its probes. 50 ns after rst_n first
// rises, the interrupt register's output and the latch of u_coef_a's capture
// clock gate are forced to X, so the count of unknown registers after that
// reset must name both.
`timescale 1ns/100fs

module timing_known_force;

  initial begin
    wait (ternion_tb.rst_n === 1'b0);
    wait (ternion_tb.rst_n === 1'b1);
    #50.0;
    force ternion_tb.dut.\u_core.u_reg_file.irq$_DFF_PN0_ .Q = 1'bx;
    force ternion_tb.dut.\u_core.u_coef_a.u_capture_gate.u_cell .int_fwire_int_GATE = 1'bx;
  end

endmodule

// ============================================================================
// timing_sim_probe.sv : reset and test pin events of a timing run
// ============================================================================

// A second top beside the testbench, which it leaves as it is. TIMING_BENCH
// names the testbench's top module, whose chip instance is dut. Each line
// gives a signal, its new value and the time in ns.
`timescale 1ns/100fs

`ifndef TIMING_BENCH
  `define TIMING_BENCH ternion_tb
`endif

module timing_sim_probe;

  // ---------------------------------------------------------------- pins
  initial #0 begin
    $display("PROBE rst_n %b %0.4f", `TIMING_BENCH.rst_n, $realtime);
    $display("PROBE scan_en %b %0.4f", `TIMING_BENCH.scan_en, $realtime);
    $display("PROBE test_mode %b %0.4f", `TIMING_BENCH.test_mode, $realtime);
  end

  always @(`TIMING_BENCH.rst_n)
    $display("PROBE rst_n %b %0.4f", `TIMING_BENCH.rst_n, $realtime);

  always @(`TIMING_BENCH.scan_en)
    $display("PROBE scan_en %b %0.4f", `TIMING_BENCH.scan_en, $realtime);

  always @(`TIMING_BENCH.test_mode)
    $display("PROBE test_mode %b %0.4f", `TIMING_BENCH.test_mode, $realtime);

  // ---------------------------------------------------------------- chip resets
  // First stages of the two reset synchronizers, cleared by rst_n and by the
  // soft reset, and the data path reset register, which the soft reset
  // clears on a clk edge.
  always @(`TIMING_BENCH.dut.\u_core.u_clock_reset.u_sync_clk.release_q[0] )
    $display("PROBE clk_reset %b %0.4f", `TIMING_BENCH.dut.\u_core.u_clock_reset.u_sync_clk.release_q[0] , $realtime);

  always @(`TIMING_BENCH.dut.\u_core.u_clock_reset.u_sync_adc.release_q[0] )
    $display("PROBE adc_reset %b %0.4f", `TIMING_BENCH.dut.\u_core.u_clock_reset.u_sync_adc.release_q[0] , $realtime);

  always @(`TIMING_BENCH.dut.\u_core.u_clock_reset.dp_q )
    $display("PROBE data_path_reset %b %0.4f", `TIMING_BENCH.dut.\u_core.u_clock_reset.dp_q , $realtime);

endmodule

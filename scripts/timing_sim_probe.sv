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

  // ---------------------------------------------------------------- out_clk phase
  // The testbench's own rule for the lag of out_clk behind the last change
  // of the bytes (1.5 core periods, within 0.02), counted here as well, so
  // that a run's failed checks can be told apart from that one.
`ifdef TIMING_PHASE
  realtime phase_change = 0.0;
  realtime phase_rise   = 0.0;
  real     phase_min    = 1.0e9;
  real     phase_max    = -1.0e9;
  int      phase_checks = 0;
  int      phase_misses = 0;

  always @(`TIMING_BENCH.out_data or `TIMING_BENCH.out_valid)
    phase_change = $realtime;

  always @(posedge `TIMING_BENCH.out_clk) begin
    real lag;
    if (`TIMING_BENCH.output_live && phase_change > phase_rise && phase_change < $realtime
        && $realtime - phase_rise < 5.0 * `TIMING_BENCH.clk_period) begin
      lag = ($realtime - phase_change) / `TIMING_BENCH.clk_period;
      phase_checks++;
      phase_min = lag < phase_min ? lag : phase_min;
      phase_max = lag > phase_max ? lag : phase_max;
      if (lag < 1.48 || lag > 1.52)
        phase_misses++;
    end
    phase_rise = $realtime;
  end

  final
    $display("PROBE out_clk_phase checks %0d misses %0d lag %0.4f %0.4f", phase_checks, phase_misses,
             phase_min, phase_max);
`endif

endmodule

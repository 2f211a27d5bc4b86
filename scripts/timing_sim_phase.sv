// ============================================================================
// timing_sim_phase.sv : turns on the probe's out_clk phase count
// ============================================================================

// Listed ahead of timing_sim_probe.sv for runs of the chip testbench, whose
// out_clk check the probe counts too.
`define TIMING_PHASE

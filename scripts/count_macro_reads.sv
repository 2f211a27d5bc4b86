// ============================================================================
// count_macro_reads.sv : access counts of the six SRAM macros
// ============================================================================

// The kit's cell models set 1 ns / 10 ps, which would round the testbench's
// half period to 4.26 ns. This file is listed after them and ahead of the RTL
// and testbench, so they take 1 ps as in the sign-off's activity run, unless
// the simulator call sets a finer precision everywhere (tools/sim.mk).
`timescale 1ns/1ps

// Counts at each macro's own A_CLK rising edge, from time 0 to the end of the
// run, which is the window of the sign-off's activity. The video window is
// the part of the run in which the testbench pushes pixels at the full rate.
module macro_access_count #(
  parameter string NAME = "macro"
) (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren,
  input wire bist_en,
  input wire bist_men,
  input wire video
);

  longint edges         = 0;
  longint unknown_edges = 0;
  longint bist_edges    = 0;
  longint video_edges   = 0;
  longint video_reads   = 0;
  longint states [8]    = '{default: 0};

  always @(posedge clk) begin
    edges++;
    if ($isunknown({men, wen, ren}))
      unknown_edges++;
    else
      states[{men, wen, ren}]++;
    if (bist_en === 1'b1 && bist_men === 1'b1)
      bist_edges++;
    if (video === 1'b1) begin
      video_edges++;
      if (men === 1'b1 && ren === 1'b1)
        video_reads++;
    end
  end

  // States are indexed {A_MEN, A_WEN, A_REN}
  final begin
    $display("MACRO %s edges %0d unknown %0d bist %0d video_edges %0d video_reads %0d states %0d %0d %0d %0d %0d %0d %0d %0d",
             NAME, edges, unknown_edges, bist_edges, video_edges, video_reads,
             states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);
  end

endmodule

module count_macro_reads;

  ternion_tb bench ();

  // ---------------------------------------------------------------- run window
  final begin
    $display("WINDOW run_ns %0.3f", $realtime);
  end

  // ---------------------------------------------------------------- macros
  macro_access_count #(.NAME("coef_a")) u_coef_a (
    .clk      (bench.dut.u_core.u_coef_a.u_macro.A_CLK),
    .men      (bench.dut.u_core.u_coef_a.u_macro.A_MEN),
    .wen      (bench.dut.u_core.u_coef_a.u_macro.A_WEN),
    .ren      (bench.dut.u_core.u_coef_a.u_macro.A_REN),
    .bist_en  (bench.dut.u_core.u_coef_a.u_macro.A_BIST_EN),
    .bist_men (bench.dut.u_core.u_coef_a.u_macro.A_BIST_MEN),
    .video    (bench.window_counting)
  );

  macro_access_count #(.NAME("coef_b")) u_coef_b (
    .clk      (bench.dut.u_core.u_coef_b.u_macro.A_CLK),
    .men      (bench.dut.u_core.u_coef_b.u_macro.A_MEN),
    .wen      (bench.dut.u_core.u_coef_b.u_macro.A_WEN),
    .ren      (bench.dut.u_core.u_coef_b.u_macro.A_REN),
    .bist_en  (bench.dut.u_core.u_coef_b.u_macro.A_BIST_EN),
    .bist_men (bench.dut.u_core.u_coef_b.u_macro.A_BIST_MEN),
    .video    (bench.window_counting)
  );

  macro_access_count #(.NAME("tmpl_a")) u_tmpl_a (
    .clk      (bench.dut.u_core.u_tmpl_a.u_macro.A_CLK),
    .men      (bench.dut.u_core.u_tmpl_a.u_macro.A_MEN),
    .wen      (bench.dut.u_core.u_tmpl_a.u_macro.A_WEN),
    .ren      (bench.dut.u_core.u_tmpl_a.u_macro.A_REN),
    .bist_en  (bench.dut.u_core.u_tmpl_a.u_macro.A_BIST_EN),
    .bist_men (bench.dut.u_core.u_tmpl_a.u_macro.A_BIST_MEN),
    .video    (bench.window_counting)
  );

  macro_access_count #(.NAME("tmpl_b")) u_tmpl_b (
    .clk      (bench.dut.u_core.u_tmpl_b.u_macro.A_CLK),
    .men      (bench.dut.u_core.u_tmpl_b.u_macro.A_MEN),
    .wen      (bench.dut.u_core.u_tmpl_b.u_macro.A_WEN),
    .ren      (bench.dut.u_core.u_tmpl_b.u_macro.A_REN),
    .bist_en  (bench.dut.u_core.u_tmpl_b.u_macro.A_BIST_EN),
    .bist_men (bench.dut.u_core.u_tmpl_b.u_macro.A_BIST_MEN),
    .video    (bench.window_counting)
  );

  macro_access_count #(.NAME("wgt_a")) u_wgt_a (
    .clk      (bench.dut.u_core.u_wgt_a.u_macro.A_CLK),
    .men      (bench.dut.u_core.u_wgt_a.u_macro.A_MEN),
    .wen      (bench.dut.u_core.u_wgt_a.u_macro.A_WEN),
    .ren      (bench.dut.u_core.u_wgt_a.u_macro.A_REN),
    .bist_en  (bench.dut.u_core.u_wgt_a.u_macro.A_BIST_EN),
    .bist_men (bench.dut.u_core.u_wgt_a.u_macro.A_BIST_MEN),
    .video    (bench.window_counting)
  );

  macro_access_count #(.NAME("wgt_b")) u_wgt_b (
    .clk      (bench.dut.u_core.u_wgt_b.u_macro.A_CLK),
    .men      (bench.dut.u_core.u_wgt_b.u_macro.A_MEN),
    .wen      (bench.dut.u_core.u_wgt_b.u_macro.A_WEN),
    .ren      (bench.dut.u_core.u_wgt_b.u_macro.A_REN),
    .bist_en  (bench.dut.u_core.u_wgt_b.u_macro.A_BIST_EN),
    .bist_men (bench.dut.u_core.u_wgt_b.u_macro.A_BIST_MEN),
    .video    (bench.window_counting)
  );

endmodule

// ============================================================================
// sram_512x16.sv : 512x16 single-port macro with read capture register
// ============================================================================

module sram_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [15:0] din,
  input  logic [15:0] bm,
  output logic [15:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_bm
);

  logic [15:0] macro_dout;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // ---------------------------------------------------------------- capture register
  // Placed at the macro pins with nothing between A_DOUT and D, so the 5.2 ns
  // access time ends in one short hop. A_DOUT changes only at an edge that
  // reads, so the register is clocked only at the edge after one, and rdata
  // shows the word of the latest read exactly as a free-running capture would.
  logic macro_read;
  logic read_done;
  logic capture_clk;

  assign macro_read = bist_en ? (bist_men & bist_ren) : (men & ren);

  always_ff @(posedge clk) begin
    read_done <= macro_read;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

  // ---------------------------------------------------------------- checks
  // Registers hold any value before the first reset, so nothing is judged
  // until a clock edge has found rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The macro allows no access in the cycle before or after a change of
  // A_BIST_EN. A reset that aborts BIST breaks the rule on purpose, so the
  // check is off during reset and rst_n feeds nothing else.
  a_bist_switch_quiet : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      ($past(bist_en) === 1'b0 && bist_en === 1'b1) || ($past(bist_en) === 1'b1 && bist_en === 1'b0)
      |-> !$past(men) && !$past(bist_men) && !men && !bist_men);

endmodule

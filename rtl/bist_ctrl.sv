// ============================================================================
// bist_ctrl.sv : memory BIST control for the six macros
// ============================================================================

module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [5:0]  macro_fail,
  output logic [5:0]  macro_done,

  output logic        coef_a_bist_en,
  output logic        coef_a_bist_men,
  output logic        coef_a_bist_wen,
  output logic        coef_a_bist_ren,
  output logic [5:0]  coef_a_bist_addr,
  output logic [63:0] coef_a_bist_din,
  output logic [63:0] coef_a_bist_bm,
  input  logic [63:0] coef_a_rdata,

  output logic        coef_b_bist_en,
  output logic        coef_b_bist_men,
  output logic        coef_b_bist_wen,
  output logic        coef_b_bist_ren,
  output logic [5:0]  coef_b_bist_addr,
  output logic [63:0] coef_b_bist_din,
  output logic [63:0] coef_b_bist_bm,
  input  logic [63:0] coef_b_rdata,

  output logic        tmpl_a_bist_en,
  output logic        tmpl_a_bist_men,
  output logic        tmpl_a_bist_wen,
  output logic        tmpl_a_bist_ren,
  output logic [8:0]  tmpl_a_bist_addr,
  output logic [15:0] tmpl_a_bist_din,
  output logic [15:0] tmpl_a_bist_bm,
  input  logic [15:0] tmpl_a_rdata,

  output logic        tmpl_b_bist_en,
  output logic        tmpl_b_bist_men,
  output logic        tmpl_b_bist_wen,
  output logic        tmpl_b_bist_ren,
  output logic [8:0]  tmpl_b_bist_addr,
  output logic [15:0] tmpl_b_bist_din,
  output logic [15:0] tmpl_b_bist_bm,
  input  logic [15:0] tmpl_b_rdata,

  output logic        wgt_a_bist_en,
  output logic        wgt_a_bist_men,
  output logic        wgt_a_bist_wen,
  output logic        wgt_a_bist_ren,
  output logic [8:0]  wgt_a_bist_addr,
  output logic [31:0] wgt_a_bist_din,
  output logic [31:0] wgt_a_bist_bm,
  input  logic [31:0] wgt_a_rdata,

  output logic        wgt_b_bist_en,
  output logic        wgt_b_bist_men,
  output logic        wgt_b_bist_wen,
  output logic        wgt_b_bist_ren,
  output logic [8:0]  wgt_b_bist_addr,
  output logic [31:0] wgt_b_bist_din,
  output logic [31:0] wgt_b_bist_bm,
  input  logic [31:0] wgt_b_rdata
);

  // ================================================================ collars
  // Bit order of the per-macro buses: coef_a, coef_b, tmpl_a, tmpl_b, wgt_a, wgt_b.
  logic       launch;
  logic [5:0] block;

  assign launch = start && !running;

  march_collar #(.ADDR_BITS(6), .DATA_BITS(64)) u_collar_coef_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (launch),
    .done             (macro_done[0]),
    .fail             (macro_fail[0]),
    .functional_block (block[0]),
    .bist_en          (coef_a_bist_en),
    .bist_men         (coef_a_bist_men),
    .bist_wen         (coef_a_bist_wen),
    .bist_ren         (coef_a_bist_ren),
    .bist_addr        (coef_a_bist_addr),
    .bist_din         (coef_a_bist_din),
    .bist_bm          (coef_a_bist_bm),
    .rdata            (coef_a_rdata)
  );

  march_collar #(.ADDR_BITS(6), .DATA_BITS(64)) u_collar_coef_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (launch),
    .done             (macro_done[1]),
    .fail             (macro_fail[1]),
    .functional_block (block[1]),
    .bist_en          (coef_b_bist_en),
    .bist_men         (coef_b_bist_men),
    .bist_wen         (coef_b_bist_wen),
    .bist_ren         (coef_b_bist_ren),
    .bist_addr        (coef_b_bist_addr),
    .bist_din         (coef_b_bist_din),
    .bist_bm          (coef_b_bist_bm),
    .rdata            (coef_b_rdata)
  );

  march_collar #(.ADDR_BITS(9), .DATA_BITS(16)) u_collar_tmpl_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (launch),
    .done             (macro_done[2]),
    .fail             (macro_fail[2]),
    .functional_block (block[2]),
    .bist_en          (tmpl_a_bist_en),
    .bist_men         (tmpl_a_bist_men),
    .bist_wen         (tmpl_a_bist_wen),
    .bist_ren         (tmpl_a_bist_ren),
    .bist_addr        (tmpl_a_bist_addr),
    .bist_din         (tmpl_a_bist_din),
    .bist_bm          (tmpl_a_bist_bm),
    .rdata            (tmpl_a_rdata)
  );

  march_collar #(.ADDR_BITS(9), .DATA_BITS(16)) u_collar_tmpl_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (launch),
    .done             (macro_done[3]),
    .fail             (macro_fail[3]),
    .functional_block (block[3]),
    .bist_en          (tmpl_b_bist_en),
    .bist_men         (tmpl_b_bist_men),
    .bist_wen         (tmpl_b_bist_wen),
    .bist_ren         (tmpl_b_bist_ren),
    .bist_addr        (tmpl_b_bist_addr),
    .bist_din         (tmpl_b_bist_din),
    .bist_bm          (tmpl_b_bist_bm),
    .rdata            (tmpl_b_rdata)
  );

  march_collar #(.ADDR_BITS(9), .DATA_BITS(32)) u_collar_wgt_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (launch),
    .done             (macro_done[4]),
    .fail             (macro_fail[4]),
    .functional_block (block[4]),
    .bist_en          (wgt_a_bist_en),
    .bist_men         (wgt_a_bist_men),
    .bist_wen         (wgt_a_bist_wen),
    .bist_ren         (wgt_a_bist_ren),
    .bist_addr        (wgt_a_bist_addr),
    .bist_din         (wgt_a_bist_din),
    .bist_bm          (wgt_a_bist_bm),
    .rdata            (wgt_a_rdata)
  );

  march_collar #(.ADDR_BITS(9), .DATA_BITS(32)) u_collar_wgt_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (launch),
    .done             (macro_done[5]),
    .fail             (macro_fail[5]),
    .functional_block (block[5]),
    .bist_en          (wgt_b_bist_en),
    .bist_men         (wgt_b_bist_men),
    .bist_wen         (wgt_b_bist_wen),
    .bist_ren         (wgt_b_bist_ren),
    .bist_addr        (wgt_b_bist_addr),
    .bist_din         (wgt_b_bist_din),
    .bist_bm          (wgt_b_bist_bm),
    .rdata            (wgt_b_rdata)
  );

  // ================================================================ status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else begin
      if (launch) begin
        running <= 1'b1;
        done    <= 1'b0;
        fail    <= 1'b0;
      end else if (running) begin
        fail <= |macro_fail;
        if (&macro_done) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  // ================================================================ checks
  // Registers hold any value before the first reset, so nothing is judged
  // until a clock edge has found rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The units take their functional men low from running, through at most two
  // register stages, so running must rise two cycles ahead of any blocking window.
  // verilator lint_off SYNCASYNCNET

  a_running_leads_block : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      |block |-> running && $past(running) && $past(running, 2)
  );

  // verilator lint_on SYNCASYNCNET

endmodule

// ============================================================================
// xtalk_lane.sv : one multiply-accumulate lane of the crosstalk array
// ============================================================================

module xtalk_lane
  import ternion_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic [SAMPLE_BITS-1:0]      sample,
  input  logic                        sample_valid,
  input  logic                        sample_first,
  input  logic                        sample_last,

  input  logic [COEF_BITS-1:0]        coef,

  output logic [1:0][XC_BITS-1:0]     hold,
  output logic [1:0]                  hold_saturated
);

  localparam int PARTIAL_BITS = 24;
  localparam int PRODUCT_BITS = 32;
  localparam int ACC_BITS     = 36;
  localparam int ROUND_BITS   = ACC_BITS - FRAC_BITS;

  // Bit n of each stage vector is set n edges after the broadcast register
  // took the sample. Half 0 (channel L) runs one cycle ahead of half 1
  // (channel L+8).
  logic [5:1] stage_valid;
  logic [4:1] stage_first;
  logic [5:1] stage_last;
  logic       stage_enable;
  logic       stage_clk;

  // The first and last flags are read only beside a valid flag, so the
  // stages take an edge only while a valid flag enters or moves.
  assign stage_enable = sample_valid | (|stage_valid);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], sample_valid};
      stage_first <= {stage_first[3:1], sample_first};
      stage_last  <= {stage_last[4:1], sample_last};
    end
  end

  // ================================================================ lane input register
  logic                   sample_clk;
  logic [SAMPLE_BITS-1:0] sample_q;

  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_q <= sample;
  end

  // ================================================================ multiply, stage 1
  // The coefficient word changes every cycle (half 0, then half 1) while
  // sample_q holds, so the partial products are loaded on two edges.
  logic                           partial_clk;
  logic signed [PARTIAL_BITS-1:0] partial_low;
  logic signed [PARTIAL_BITS-1:0] partial_high;

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (stage_valid[1] | stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  // A byte times Q2.14 is at most 255 * 32768 in magnitude and fits 24 bits.
  always_ff @(posedge partial_clk) begin
    partial_low  <= $signed({1'b0, sample_q[7:0]}) * $signed(coef);
    partial_high <= $signed({1'b0, sample_q[15:8]}) * $signed(coef);
  end

  // ================================================================ multiply, stage 2
  logic                           product_clk;
  logic signed [PRODUCT_BITS-1:0] product;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (stage_valid[2] | stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= {partial_high, 8'd0} + PRODUCT_BITS'(partial_low);
  end

  // ================================================================ accumulate, round
  // The first sample of a set starts a new sum, which also drops whatever a
  // broken set left behind. Rounding uses floor((acc + 2^13) / 2^14) =
  // (acc >>> 14) + acc[13]. The sum of 16 products stays below 2^35 - 2^13,
  // so the increment cannot overflow.
  logic [1:0][XC_BITS-1:0] rounded;
  logic [1:0]              out_of_range;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic                         acc_clk;
    logic signed [ACC_BITS-1:0]   accumulator;
    logic signed [ACC_BITS-1:0]   acc_base;
    logic signed [ROUND_BITS-1:0] shifted;
    logic                         in_range;

    assign acc_base = stage_first[3 + half] ? '0 : accumulator;

    clock_gate u_gate_acc (
      .clk         (clk),
      .enable      (stage_valid[3 + half]),
      .test_enable (test_enable),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      accumulator <= acc_base + ACC_BITS'(product);
    end

    assign shifted  = accumulator[ACC_BITS-1:FRAC_BITS] + ROUND_BITS'(accumulator[FRAC_BITS-1]);
    assign in_range = shifted[ROUND_BITS-1:XC_BITS-1] == '0 || shifted[ROUND_BITS-1:XC_BITS-1] == '1;
    assign out_of_range[half] = !in_range;

    always_comb begin
      if (in_range) begin
        rounded[half] = shifted[XC_BITS-1:0];
      end else if (shifted[ROUND_BITS-1]) begin
        rounded[half] = {1'b1, {(XC_BITS-1){1'b0}}};
      end else begin
        rounded[half] = {1'b0, {(XC_BITS-1){1'b1}}};
      end
    end
  end

  // ================================================================ hold buffer
  // Loaded when half 1 of the last sample has been added. Half 0 of the next
  // set may overwrite its accumulator at this same edge.
  logic hold_clk;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (stage_valid[5] & stage_last[5]),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold           <= rounded;
    hold_saturated <= out_of_range;
  end

endmodule

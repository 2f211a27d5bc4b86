// ============================================================================
// clock_reset.sv : clock divider, test clock muxes and reset synchronizers
// ============================================================================

module clock_reset (
  input  logic clk,
  input  logic adc_clk_pad,
  input  logic spi_sck_pad,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset,
  output logic clk_half,
  output logic adc_clk_int,
  output logic spi_sck_int,
  output logic out_clk,
  output logic rst_clk_n,
  output logic rst_dp_n,
  output logic rst_adc_n,
  output logic rst_half_n,
  output logic rst_spi_n
);

  // ---------------------------------------------------------------- clk reset
  reset_sync u_sync_clk (
    .clk        (clk),
    .clear_n    (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (rst_clk_n)
  );

  // ---------------------------------------------------------------- data path reset
  logic dp_q;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      dp_q <= 1'b0;
    end else begin
      dp_q <= ~soft_reset;
    end
  end

  // soft_reset comes from a scan flop, so test mode takes the pad reset
  clock_mux u_mux_dp (
    .clk0    (dp_q),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (rst_dp_n)
  );

  assign rst_half_n = rst_dp_n;
  assign rst_spi_n  = rst_n;

  // ---------------------------------------------------------------- half-rate clock
  // The divider shares rst_half_n with the clk_half logic, so clk_half first
  // rises at the clk edge after the release, and a clk-domain phase flop under
  // the same reset stays in step with it. out_clk stops high during the reset.
  logic div_q;

  always_ff @(posedge clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  clock_mux u_mux_half (
    .clk0    (div_q),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  // Launched on the falling edge so that out_clk rises 1.5 core periods after
  // the clk_half edge that changes the output bytes, centring the board's
  // capture window.
  logic out_clk_q;

  always_ff @(negedge clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      out_clk_q <= 1'b1;
    end else begin
      out_clk_q <= ~div_q;
    end
  end

  assign out_clk = out_clk_q;

  // ---------------------------------------------------------------- adc_clk domain
  logic adc_clear_n;

  clock_mux u_mux_adc (
    .clk0    (adc_clk_pad),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (adc_clk_int)
  );

  // Soft reset joins the asynchronous clear, so the write side of the input
  // FIFO enters reset at once and stays there while adc_clk is stopped.
  assign adc_clear_n = rst_n & (test_mode | ~soft_reset);

  reset_sync u_sync_adc (
    .clk        (adc_clk_int),
    .clear_n    (adc_clear_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (rst_adc_n)
  );

  // ---------------------------------------------------------------- spi_sck domain
  clock_mux u_mux_spi (
    .clk0    (spi_sck_pad),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_sck_int)
  );

endmodule

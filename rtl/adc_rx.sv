// ============================================================================
// adc_rx.sv : DDR capture of the ADC sample bus
// ============================================================================

module adc_rx (
  input  logic        adc_clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_enable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  adc_data,
  input  logic        adc_frame,
  input  logic        adc_pixel,
  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic        sample_frame,
  output logic        sample_pixel
);

  // ---------------------------------------------------------------- falling edge
  // high byte and strobes, launched on the rising edge
  logic [7:0] high_byte;
  logic       high_frame;
  logic       high_pixel;
  logic       high_valid;

  always_ff @(negedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_byte  <= '0;
      high_frame <= 1'b0;
      high_pixel <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      high_byte  <= adc_data;
      high_frame <= adc_frame;
      high_pixel <= adc_pixel;
      high_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- rising edge
  // Low byte completes the sample. high_valid keeps the first sample after a
  // reset release back until its high byte has really been captured, which
  // matters in test mode where the release is not aligned to adc_clk.
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data  <= '0;
      sample_frame <= 1'b0;
      sample_pixel <= 1'b0;
    end else begin
      sample_valid <= high_valid;
      sample_data  <= {high_byte, adc_data};
      sample_frame <= high_frame & high_valid;
      sample_pixel <= high_pixel & high_valid;
    end
  end

endmodule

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
  // The low byte is not registered here. The input FIFO writes its row from
  // the pads at the rising edge that completes the sample, so a sample never
  // waits for a later edge of adc_clk, which may stop. high_valid keeps the
  // first sample after a reset release back until its high byte has really
  // been captured, which matters in test mode where the release is not
  // aligned to adc_clk.
  assign sample_valid = high_valid;
  assign sample_data  = {high_byte, adc_data};
  assign sample_frame = high_frame & high_valid;
  assign sample_pixel = high_pixel & high_valid;

endmodule

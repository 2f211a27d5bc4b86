// ============================================================================
// pad_ring.sv : signal pads of the chip
// ============================================================================

module pad_ring (
  // pins
  input  logic       adc_clk,
  input  logic [7:0] adc_data,
  input  logic       adc_frame,
  input  logic       adc_pixel,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       spi_miso,
  output logic       irq,
  output logic       bist_done,
  output logic       bist_fail,

  // core side
  output logic       core_adc_clk,
  output logic [7:0] core_adc_data,
  output logic       core_adc_frame,
  output logic       core_adc_pixel,
  output logic       core_clk,
  output logic       core_rst_n,
  output logic       core_spi_sck,
  output logic       core_spi_cs_n,
  output logic       core_spi_mosi,
  output logic       core_scan_en,
  output logic       core_test_mode,
  input  logic       core_out_clk,
  input  logic [7:0] core_out_data,
  input  logic       core_out_valid,
  input  logic       core_spi_miso,
  input  logic       core_irq,
  input  logic       core_bist_done,
  input  logic       core_bist_fail
);

  // ADC bus, west
  pad_in u_pad_adc_clk (.pad(adc_clk), .core(core_adc_clk));
  pad_in u_pad_adc_data_0 (.pad(adc_data[0]), .core(core_adc_data[0]));
  pad_in u_pad_adc_data_1 (.pad(adc_data[1]), .core(core_adc_data[1]));
  pad_in u_pad_adc_data_2 (.pad(adc_data[2]), .core(core_adc_data[2]));
  pad_in u_pad_adc_data_3 (.pad(adc_data[3]), .core(core_adc_data[3]));
  pad_in u_pad_adc_data_4 (.pad(adc_data[4]), .core(core_adc_data[4]));
  pad_in u_pad_adc_data_5 (.pad(adc_data[5]), .core(core_adc_data[5]));
  pad_in u_pad_adc_data_6 (.pad(adc_data[6]), .core(core_adc_data[6]));
  pad_in u_pad_adc_data_7 (.pad(adc_data[7]), .core(core_adc_data[7]));
  pad_in u_pad_adc_frame (.pad(adc_frame), .core(core_adc_frame));
  pad_in u_pad_adc_pixel (.pad(adc_pixel), .core(core_adc_pixel));

  // control and SPI, north
  pad_in u_pad_clk (.pad(clk), .core(core_clk));
  pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
  pad_in u_pad_spi_sck (.pad(spi_sck), .core(core_spi_sck));
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(core_spi_cs_n));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(core_spi_mosi));
  pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));
  pad_in u_pad_test_mode (.pad(test_mode), .core(core_test_mode));
  pad_out u_pad_spi_miso (.pad(spi_miso), .core(core_spi_miso));
  pad_out u_pad_irq (.pad(irq), .core(core_irq));
  pad_out u_pad_bist_done (.pad(bist_done), .core(core_bist_done));
  pad_out u_pad_bist_fail (.pad(bist_fail), .core(core_bist_fail));

  // output bus, east
  pad_out u_pad_out_clk (.pad(out_clk), .core(core_out_clk));
  pad_out u_pad_out_data_0 (.pad(out_data[0]), .core(core_out_data[0]));
  pad_out u_pad_out_data_1 (.pad(out_data[1]), .core(core_out_data[1]));
  pad_out u_pad_out_data_2 (.pad(out_data[2]), .core(core_out_data[2]));
  pad_out u_pad_out_data_3 (.pad(out_data[3]), .core(core_out_data[3]));
  pad_out u_pad_out_data_4 (.pad(out_data[4]), .core(core_out_data[4]));
  pad_out u_pad_out_data_5 (.pad(out_data[5]), .core(core_out_data[5]));
  pad_out u_pad_out_data_6 (.pad(out_data[6]), .core(core_out_data[6]));
  pad_out u_pad_out_data_7 (.pad(out_data[7]), .core(core_out_data[7]));
  pad_out u_pad_out_valid (.pad(out_valid), .core(core_out_valid));

endmodule

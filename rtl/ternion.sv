// ============================================================================
// ternion.sv : chip top, pads and core
// ============================================================================

module ternion (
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
  output logic       bist_fail
);

  // core side of the pads
  logic core_adc_clk;
  logic [7:0] core_adc_data;
  logic core_adc_frame;
  logic core_adc_pixel;
  logic core_clk;
  logic core_rst_n;
  logic core_spi_sck;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic core_scan_en;
  logic core_test_mode;
  logic core_out_clk;
  logic [7:0] core_out_data;
  logic core_out_valid;
  logic core_spi_miso;
  logic core_irq;
  logic core_bist_done;
  logic core_bist_fail;

  pad_ring u_pads (
    .adc_clk         (adc_clk),
    .adc_data        (adc_data),
    .adc_frame       (adc_frame),
    .adc_pixel       (adc_pixel),
    .clk             (clk),
    .rst_n           (rst_n),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .out_clk         (out_clk),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .spi_miso        (spi_miso),
    .irq             (irq),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .core_adc_clk    (core_adc_clk),
    .core_adc_data   (core_adc_data),
    .core_adc_frame  (core_adc_frame),
    .core_adc_pixel  (core_adc_pixel),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_spi_sck    (core_spi_sck),
    .core_spi_cs_n   (core_spi_cs_n),
    .core_spi_mosi   (core_spi_mosi),
    .core_scan_en    (core_scan_en),
    .core_test_mode  (core_test_mode),
    .core_out_clk    (core_out_clk),
    .core_out_data   (core_out_data),
    .core_out_valid  (core_out_valid),
    .core_spi_miso   (core_spi_miso),
    .core_irq        (core_irq),
    .core_bist_done  (core_bist_done),
    .core_bist_fail  (core_bist_fail)
  );

  ternion_core u_core (
    .adc_clk     (core_adc_clk),
    .adc_data    (core_adc_data),
    .adc_frame   (core_adc_frame),
    .adc_pixel   (core_adc_pixel),
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .spi_sck     (core_spi_sck),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .scan_en     (core_scan_en),
    .test_mode   (core_test_mode),
    .out_clk     (core_out_clk),
    .out_data    (core_out_data),
    .out_valid   (core_out_valid),
    .spi_miso    (core_spi_miso),
    .irq         (core_irq),
    .bist_done   (core_bist_done),
    .bist_fail   (core_bist_fail)
  );

endmodule

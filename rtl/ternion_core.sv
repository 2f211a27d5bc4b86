// ============================================================================
// ternion_core.sv : core of the chip, units and memories
// ============================================================================

module ternion_core
  import ternion_pkg::*;
(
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

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  logic clk_half;
  logic adc_clk_int;
  logic spi_sck_int;
  logic rst_clk_n;
  logic rst_dp_n;
  logic rst_adc_n;
  logic rst_half_n;
  logic rst_spi_n;
  logic soft_reset;

  clock_reset u_clock_reset (
    .clk         (clk),
    .adc_clk_pad (adc_clk),
    .spi_sck_pad (spi_sck),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .soft_reset  (soft_reset),
    .clk_half    (clk_half),
    .adc_clk_int (adc_clk_int),
    .spi_sck_int (spi_sck_int),
    .out_clk     (out_clk),
    .rst_clk_n   (rst_clk_n),
    .rst_dp_n    (rst_dp_n),
    .rst_adc_n   (rst_adc_n),
    .rst_half_n  (rst_half_n),
    .rst_spi_n   (rst_spi_n)
  );

  // ------------------------------------------------------------------------
  // Input path
  // ------------------------------------------------------------------------
  logic                 sample_valid;
  logic [15:0]          sample_data;
  logic                 sample_frame;
  logic                 sample_pixel;
  logic                 fifo_valid;
  logic [FIFO_BITS-1:0] fifo_data;
  logic                 fifo_ready;
  logic                 fifo_overflow;

  adc_rx u_adc_rx (
    .adc_clk      (adc_clk_int),
    .rst_n        (rst_adc_n),
    .test_enable  (scan_en),
    .adc_data     (adc_data),
    .adc_frame    (adc_frame),
    .adc_pixel    (adc_pixel),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_frame (sample_frame),
    .sample_pixel (sample_pixel)
  );

  input_fifo u_input_fifo (
    .test_enable (scan_en),
    .wr_clk      (adc_clk_int),
    .wr_rst_n    (rst_adc_n),
    .wr_valid    (sample_valid),
    .wr_data     ({sample_frame, sample_pixel, sample_data}),
    .rd_clk      (clk),
    .rd_rst_n    (rst_dp_n),
    .rd_ready    (fifo_ready),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .overflow    (fifo_overflow)
  );

  // ------------------------------------------------------------------------
  // Control: SPI target, registers, pages, BIST
  // ------------------------------------------------------------------------
  logic        bus_wr_valid;
  logic        bus_rd_valid;
  logic [14:0] bus_addr;
  logic [15:0] bus_wdata;
  logic [15:0] bus_rdata;

  logic        active_page;
  logic        pixel_page;
  logic        swap_pending;
  logic        swap_refused;
  logic        shadow_write_allowed;
  logic        swap_request;
  logic        write_busy;
  logic        datapath_idle;

  logic        acq_enable;
  logic [6:0]  sets_per_pixel;
  logic [11:0] line_length;
  logic [11:0] overscan_first;
  logic [11:0] overscan_last;

  logic        coef_wr_valid;
  logic [7:0]  coef_wr_addr;
  logic [15:0] coef_wr_data;
  logic        coef_wr_page;
  logic        coef_wr_done;
  logic        tmpl_wr_valid;
  logic [9:0]  tmpl_wr_addr;
  logic [15:0] tmpl_wr_data;
  logic        tmpl_wr_done;
  logic        wgt_wr_valid;
  logic [9:0]  wgt_wr_addr;
  logic [15:0] wgt_wr_data;
  logic        wgt_wr_page;
  logic        wgt_wr_done;

  logic        mon_start;
  logic        mon_running;
  logic        mon_done;
  logic        mon_refused;
  logic        mon_overflow;
  logic [5:0]  mon_read_index;
  logic        mon_read_request;
  logic [15:0] mon_read_data;
  logic [3:0]  monitor_channel;
  logic [15:0] monitor_lines;

  logic        bist_start;
  logic        bist_running;
  logic [5:0]  bist_macro_fail;
  logic [5:0]  bist_macro_done;

  logic        pixel_start;
  logic        set_start;
  logic        set_start_page;
  logic        set_retire;
  logic        set_retire_page;
  logic        strobe_error;
  logic        acquisition_idle;
  logic        xtalk_busy;
  logic        weighting_busy;
  logic        out_busy;
  logic        out_overflow;

  spi_target u_spi_target (
    .spi_sck      (spi_sck_int),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_n        (rst_spi_n),
    .clk          (clk),
    .clk_rst_n    (rst_clk_n),
    .test_enable  (scan_en),
    .bus_wr_valid (bus_wr_valid),
    .bus_rd_valid (bus_rd_valid),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_rdata    (bus_rdata)
  );

  reg_file u_reg_file (
    .clk                  (clk),
    .rst_n                (rst_clk_n),
    .test_enable          (scan_en),
    .bus_wr_valid         (bus_wr_valid),
    .bus_rd_valid         (bus_rd_valid),
    .bus_addr             (bus_addr),
    .bus_wdata            (bus_wdata),
    .bus_rdata            (bus_rdata),
    .active_page          (active_page),
    .swap_pending         (swap_pending),
    .swap_refused         (swap_refused),
    .shadow_write_allowed (shadow_write_allowed),
    .swap_request         (swap_request),
    .write_busy           (write_busy),
    .datapath_idle        (datapath_idle),
    .acq_enable           (acq_enable),
    .sets_per_pixel       (sets_per_pixel),
    .line_length          (line_length),
    .overscan_first       (overscan_first),
    .overscan_last        (overscan_last),
    .strobe_error         (strobe_error),
    .xtalk_busy           (xtalk_busy),
    .coef_wr_valid        (coef_wr_valid),
    .coef_wr_addr         (coef_wr_addr),
    .coef_wr_data         (coef_wr_data),
    .coef_wr_page         (coef_wr_page),
    .coef_wr_done         (coef_wr_done),
    .weighting_busy       (weighting_busy),
    .tmpl_wr_valid        (tmpl_wr_valid),
    .tmpl_wr_addr         (tmpl_wr_addr),
    .tmpl_wr_data         (tmpl_wr_data),
    .tmpl_wr_done         (tmpl_wr_done),
    .wgt_wr_valid         (wgt_wr_valid),
    .wgt_wr_addr          (wgt_wr_addr),
    .wgt_wr_data          (wgt_wr_data),
    .wgt_wr_page          (wgt_wr_page),
    .wgt_wr_done          (wgt_wr_done),
    .mon_start            (mon_start),
    .mon_running          (mon_running),
    .mon_done             (mon_done),
    .mon_refused          (mon_refused),
    .mon_overflow         (mon_overflow),
    .mon_read_index       (mon_read_index),
    .mon_read_request     (mon_read_request),
    .mon_read_data        (mon_read_data),
    .monitor_channel      (monitor_channel),
    .monitor_lines        (monitor_lines),
    .out_overflow         (out_overflow),
    .out_busy             (out_busy),
    .fifo_overflow        (fifo_overflow),
    .bist_start           (bist_start),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_macro_fail      (bist_macro_fail),
    .bist_macro_done      (bist_macro_done),
    .soft_reset           (soft_reset),
    .irq                  (irq)
  );

  page_ctrl u_page_ctrl (
    .clk                  (clk),
    .rst_n                (rst_clk_n),
    .dp_rst_n             (rst_dp_n),
    .test_enable          (scan_en),
    .acq_enable           (acq_enable),
    .bist_running         (bist_running),
    .datapath_idle        (datapath_idle),
    .write_busy           (write_busy),
    .swap_request         (swap_request),
    .pixel_start          (pixel_start),
    .set_start            (set_start),
    .set_start_page       (set_start_page),
    .set_retire           (set_retire),
    .set_retire_page      (set_retire_page),
    .active_page          (active_page),
    .pixel_page           (pixel_page),
    .swap_pending         (swap_pending),
    .swap_refused         (swap_refused),
    .shadow_write_allowed (shadow_write_allowed)
  );

  // ------------------------------------------------------------------------
  // Memories and their BIST collars
  // ------------------------------------------------------------------------
  logic                         coef_men;
  logic                         coef_wen;
  logic                         coef_ren;
  logic [5:0]                   coef_addr;
  logic [LANES*COEF_BITS-1:0]   coef_din;
  logic [LANES*COEF_BITS-1:0]   coef_bm;
  logic [LANES*COEF_BITS-1:0]   coef_rdata;

  logic [1:0]                   tmpl_men;
  logic [1:0]                   tmpl_wen;
  logic [1:0]                   tmpl_ren;
  logic [1:0][8:0]              tmpl_addr;
  logic [1:0][15:0]             tmpl_din;
  logic [1:0][15:0]             tmpl_bm;
  logic [1:0][15:0]             tmpl_rdata;

  logic [1:0]                   wgt_men;
  logic [1:0]                   wgt_wen;
  logic [1:0]                   wgt_ren;
  logic [1:0][8:0]              wgt_addr;
  logic [1:0][31:0]             wgt_din;
  logic [1:0][31:0]             wgt_bm;
  logic [1:0][31:0]             wgt_rdata;

  logic        coef_a_bist_en;
  logic        coef_a_bist_men;
  logic        coef_a_bist_wen;
  logic        coef_a_bist_ren;
  logic [5:0]  coef_a_bist_addr;
  logic [63:0] coef_a_bist_din;
  logic [63:0] coef_a_bist_bm;
  logic        coef_b_bist_en;
  logic        coef_b_bist_men;
  logic        coef_b_bist_wen;
  logic        coef_b_bist_ren;
  logic [5:0]  coef_b_bist_addr;
  logic [63:0] coef_b_bist_din;
  logic [63:0] coef_b_bist_bm;
  logic        tmpl_a_bist_en;
  logic        tmpl_a_bist_men;
  logic        tmpl_a_bist_wen;
  logic        tmpl_a_bist_ren;
  logic [8:0]  tmpl_a_bist_addr;
  logic [15:0] tmpl_a_bist_din;
  logic [15:0] tmpl_a_bist_bm;
  logic        tmpl_b_bist_en;
  logic        tmpl_b_bist_men;
  logic        tmpl_b_bist_wen;
  logic        tmpl_b_bist_ren;
  logic [8:0]  tmpl_b_bist_addr;
  logic [15:0] tmpl_b_bist_din;
  logic [15:0] tmpl_b_bist_bm;
  logic        wgt_a_bist_en;
  logic        wgt_a_bist_men;
  logic        wgt_a_bist_wen;
  logic        wgt_a_bist_ren;
  logic [8:0]  wgt_a_bist_addr;
  logic [31:0] wgt_a_bist_din;
  logic [31:0] wgt_a_bist_bm;
  logic        wgt_b_bist_en;
  logic        wgt_b_bist_men;
  logic        wgt_b_bist_wen;
  logic        wgt_b_bist_ren;
  logic [8:0]  wgt_b_bist_addr;
  logic [31:0] wgt_b_bist_din;
  logic [31:0] wgt_b_bist_bm;

  // coefficient pair, read together
  sram_64x64 u_coef_a (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_enable (scan_en),
    .men       (coef_men),
    .wen       (coef_wen),
    .ren       (coef_ren),
    .addr      (coef_addr),
    .din       (coef_din[63:0]),
    .bm        (coef_bm[63:0]),
    .rdata     (coef_rdata[63:0]),
    .bist_en   (coef_a_bist_en),
    .bist_men  (coef_a_bist_men),
    .bist_wen  (coef_a_bist_wen),
    .bist_ren  (coef_a_bist_ren),
    .bist_addr (coef_a_bist_addr),
    .bist_din  (coef_a_bist_din),
    .bist_bm   (coef_a_bist_bm)
  );

  sram_64x64 u_coef_b (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_enable (scan_en),
    .men       (coef_men),
    .wen       (coef_wen),
    .ren       (coef_ren),
    .addr      (coef_addr),
    .din       (coef_din[127:64]),
    .bm        (coef_bm[127:64]),
    .rdata     (coef_rdata[127:64]),
    .bist_en   (coef_b_bist_en),
    .bist_men  (coef_b_bist_men),
    .bist_wen  (coef_b_bist_wen),
    .bist_ren  (coef_b_bist_ren),
    .bist_addr (coef_b_bist_addr),
    .bist_din  (coef_b_bist_din),
    .bist_bm   (coef_b_bist_bm)
  );

  // templates, channels 0 to 7 and 8 to 15
  sram_512x16 u_tmpl_a (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_enable (scan_en),
    .men       (tmpl_men[0]),
    .wen       (tmpl_wen[0]),
    .ren       (tmpl_ren[0]),
    .addr      (tmpl_addr[0]),
    .din       (tmpl_din[0]),
    .bm        (tmpl_bm[0]),
    .rdata     (tmpl_rdata[0]),
    .bist_en   (tmpl_a_bist_en),
    .bist_men  (tmpl_a_bist_men),
    .bist_wen  (tmpl_a_bist_wen),
    .bist_ren  (tmpl_a_bist_ren),
    .bist_addr (tmpl_a_bist_addr),
    .bist_din  (tmpl_a_bist_din),
    .bist_bm   (tmpl_a_bist_bm)
  );

  sram_512x16 u_tmpl_b (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_enable (scan_en),
    .men       (tmpl_men[1]),
    .wen       (tmpl_wen[1]),
    .ren       (tmpl_ren[1]),
    .addr      (tmpl_addr[1]),
    .din       (tmpl_din[1]),
    .bm        (tmpl_bm[1]),
    .rdata     (tmpl_rdata[1]),
    .bist_en   (tmpl_b_bist_en),
    .bist_men  (tmpl_b_bist_men),
    .bist_wen  (tmpl_b_bist_wen),
    .bist_ren  (tmpl_b_bist_ren),
    .bist_addr (tmpl_b_bist_addr),
    .bist_din  (tmpl_b_bist_din),
    .bist_bm   (tmpl_b_bist_bm)
  );

  // weights, page 0 and page 1
  sram_512x32 u_wgt_a (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_enable (scan_en),
    .men       (wgt_men[0]),
    .wen       (wgt_wen[0]),
    .ren       (wgt_ren[0]),
    .addr      (wgt_addr[0]),
    .din       (wgt_din[0]),
    .bm        (wgt_bm[0]),
    .rdata     (wgt_rdata[0]),
    .bist_en   (wgt_a_bist_en),
    .bist_men  (wgt_a_bist_men),
    .bist_wen  (wgt_a_bist_wen),
    .bist_ren  (wgt_a_bist_ren),
    .bist_addr (wgt_a_bist_addr),
    .bist_din  (wgt_a_bist_din),
    .bist_bm   (wgt_a_bist_bm)
  );

  sram_512x32 u_wgt_b (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_enable (scan_en),
    .men       (wgt_men[1]),
    .wen       (wgt_wen[1]),
    .ren       (wgt_ren[1]),
    .addr      (wgt_addr[1]),
    .din       (wgt_din[1]),
    .bm        (wgt_bm[1]),
    .rdata     (wgt_rdata[1]),
    .bist_en   (wgt_b_bist_en),
    .bist_men  (wgt_b_bist_men),
    .bist_wen  (wgt_b_bist_wen),
    .bist_ren  (wgt_b_bist_ren),
    .bist_addr (wgt_b_bist_addr),
    .bist_din  (wgt_b_bist_din),
    .bist_bm   (wgt_b_bist_bm)
  );

  bist_ctrl u_bist_ctrl (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .test_enable      (scan_en),
    .start            (bist_start),
    .running          (bist_running),
    .done             (bist_done),
    .fail             (bist_fail),
    .macro_fail       (bist_macro_fail),
    .macro_done       (bist_macro_done),
    .coef_a_bist_en   (coef_a_bist_en),
    .coef_a_bist_men  (coef_a_bist_men),
    .coef_a_bist_wen  (coef_a_bist_wen),
    .coef_a_bist_ren  (coef_a_bist_ren),
    .coef_a_bist_addr (coef_a_bist_addr),
    .coef_a_bist_din  (coef_a_bist_din),
    .coef_a_bist_bm   (coef_a_bist_bm),
    .coef_a_rdata     (coef_rdata[63:0]),
    .coef_b_bist_en   (coef_b_bist_en),
    .coef_b_bist_men  (coef_b_bist_men),
    .coef_b_bist_wen  (coef_b_bist_wen),
    .coef_b_bist_ren  (coef_b_bist_ren),
    .coef_b_bist_addr (coef_b_bist_addr),
    .coef_b_bist_din  (coef_b_bist_din),
    .coef_b_bist_bm   (coef_b_bist_bm),
    .coef_b_rdata     (coef_rdata[127:64]),
    .tmpl_a_bist_en   (tmpl_a_bist_en),
    .tmpl_a_bist_men  (tmpl_a_bist_men),
    .tmpl_a_bist_wen  (tmpl_a_bist_wen),
    .tmpl_a_bist_ren  (tmpl_a_bist_ren),
    .tmpl_a_bist_addr (tmpl_a_bist_addr),
    .tmpl_a_bist_din  (tmpl_a_bist_din),
    .tmpl_a_bist_bm   (tmpl_a_bist_bm),
    .tmpl_a_rdata     (tmpl_rdata[0]),
    .tmpl_b_bist_en   (tmpl_b_bist_en),
    .tmpl_b_bist_men  (tmpl_b_bist_men),
    .tmpl_b_bist_wen  (tmpl_b_bist_wen),
    .tmpl_b_bist_ren  (tmpl_b_bist_ren),
    .tmpl_b_bist_addr (tmpl_b_bist_addr),
    .tmpl_b_bist_din  (tmpl_b_bist_din),
    .tmpl_b_bist_bm   (tmpl_b_bist_bm),
    .tmpl_b_rdata     (tmpl_rdata[1]),
    .wgt_a_bist_en    (wgt_a_bist_en),
    .wgt_a_bist_men   (wgt_a_bist_men),
    .wgt_a_bist_wen   (wgt_a_bist_wen),
    .wgt_a_bist_ren   (wgt_a_bist_ren),
    .wgt_a_bist_addr  (wgt_a_bist_addr),
    .wgt_a_bist_din   (wgt_a_bist_din),
    .wgt_a_bist_bm    (wgt_a_bist_bm),
    .wgt_a_rdata      (wgt_rdata[0]),
    .wgt_b_bist_en    (wgt_b_bist_en),
    .wgt_b_bist_men   (wgt_b_bist_men),
    .wgt_b_bist_wen   (wgt_b_bist_wen),
    .wgt_b_bist_ren   (wgt_b_bist_ren),
    .wgt_b_bist_addr  (wgt_b_bist_addr),
    .wgt_b_bist_din   (wgt_b_bist_din),
    .wgt_b_bist_bm    (wgt_b_bist_bm),
    .wgt_b_rdata      (wgt_rdata[1])
  );

  // ------------------------------------------------------------------------
  // Data path
  // ------------------------------------------------------------------------
  logic                        hold_valid;
  logic [CHANNELS*XC_BITS-1:0] hold_data;
  logic [CHANNELS-1:0]         hold_saturated;
  set_tag_t                    hold_tag;

  logic                        result_valid;
  logic [3:0]                  result_channel;
  logic [RESULT_BITS-1:0]      result_value;
  logic                        result_saturated;
  logic                        result_frame_start;
  logic                        result_line_start;

  logic                        mon_valid;
  logic [3:0]                  mon_channel;
  logic [D_BITS-1:0]           mon_value;
  set_tag_t                    mon_tag;

  xtalk_array u_xtalk_array (
    .clk                (clk),
    .rst_n              (rst_dp_n),
    .test_enable        (scan_en),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_ready         (fifo_ready),
    .acq_enable         (acq_enable),
    .bist_running       (bist_running),
    .sets_per_pixel     (sets_per_pixel),
    .line_length        (line_length),
    .overscan_first     (overscan_first),
    .overscan_last      (overscan_last),
    .pixel_start        (pixel_start),
    .page_in            (pixel_page),
    .set_start          (set_start),
    .set_start_page     (set_start_page),
    .coef_men           (coef_men),
    .coef_wen           (coef_wen),
    .coef_ren           (coef_ren),
    .coef_addr          (coef_addr),
    .coef_din           (coef_din),
    .coef_bm            (coef_bm),
    .coef_rdata         (coef_rdata),
    .coef_wr_valid      (coef_wr_valid),
    .coef_wr_addr       (coef_wr_addr),
    .coef_wr_data       (coef_wr_data),
    .coef_wr_page       (coef_wr_page),
    .coef_wr_done       (coef_wr_done),
    .hold_valid         (hold_valid),
    .hold_data          (hold_data),
    .hold_saturated     (hold_saturated),
    .hold_tag           (hold_tag),
    .strobe_error       (strobe_error),
    .busy               (xtalk_busy)
  );

  weighting u_weighting (
    .clk                (clk),
    .rst_n              (rst_dp_n),
    .test_enable        (scan_en),
    .hold_valid         (hold_valid),
    .hold_data          (hold_data),
    .hold_saturated     (hold_saturated),
    .hold_tag           (hold_tag),
    .tmpl_men           (tmpl_men),
    .tmpl_wen           (tmpl_wen),
    .tmpl_ren           (tmpl_ren),
    .tmpl_addr          (tmpl_addr),
    .tmpl_din           (tmpl_din),
    .tmpl_bm            (tmpl_bm),
    .tmpl_rdata         (tmpl_rdata),
    .wgt_men            (wgt_men),
    .wgt_wen            (wgt_wen),
    .wgt_ren            (wgt_ren),
    .wgt_addr           (wgt_addr),
    .wgt_din            (wgt_din),
    .wgt_bm             (wgt_bm),
    .wgt_rdata          (wgt_rdata),
    .tmpl_wr_valid      (tmpl_wr_valid),
    .tmpl_wr_addr       (tmpl_wr_addr),
    .tmpl_wr_data       (tmpl_wr_data),
    .tmpl_wr_done       (tmpl_wr_done),
    .wgt_wr_valid       (wgt_wr_valid),
    .wgt_wr_addr        (wgt_wr_addr),
    .wgt_wr_data        (wgt_wr_data),
    .wgt_wr_page        (wgt_wr_page),
    .wgt_wr_done        (wgt_wr_done),
    .result_valid       (result_valid),
    .result_channel     (result_channel),
    .result_value       (result_value),
    .result_saturated   (result_saturated),
    .result_frame_start (result_frame_start),
    .result_line_start  (result_line_start),
    .mon_valid          (mon_valid),
    .mon_channel        (mon_channel),
    .mon_value          (mon_value),
    .mon_tag            (mon_tag),
    .busy               (weighting_busy),
    .set_retire         (set_retire),
    .set_retire_page    (set_retire_page)
  );

  assign acquisition_idle = !acq_enable && !xtalk_busy && !weighting_busy;

  noise_monitor u_noise_monitor (
    .clk                (clk),
    .rst_n              (rst_dp_n),
    .test_enable        (scan_en),
    .mon_valid          (mon_valid),
    .mon_channel        (mon_channel),
    .mon_value          (mon_value),
    .mon_tag            (mon_tag),
    .acquisition_idle   (acquisition_idle),
    .monitor_channel    (monitor_channel),
    .monitor_lines      (monitor_lines),
    .start              (mon_start),
    .running            (mon_running),
    .done               (mon_done),
    .refused            (mon_refused),
    .overflow           (mon_overflow),
    .read_index         (mon_read_index),
    .read_request       (mon_read_request),
    .read_data          (mon_read_data)
  );

  out_tx u_out_tx (
    .clk                (clk),
    .clk_half           (clk_half),
    .rst_n              (rst_half_n),
    .test_enable        (scan_en),
    .result_valid       (result_valid),
    .result_channel     (result_channel),
    .result_value       (result_value),
    .result_saturated   (result_saturated),
    .result_frame_start (result_frame_start),
    .result_line_start  (result_line_start),
    .overflow           (out_overflow),
    .busy               (out_busy),
    .out_data           (out_data),
    .out_valid          (out_valid)
  );

endmodule

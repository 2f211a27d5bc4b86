// ============================================================================
// pin_rating_check.sv : inputs held to their ratings in runs with delays
// ============================================================================

module pin_rating_check
  import pin_ratings::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       adc_clk,
  input logic [7:0] adc_data,
  input logic       adc_frame,
  input logic       adc_pixel,
  input logic       spi_sck,
  input logic       spi_cs_n,
  input logic       spi_mosi,
  input logic       scan_en,
  input logic       test_mode
);

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  bit    enabled = 1'b0;
  int    checked = 0;
  int    count   = 0;
  string last    = "";

  initial
    enabled = $test$plusargs("delays");

  string found [$];

  function automatic void beyond(string what);
    count++;
    last = $sformatf("[%0.3f ns] %s", $realtime, what);
    found.push_back(last);
    $display("PIN RATING: %s", last);
  endfunction

  function automatic bit shorter(real length, real limit);
    return length < limit - RATING_TOLERANCE_NS;
  endfunction

  function automatic bit in_test_mode();
    return test_mode === 1'b1;
  endfunction

  // The event lists below are read in each body, compared with their last
  // value, because Verilator drops the events of a block that reads none.

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  realtime clk_rise   = -1.0;
  realtime clk_edge   = -1.0;
  real     clk_period = 0.0;
  logic    clk_seen   = 1'b0;

  // 50% duty, so each phase lasts at least half the shortest period.
  always @(clk) begin
    real limit;
    if (clk !== clk_seen) begin
      clk_seen = clk;
      if (enabled && clk_edge >= 0.0) begin
        limit = (in_test_mode() ? TEST_PERIOD_NS : CLK_PERIOD_MIN_NS) / 2.0;
        checked++;
        if (shorter($realtime - clk_edge, limit))
          beyond($sformatf("clk %s for %0.4f ns%s, under %0.4f ns", clk ? "low" : "high", $realtime - clk_edge,
                           in_test_mode() ? " in test mode" : "", limit));
      end
      clk_edge = $realtime;
    end
  end

  always @(posedge clk) begin
    real limit;
    if (clk_rise >= 0.0)
      clk_period = $realtime - clk_rise;
    if (enabled && clk_rise >= 0.0) begin
      limit = in_test_mode() ? TEST_PERIOD_NS : CLK_PERIOD_MIN_NS;
      checked++;
      if (shorter($realtime - clk_rise, limit))
        beyond($sformatf("clk period %0.4f ns%s, under %0.4f ns", $realtime - clk_rise,
                         in_test_mode() ? " in test mode" : "", limit));
    end
    clk_rise = $realtime;
  end

  // --------------------------------------------------------------------------
  // Tester inputs in test mode
  // --------------------------------------------------------------------------

  logic [12:0] tester_seen = 'x;

  always @(adc_data or adc_frame or adc_pixel or spi_mosi or spi_cs_n or scan_en) begin
    real after;
    if ({adc_data, adc_frame, adc_pixel, spi_mosi, spi_cs_n, scan_en} !== tester_seen) begin
      tester_seen = {adc_data, adc_frame, adc_pixel, spi_mosi, spi_cs_n, scan_en};
      if (enabled && in_test_mode() && $realtime > 0.0) begin
        after = $realtime - clk_rise;
        checked++;
        if (clk_rise < 0.0 || after < TEST_INPUT_MIN_NS - RATING_TOLERANCE_NS
            || after > TEST_INPUT_MAX_NS + RATING_TOLERANCE_NS)
          beyond($sformatf("tester input changed %0.3f ns after clk rose, outside %0.1f to %0.1f ns", after,
                           TEST_INPUT_MIN_NS, TEST_INPUT_MAX_NS));
      end
    end
  end

  // spi_cs_n clears SPI registers of the chains, so it stays low in shift,
  // and rst_n stays high in test mode.
  logic [2:0] shift_seen = 'x;

  always @(spi_cs_n or scan_en or test_mode) begin
    if ({spi_cs_n, scan_en, test_mode} !== shift_seen) begin
      shift_seen = {spi_cs_n, scan_en, test_mode};
      if (enabled && in_test_mode() && scan_en === 1'b1 && spi_cs_n !== 1'b0) begin
        checked++;
        beyond("spi_cs_n not low in scan shift");
      end
    end
  end

  logic rst_test_seen = 1'b1;

  always @(rst_n) begin
    if (rst_n !== rst_test_seen) begin
      rst_test_seen = rst_n;
      if (enabled && in_test_mode()) begin
        checked++;
        beyond($sformatf("rst_n changed to %b in test mode", rst_n));
      end
    end
  end

  // --------------------------------------------------------------------------
  // ADC clock and bus
  // --------------------------------------------------------------------------

  logic    adc_clk_seen = 1'b0;
  realtime adc_edge     = -1.0;

  // 50% duty at 50 MHz at most, so each phase lasts half the period.
  always @(adc_clk) begin
    if (adc_clk !== adc_clk_seen) begin
      adc_clk_seen = adc_clk;
      if (enabled && !in_test_mode() && adc_edge >= 0.0) begin
        checked++;
        if (shorter($realtime - adc_edge, ADC_PERIOD_NS / 2.0))
          beyond($sformatf("adc_clk %s for %0.3f ns, under %0.3f ns", adc_clk ? "low" : "high",
                           $realtime - adc_edge, ADC_PERIOD_NS / 2.0));
      end
      adc_edge = $realtime;
    end
  end

  logic [9:0] adc_seen = 'x;

  always @(adc_data or adc_frame or adc_pixel) begin
    real after;
    if ({adc_data, adc_frame, adc_pixel} !== adc_seen) begin
      adc_seen = {adc_data, adc_frame, adc_pixel};
      if (enabled && !in_test_mode() && $realtime > 0.0) begin
        after = $realtime - adc_edge;
        checked++;
        if (adc_edge < 0.0 || after < ADC_DELAY_MIN_NS - RATING_TOLERANCE_NS
            || after > ADC_DELAY_MAX_NS + RATING_TOLERANCE_NS)
          beyond($sformatf("ADC bus changed %0.3f ns after an adc_clk edge, outside %0.1f to %0.1f ns", after,
                           ADC_DELAY_MIN_NS, ADC_DELAY_MAX_NS));
      end
    end
  end

  // --------------------------------------------------------------------------
  // rst_n
  // --------------------------------------------------------------------------

  realtime rst_fall = -1.0;
  realtime rst_rise = -1.0;
  logic    rst_seen = 1'b1;

  always @(rst_n) begin
    if (rst_n !== rst_seen) begin
      rst_seen = rst_n;
      if (rst_n === 1'b0) begin
        rst_fall = $realtime;
      end else if (rst_n === 1'b1) begin
        if (enabled && rst_fall >= 0.0) begin
          checked++;
          if (shorter($realtime - rst_fall, RESET_MIN_NS))
            beyond($sformatf("rst_n low for %0.3f ns, under %0.1f ns", $realtime - rst_fall, RESET_MIN_NS));
        end
        rst_rise = $realtime;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SPI
  // --------------------------------------------------------------------------

  realtime cs_fall   = -1.0;
  realtime cs_rise   = -1.0;
  realtime sck_rise  = -1.0;
  logic    cs_seen   = 1'bx;
  logic    sck_seen  = 1'b0;
  logic    mosi_seen = 1'bx;

  // The last rise of spi_sck belongs to the transaction in progress.
  function automatic bit clocked();
    return spi_cs_n === 1'b0 && sck_rise > cs_fall;
  endfunction

  always @(spi_cs_n) begin
    if (spi_cs_n !== cs_seen) begin
      if (enabled && !in_test_mode() && $realtime > 0.0) begin
        if (spi_cs_n === 1'b0) begin
          checked++;
          if (cs_rise >= 0.0 && shorter($realtime - cs_rise, SPI_CS_HIGH_NS))
            beyond($sformatf("spi_cs_n high for %0.3f ns, under %0.1f ns", $realtime - cs_rise, SPI_CS_HIGH_NS));
          if (rst_n === 1'b1 && rst_rise >= 0.0 && shorter($realtime - rst_rise, SPI_ARM_CYCLES * clk_period))
            beyond($sformatf("spi_cs_n fell %0.3f ns after rst_n rose, under %0d clk periods", $realtime - rst_rise,
                             SPI_ARM_CYCLES));
        end else if (spi_cs_n === 1'b1 && cs_seen === 1'b0 && sck_rise > cs_fall) begin
          checked++;
          if (shorter($realtime - sck_rise, SPI_CS_LAG_NS))
            beyond($sformatf("spi_cs_n rose %0.3f ns after the last spi_sck rise, under %0.1f ns",
                             $realtime - sck_rise, SPI_CS_LAG_NS));
        end
      end
      if (spi_cs_n === 1'b0)
        cs_fall = $realtime;
      else
        cs_rise = $realtime;
      cs_seen = spi_cs_n;
    end
  end

  always @(spi_sck) begin
    if (spi_sck !== sck_seen) begin
      sck_seen = spi_sck;
      if (spi_sck === 1'b1) begin
        if (enabled && !in_test_mode() && spi_cs_n === 1'b0) begin
          checked++;
          if (!clocked() && shorter($realtime - cs_fall, SPI_CS_LEAD_NS))
            beyond($sformatf("spi_sck rose %0.3f ns after spi_cs_n fell, under %0.1f ns", $realtime - cs_fall,
                             SPI_CS_LEAD_NS));
          if (clocked() && shorter($realtime - sck_rise, SPI_PERIOD_NS))
            beyond($sformatf("spi_sck period %0.3f ns, under %0.1f ns", $realtime - sck_rise, SPI_PERIOD_NS));
        end
        sck_rise = $realtime;
      end
    end
  end

  // spi_mosi may change with the fall of spi_cs_n, and then only within
  // SPI_INPUT_MAX_NS of a rising edge of spi_sck until the transaction ends.
  always @(spi_mosi) begin
    if (spi_mosi !== mosi_seen) begin
      mosi_seen = spi_mosi;
      if (enabled && !in_test_mode() && clocked()) begin
        checked++;
        if ($realtime - sck_rise > SPI_INPUT_MAX_NS + RATING_TOLERANCE_NS)
          beyond($sformatf("spi_mosi changed %0.3f ns after spi_sck rose, over %0.1f ns", $realtime - sck_rise,
                           SPI_INPUT_MAX_NS));
      end
    end
  end

endmodule

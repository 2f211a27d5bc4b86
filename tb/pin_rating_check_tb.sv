// ============================================================================
// pin_rating_check_tb.sv : each pin rating check on a good and bad input
// ============================================================================

module pin_rating_check_tb;
  import pin_ratings::*;

  logic       clk       = 1'b0;
  logic       rst_n     = 1'b1;
  logic       adc_clk   = 1'b0;
  logic [7:0] adc_data  = 8'h00;
  logic       adc_frame = 1'b0;
  logic       adc_pixel = 1'b0;
  logic       spi_sck   = 1'b0;
  logic       spi_cs_n  = 1'b1;
  logic       spi_mosi  = 1'b0;
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;

  pin_rating_check ratings (.*);

  int failures = 0;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic clk_cycles(int count, real period, real input_after = -1.0);
    repeat (count) begin
      clk = 1'b1;
      if (input_after >= 0.0) begin
        #(input_after);
        adc_data = adc_data + 8'd1;
        #(period / 2.0 - input_after);
      end else begin
        #(period / 2.0);
      end
      clk = 1'b0;
      #(period / 2.0);
    end
  endtask

  // One adc_clk cycle of the given phases, the bus changing after each edge.
  task automatic adc_cycle(real high, real low, real bus_after);
    adc_clk = 1'b1;
    #(bus_after);
    adc_data = adc_data + 8'd1;
    #(high - bus_after);
    adc_clk = 1'b0;
    #(bus_after);
    adc_data = adc_data + 8'd1;
    #(low - bus_after);
  endtask

  // A write of two bytes in mode 0 with the given timing.
  task automatic spi_frame(real lead, real period, real mosi_after, real lag);
    spi_cs_n = 1'b0;
    spi_mosi = 1'b1;
    #(lead);
    for (int b = 0; b < 16; b++) begin
      spi_sck = 1'b1;
      if (b == 15) begin
        #(lag);
        spi_cs_n = 1'b1;
        if (period / 2.0 > lag)
          #(period / 2.0 - lag);
        spi_sck = 1'b0;
      end else begin
        #(mosi_after);
        spi_mosi = ~spi_mosi;
        #(period / 2.0 - mosi_after);
        spi_sck = 1'b0;
        #(period / 2.0);
      end
    end
    spi_mosi = 1'b0;
  endtask

  task automatic reset_pulse(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Judging
  // --------------------------------------------------------------------------

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  int counted;

  // The checks run in the time step of the last edge, after this process.
  task automatic expect_caught(string what, string message, int findings = 1);
    int hit;
    #(1.0);
    hit = -1;
    for (int i = counted; i < ratings.found.size(); i++)
      if (contains(ratings.found[i], message))
        hit = i;
    if (ratings.count != counted + findings || hit < 0) begin
      $display("FAIL %s: %0d new findings, last '%s', expected %0d, one with '%s'", what, ratings.count - counted,
               ratings.last, findings, message);
      failures++;
    end else begin
      $display("caught %s: %s", what, ratings.found[hit]);
    end
    counted = ratings.count;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // A gap of this length counted each case keeps its first edges clear of
  // the case counted.
  localparam real GAP_NS = 200.0;

  initial begin
    #(10.0);

    // within every rating
    clk_cycles(20, CLK_PERIOD_MIN_NS);
    repeat (8)
      adc_cycle(ADC_PERIOD_NS / 2.0, ADC_PERIOD_NS / 2.0, ADC_DELAY_MIN_NS);
    repeat (8)
      adc_cycle(ADC_PERIOD_NS / 2.0, ADC_PERIOD_NS / 2.0, ADC_DELAY_MAX_NS);
    spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS, SPI_INPUT_MAX_NS, SPI_CS_LAG_NS);
    #(SPI_CS_HIGH_NS);
    spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS, 1.0, SPI_CS_LAG_NS);
    #(GAP_NS);
    reset_pulse(RESET_MIN_NS);
    fork
      clk_cycles(SPI_ARM_CYCLES + 4, CLK_PERIOD_MIN_NS);
      begin
        #(SPI_ARM_CYCLES * CLK_PERIOD_MIN_NS + 0.01);
        spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS, 1.0, SPI_CS_LAG_NS);
      end
    join
    #(GAP_NS);
    test_mode = 1'b1;
    #(GAP_NS);
    clk_cycles(10, TEST_PERIOD_NS, TEST_INPUT_MIN_NS + 0.01);
    clk_cycles(10, TEST_PERIOD_NS, TEST_INPUT_MAX_NS);
    #(GAP_NS);
    test_mode = 1'b0;
    #(GAP_NS);
    if (ratings.count != 0 || ratings.checked < 100) begin
      $display("FAIL within the ratings: %0d findings in %0d checks, the last '%s'", ratings.count, ratings.checked,
               ratings.last);
      failures++;
    end else begin
      $display("within the ratings: %0d checks, no finding", ratings.checked);
    end
    counted = ratings.count;

    // one rating broken at a time
    // a short period also shortens three phases
    clk_cycles(2, CLK_PERIOD_MIN_NS - 0.1);
    expect_caught("core clock", "clk period", 4);
    #(GAP_NS);

    test_mode = 1'b1;
    #(GAP_NS);
    clk_cycles(2, TEST_PERIOD_NS - 1.0);
    expect_caught("test mode clock", "period 39.0000 ns in test mode", 4);
    #(GAP_NS);
    clk_cycles(1, TEST_PERIOD_NS, TEST_INPUT_MAX_NS + 1.0);
    expect_caught("tester input", "tester input changed");
    #(GAP_NS);
    test_mode = 1'b0;
    #(GAP_NS);

    adc_cycle(ADC_PERIOD_NS / 2.0 - 1.0, ADC_PERIOD_NS / 2.0, ADC_DELAY_MIN_NS);
    expect_caught("adc_clk phase", "adc_clk high");
    #(GAP_NS);
    adc_cycle(ADC_PERIOD_NS / 2.0, ADC_PERIOD_NS / 2.0, ADC_DELAY_MAX_NS + 0.5);
    expect_caught("late ADC byte", "ADC bus changed", 2);
    #(GAP_NS);
    adc_cycle(ADC_PERIOD_NS / 2.0, ADC_PERIOD_NS / 2.0, ADC_DELAY_MIN_NS - 0.5);
    expect_caught("early ADC byte", "ADC bus changed", 2);
    #(GAP_NS);

    spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS, SPI_INPUT_MAX_NS + 2.0, SPI_CS_LAG_NS);
    expect_caught("late spi_mosi", "spi_mosi changed", 15);
    #(GAP_NS);
    spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS - 10.0, 1.0, SPI_CS_LAG_NS);
    expect_caught("spi_sck period", "spi_sck period", 15);
    #(GAP_NS);
    spi_frame(SPI_CS_LEAD_NS - 5.0, SPI_PERIOD_NS, 1.0, SPI_CS_LAG_NS);
    expect_caught("spi_cs_n lead", "after spi_cs_n fell");
    #(GAP_NS);
    spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS, 1.0, 1.0);
    expect_caught("spi_cs_n lag", "after the last spi_sck rise");
    #(GAP_NS);
    spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS, 1.0, SPI_CS_LAG_NS);
    #(SPI_CS_HIGH_NS - 10.0);
    spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS, 1.0, SPI_CS_LAG_NS);
    expect_caught("spi_cs_n high time", "spi_cs_n high for");
    #(GAP_NS);

    clk = 1'b1;
    #(CLK_PERIOD_MIN_NS / 2.0 - 0.5);
    clk = 1'b0;
    #(GAP_NS);
    expect_caught("core clock duty", "clk high for");
    clk_cycles(3, CLK_PERIOD_MIN_NS);
    #(GAP_NS);

    // the test pins set with test_mode low, then rst_n and spi_cs_n in shift
    spi_cs_n = 1'b0;
    scan_en  = 1'b1;
    #(GAP_NS);
    test_mode = 1'b1;
    #(GAP_NS);
    reset_pulse(RESET_MIN_NS);
    expect_caught("rst_n in test mode", "rst_n changed to 1 in test mode", 2);
    #(GAP_NS);
    spi_cs_n = 1'b1;
    expect_caught("spi_cs_n in shift", "spi_cs_n not low in scan shift", 2);
    #(GAP_NS);
    test_mode = 1'b0;
    #(GAP_NS);
    scan_en = 1'b0;
    #(GAP_NS);

    reset_pulse(RESET_MIN_NS - 5.0);
    expect_caught("rst_n length", "rst_n low for");
    #(GAP_NS);
    reset_pulse(RESET_MIN_NS);
    fork
      clk_cycles(SPI_ARM_CYCLES + 4, CLK_PERIOD_MIN_NS);
      begin
        #((SPI_ARM_CYCLES - 2) * CLK_PERIOD_MIN_NS);
        spi_frame(SPI_CS_LEAD_NS, SPI_PERIOD_NS, 1.0, SPI_CS_LAG_NS);
      end
    join
    expect_caught("first transaction after rst_n", "after rst_n rose");

    if (failures == 0)
      $display("pin rating checks PASS: %0d findings on bad inputs, none within the ratings", ratings.count);
    else
      $display("pin rating checks FAIL: %0d cases", failures);
    $finish;
  end

endmodule

// ============================================================================
// bist_gate_tb.sv : memory BIST of all six macros from the pins
// ============================================================================

// A step of 100 fs keeps the half period of +period_ns to 0.1 ps, where
// 10 ps would round 3.84615 ns to 3.85 ns.
`timescale 1ns/100fs

module bist_gate_tb;

  localparam real ADC_CLK_NS   = 20.0;
  localparam real SPI_NS       = 50.0;
  localparam real RESET_NS     = 200.0;
  localparam real CS_HIGH_NS   = 10.0;
  localparam real SETTLE_NS    = 200.0;
  localparam int  CYCLE_LIMIT  = 6000;
  localparam int  TIMEOUT      = 20000;

  // ================================================================ register map
  localparam logic [14:0] ADDR_ID          = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL     = 15'h0001;
  localparam logic [14:0] ADDR_COMMAND     = 15'h0002;
  localparam logic [14:0] ADDR_STATUS      = 15'h0003;
  localparam logic [14:0] ADDR_FLAGS       = 15'h0004;
  localparam logic [14:0] ADDR_BIST_RESULT = 15'h000C;

  localparam logic [15:0] ID_VALUE         = 16'h7E31;
  localparam logic [15:0] BIST_START       = 16'h0004;
  localparam int          DP_IDLE          = 3;
  localparam int          BIST_RUNNING     = 5;
  localparam int          STATUS_DONE      = 6;
  localparam int          STATUS_FAIL      = 7;
  localparam int          FLAG_BIST_DONE   = 12;

  // BIST_RESULT holds the fail bits from bit 0 and the done bits from bit 8,
  // in the order of macro_names
  localparam int MACROS      = 6;
  localparam int RESULT_FAIL = 0;
  localparam int RESULT_DONE = 8;
  string macro_names [MACROS] = '{"u_coef_a", "u_coef_b", "u_tmpl_a", "u_tmpl_b", "u_wgt_a", "u_wgt_b"};

  // ================================================================ chip
  logic       clk       = 1'b0;
  logic       adc_clk   = 1'b0;
  logic       rst_n     = 1'b0;
  logic       spi_cs_n  = 1'b0;
  logic       spi_sck   = 1'b0;
  logic       spi_mosi  = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [7:0] adc_data  = '0;
  logic       adc_frame = 1'b0;
  logic       adc_pixel = 1'b0;

  wire  [7:0] out_data;
  wire        out_clk;
  wire        out_valid;
  wire        spi_miso;
  wire        irq;
  wire        bist_done;
  wire        bist_fail;

  ternion dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .adc_pixel (adc_pixel),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // ================================================================ clocks
  real clk_ns = 8.5106;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  always #(ADC_CLK_NS / 2.0) adc_clk = ~adc_clk;

  initial begin
    realtime rise;
    @(posedge clk);
    rise = $realtime;
    @(posedge clk);
    $display("clk period %0.4f ns at the pin, %0.4f ns set", $realtime - rise, clk_ns);
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  // ================================================================ checks
  int failures = 0;

  task automatic expect_equal(string what, logic [15:0] value, logic [15:0] expected);
    if (value !== expected) begin
      $error("%s reads 0x%04h, 0x%04h expected", what, value, expected);
      failures++;
    end
  endtask

  task automatic expect_bit(string what, logic value, logic expected);
    if (value !== expected) begin
      $error("%s is %b, %b expected", what, value, expected);
      failures++;
    end
  endtask

  // ================================================================ SPI host
  // Mode 0: the host changes spi_mosi after the falling edge and samples
  // spi_miso just before the rising edge, where it holds the bit that the chip
  // launched at the rising edge before.
  longint last_bit_cycle;

  task automatic spi_frame(logic [31:0] header_bits, int header_length, int data_length,
                           output logic [15:0] data);
    int edges;
    edges = header_length + data_length;
    data  = '0;

    spi_cs_n = 1'b0;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      spi_mosi = edge_index < header_length ? header_bits[header_length - 1 - edge_index] : 1'b0;
      #(SPI_NS / 2.0);
      if (edge_index >= header_length)
        data = {data[14:0], spi_miso};
      spi_sck = 1'b1;
      if (edge_index == edges - 1)
        last_bit_cycle = cycle;
      #(SPI_NS / 2.0);
      spi_sck = 1'b0;
    end
    #(SPI_NS / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_NS);
  endtask

  task automatic reg_write(logic [14:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_frame({1'b0, address, value}, 32, 0, unused);
  endtask

  // read header: command, address and the dummy byte
  task automatic reg_read(logic [14:0] address, output logic [15:0] value);
    spi_frame({8'h00, 1'b1, address, 8'h00}, 24, 16, value);
  endtask

  // ================================================================ expected result
  // +stuck_macro names the macro whose model holds a stuck cell, and that
  // macro alone must fail.
  string       stuck_macro = "";
  int          stuck_index = -1;
  logic        fail_expected;
  logic [15:0] result_expected;

  initial begin
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      for (int m = 0; m < MACROS; m++)
        if (macro_names[m] == stuck_macro)
          stuck_index = m;
      if (stuck_index < 0) begin
        $error("+stuck_macro=%s is not one of the six macros", stuck_macro);
        failures++;
      end
    end

    fail_expected   = stuck_index >= 0;
    result_expected = '0;
    for (int m = 0; m < MACROS; m++) begin
      result_expected[RESULT_DONE + m] = 1'b1;
      result_expected[RESULT_FAIL + m] = m == stuck_index;
    end
  end

  // ================================================================ run
  logic [15:0] word;
  longint      start_cycle;
  longint      done_cycle;
  longint      march_cycles;
  string       failed_names;

  initial begin
    // power-up
    #(CS_HIGH_NS);
    spi_cs_n = 1'b1;
    #(RESET_NS - CS_HIGH_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);

    expect_bit("bist_done after reset", bist_done, 1'b0);
    expect_bit("bist_fail after reset", bist_fail, 1'b0);

    reg_read(ADDR_ID, word);
    expect_equal("ID", word, ID_VALUE);
    reg_read(ADDR_STATUS, word);
    expect_bit("STATUS.DP_IDLE before start", word[DP_IDLE], 1'b1);
    expect_bit("STATUS.BIST_RUNNING before start", word[BIST_RUNNING], 1'b0);
    reg_read(ADDR_CONTROL, word);
    expect_equal("CONTROL before start", word, 16'h0000);

    // start
    reg_write(ADDR_COMMAND, BIST_START);
    start_cycle = last_bit_cycle;

    reg_read(ADDR_STATUS, word);
    expect_bit("STATUS.BIST_RUNNING during the run", word[BIST_RUNNING], 1'b1);

    // wait for bist_done on its pad
    fork
      begin
        wait (bist_done === 1'b1);
        done_cycle = cycle;
      end
      begin
        wait (cycle >= start_cycle + TIMEOUT);
      end
    join_any
    disable fork;

    if (bist_done !== 1'b1) begin
      $error("bist_done did not rise within %0d cycles of the start", TIMEOUT);
      failures++;
      $display("bist FAIL: %0d faults", failures);
      $finish;
    end

    march_cycles = done_cycle - start_cycle;
    $display("March C- cycles at the pins %0d (limit %0d), from the last SPI bit of the start to bist_done",
             march_cycles, CYCLE_LIMIT);
    if (march_cycles >= CYCLE_LIMIT) begin
      $error("BIST took %0d cycles, limit %0d", march_cycles, CYCLE_LIMIT);
      failures++;
    end

    // result on the pads and over SPI
    repeat (4) @(posedge clk);
    $display("bist_done %b  bist_fail %b", bist_done, bist_fail);
    expect_bit("bist_fail", bist_fail, fail_expected);

    reg_read(ADDR_BIST_RESULT, word);
    $display("BIST_RESULT 0x%04h", word);
    failed_names = "";
    for (int m = 0; m < MACROS; m++) begin
      if (word[RESULT_DONE + m] !== 1'b1)
        $display("macro %s did not finish", macro_names[m]);
      if (word[RESULT_FAIL + m] !== 1'b0)
        failed_names = {failed_names, " ", macro_names[m]};
    end
    $display("macros failed:%s", failed_names == "" ? " none" : failed_names);
    expect_equal("BIST_RESULT", word, result_expected);

    reg_read(ADDR_STATUS, word);
    expect_bit("STATUS.BIST_RUNNING after the run", word[BIST_RUNNING], 1'b0);
    expect_bit("STATUS.BIST_DONE after the run", word[STATUS_DONE], 1'b1);
    expect_bit("STATUS.BIST_FAIL after the run", word[STATUS_FAIL], fail_expected);
    reg_read(ADDR_FLAGS, word);
    expect_bit("FLAGS.BIST_DONE after the run", word[FLAG_BIST_DONE], 1'b1);

    if (failures != 0)
      $display("bist FAIL: %0d faults", failures);
    else if (fail_expected)
      $display("bist PASS: %s alone failed, %0d cycles", stuck_macro, march_cycles);
    else
      $display("bist PASS: six macros, %0d cycles", march_cycles);
    $finish;
  end

endmodule

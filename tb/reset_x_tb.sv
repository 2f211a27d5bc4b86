// ============================================================================
// reset_x_tb.sv : control outputs known after reset from all-X
// ============================================================================

// A step of 100 fs keeps the half period of +period_ns to 0.1 ps, where
// 10 ps would round 3.84615 ns to 3.85 ns.
`timescale 1ns/100fs

module reset_x_tb;

  localparam real ADC_CLK_NS = 20.0;
  localparam real RESET_NS   = 100.0;
  localparam real CS_HIGH_NS = 10.0;
  localparam real WATCH_NS   = 5000.0;
  localparam real STROBE_NS  = 1.0;
  localparam real SPI_NS     = 50.0;
  localparam real READ_AT_NS = 1000.0;

  localparam logic [14:0] ADDR_ID  = 15'h0000;
  localparam logic [15:0] ID_VALUE = 16'h7E31;

  // ================================================================ chip
  // Every register and memory starts at X. rst_n is low from time 0, and
  // spi_cs_n starts low and rises during the reset, because the SPI frame
  // state is cleared on that edge in simulation (a level in silicon).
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
  // The ADC board keeps sending filler samples without strobes.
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

  // ================================================================ power-up
  realtime released;
  bit      watching = 1'b0;

  initial begin
    #(CS_HIGH_NS);
    spi_cs_n = 1'b1;
    #(RESET_NS - CS_HIGH_NS);
    rst_n    = 1'b1;
    released = $realtime;
    watching = 1'b1;
  end

  // ================================================================ SPI read
  // One read of ID while the outputs are watched, so that spi_miso is also
  // strobed while the chip is selected.
  logic [15:0] id_word;

  task automatic read_register(logic [14:0] address, output logic [15:0] data);
    logic [23:0] header;
    header = {1'b1, address, 8'h00};
    data   = '0;

    spi_cs_n = 1'b0;
    for (int edge_index = 0; edge_index < 40; edge_index++) begin
      spi_mosi = edge_index < 24 ? header[23 - edge_index] : 1'b0;
      #(SPI_NS / 2.0);
      if (edge_index >= 24)
        data = {data[14:0], spi_miso};
      spi_sck = 1'b1;
      #(SPI_NS / 2.0);
      spi_sck = 1'b0;
    end
    #(SPI_NS / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  initial begin
    wait (watching);
    #(READ_AT_NS);
    read_register(ADDR_ID, id_word);
  end

  // ================================================================ watch
  // Outputs are strobed shortly after every edge of clk, so that out_clk,
  // which changes on the falling edge, is seen in both phases.
  localparam int OUTPUTS = 6;

  int    samples  = 0;
  int    selected = 0;
  int    unknowns [OUTPUTS];
  string names    [OUTPUTS] = '{"out_valid", "out_clk", "spi_miso", "irq", "bist_done", "bist_fail"};

  function automatic logic [OUTPUTS-1:0] controls();
    return {bist_fail, bist_done, irq, spi_miso, out_clk, out_valid};
  endfunction

  logic [OUTPUTS-1:0] values;

  always @(clk) begin
    if (watching) begin
      #(STROBE_NS);
      samples++;
      if (spi_cs_n === 1'b0)
        selected++;
      values = controls();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (values[i] !== 1'b0 && values[i] !== 1'b1) begin
          if (unknowns[i] == 0)
            $error("%s is %b at %0.1f ns, %0.1f ns after reset", names[i], values[i],
                   $realtime, $realtime - released);
          unknowns[i]++;
        end
      end
    end
  end

  // A stopped clock would leave every output trivially known, so the
  // forwarded clock must run once the reset has ended.
  int out_clk_rises = 0;

  always @(posedge out_clk) begin
    if (watching)
      out_clk_rises++;
  end

  // ================================================================ verdict
  int faults;

  initial begin
    wait (watching);
    #(WATCH_NS);
    watching = 1'b0;

    faults = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s unknown in %0d of %0d strobes", names[i], unknowns[i], samples);
      if (unknowns[i] != 0)
        faults++;
    end

    $display("out_clk rose %0d times", out_clk_rises);
    if (out_clk_rises == 0) begin
      $error("out_clk does not run after reset");
      faults++;
    end

    $display("spi_miso strobed %0d times while selected, ID reads 0x%04h", selected, id_word);
    if (selected == 0) begin
      $error("the ID read did not take place while the outputs were watched");
      faults++;
    end
    if (id_word !== ID_VALUE) begin
      $error("ID reads 0x%04h, 0x%04h expected", id_word, ID_VALUE);
      faults++;
    end

    if (faults == 0)
      $display("reset X PASS: %0d outputs known for %0.0f ns after a %0.0f ns reset",
               OUTPUTS, WATCH_NS, RESET_NS);
    else
      $display("reset X FAIL: %0d faults", faults);
    $finish;
  end

endmodule

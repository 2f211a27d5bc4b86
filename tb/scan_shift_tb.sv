// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;
  import pin_ratings::*;

  localparam int    CHAINS     = 8;
  localparam real   DRIVE_NS   = 1.0;
  localparam real   STROBE_NS  = 1.0;
  localparam real   SPREAD_PCT = 5.0;
  localparam int    MAX_LENGTH = 4096;

  // ================================================================ chip
  logic       clk       = 1'b0;
  logic       rst_n     = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [7:0] adc_data  = '0;

  // spi_cs_n is the asynchronous clear of the SPI frame state and has no test
  // mode bypass, so it is held low for the whole shift.
  logic       spi_cs_n  = 1'b0;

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
    .adc_clk   (1'b0),
    .adc_data  (adc_data),
    .adc_frame (1'b0),
    .adc_pixel (1'b0),
    .spi_sck   (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (1'b0),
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

  // ================================================================ clock
  // Rising edges at 20 ns + k*40 ns, at the test mode's rated period. Data
  // are driven DRIVE_NS after each rising edge and strobed STROBE_NS before
  // the next, inside the windows of the tester ports.
  always #(TEST_PERIOD_NS / 2.0) clk = ~clk;

  // ================================================================ pin ratings
  pin_rating_check ratings (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (1'b0),
    .adc_data  (adc_data),
    .adc_frame (1'b0),
    .adc_pixel (1'b0),
    .spi_sck   (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // ================================================================ expected lengths
  // A falling-edge flop after the scan input or a rising-edge flop takes its
  // bit in the same clk cycle, so its chain shifts in one step fewer than it
  // has flops. The chain list names each flop with its cell type, and the
  // falling-edge types begin with _DFF_N.
  int expected [CHAINS];
  int same_cycle [CHAINS];
  int failures = 0;

  function automatic bit falling_edge(string name);
    for (int i = 0; i + 6 <= name.len(); i++)
      if (name.substr(i, i + 5) == "_DFF_N")
        return 1'b1;
    return 1'b0;
  endfunction

  // The header's length must match the flops listed under it.
  task automatic read_chain_list(string path);
    int    file;
    int    chain;
    int    length;
    int    found;
    int    current;
    int    members [CHAINS];
    bit    falling [CHAINS];
    string line;
    string name;

    foreach (expected[i]) begin
      expected[i]   = -1;
      members[i]    = 0;
      falling[i]    = 1'b0;
      same_cycle[i] = 0;
    end

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open chain list %s", path);
      $finish;
    end

    found   = 0;
    current = -1;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d length %d", chain, length) == 2) begin
        current = -1;
        if (chain < 0 || chain >= CHAINS) begin
          $error("chain list names chain %0d", chain);
        end else begin
          expected[chain] = length;
          current         = chain;
          found++;
        end
      end else if (current >= 0 && $sscanf(line, "%s", name) == 1) begin
        members[current]++;
        if (falling_edge(name) && !falling[current])
          same_cycle[current]++;
        falling[current] = falling_edge(name);
      end
    end
    $fclose(file);

    foreach (members[i]) begin
      if (expected[i] >= 0 && members[i] != expected[i])
        $error("chain %0d lists %0d flops under a length of %0d", i, members[i], expected[i]);
    end

    if (found != CHAINS)
      $error("chain list %s holds %0d chains, %0d expected", path, found, CHAINS);
    foreach (expected[i]) begin
      if (expected[i] < 1 || expected[i] > MAX_LENGTH) begin
        $error("chain %0d has no usable length in %s", i, path);
        $finish;
      end
    end
  endtask

  // ================================================================ pattern
  // One PRBS-31 per chain, each from its own seed.
  logic [30:0] prbs [CHAINS];

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback    = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], feedback};
    return feedback;
  endfunction

  // ================================================================ shift and record
  logic sent     [CHAINS][];
  logic received [CHAINS][];

  task automatic shift(int steps);
    foreach (sent[i]) begin
      sent[i]     = new[steps];
      received[i] = new[steps];
    end

    @(posedge clk);
    for (int step = 0; step < steps; step++) begin
      #(DRIVE_NS);
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][step] = next_bit(i);
        adc_data[i]   = sent[i][step];
      end
      #(TEST_PERIOD_NS - DRIVE_NS - STROBE_NS);
      for (int i = 0; i < CHAINS; i++)
        received[i][step] = out_data[i];
      @(posedge clk);
    end
  endtask

  // The delay in steps at which every received bit equals the sent bit, the
  // smallest one if several do; 0 if none does.
  function automatic int measure_length(int chain, int steps, int limit);
    for (int delay = 1; delay <= limit; delay++) begin
      bit match = 1'b1;
      for (int step = delay; step < steps && match; step++) begin
        if (received[chain][step] !== sent[chain][step - delay])
          match = 1'b0;
      end
      if (match)
        return delay;
    end
    return 0;
  endfunction

  // ================================================================ run
  int measured [CHAINS];
  int longest;
  int shortest;
  int steps;
  real spread_pct;
  string chain_list;

  initial begin
    if (!$value$plusargs("chains=%s", chain_list)) begin
      $error("no +chains=FILE given");
      $finish;
    end
    read_chain_list(chain_list);

    foreach (prbs[i])
      prbs[i] = 31'h1234_5678 ^ (31'h0111_1111 * (i + 1));

    longest = 0;
    foreach (expected[i])
      longest = expected[i] > longest ? expected[i] : longest;

    // Enough steps to fill every chain twice over and compare 256 bits
    // beyond any delay that is searched.
    steps = 2 * longest + 256;
    shift(steps);

    // lengths
    foreach (measured[i]) begin
      measured[i] = measure_length(i, steps, 2 * longest);
      if (measured[i] == 0) begin
        $error("chain %0d: out_data[%0d] never follows adc_data[%0d]", i, i, i);
        failures++;
      end else if (measured[i] + same_cycle[i] != expected[i]) begin
        $error("chain %0d: length %0d, chain list gives %0d", i, measured[i] + same_cycle[i], expected[i]);
        failures++;
      end
      measured[i] += same_cycle[i];
      $display("chain %0d  measured %5d  listed %5d", i, measured[i], expected[i]);
    end

    // balance
    longest  = 0;
    shortest = MAX_LENGTH;
    foreach (measured[i]) begin
      longest  = measured[i] > longest ? measured[i] : longest;
      shortest = measured[i] < shortest ? measured[i] : shortest;
    end
    spread_pct = shortest > 0 ? 100.0 * (longest - shortest) / shortest : 100.0;
    $display("chain spread %0.2f %% (longest %0d, shortest %0d, limit %0.1f %%)",
             spread_pct, longest, shortest, SPREAD_PCT);
    if (spread_pct > SPREAD_PCT) begin
      $error("chain lengths differ by %0.2f %%", spread_pct);
      failures++;
    end

    // pin ratings, in runs with delays
    if (ratings.enabled) begin
      $display("pin ratings: %0d edges and changes checked, %0d beyond a rating", ratings.checked, ratings.count);
      if (ratings.count > 0 || ratings.checked == 0) begin
        $error("pin ratings: %0d beyond a rating in %0d checks, the last %s", ratings.count, ratings.checked,
               ratings.last);
        failures++;
      end
    end

    if (failures == 0)
      $display("scan shift PASS: %0d chains, %0d steps at %0.0f ns", CHAINS, steps, TEST_PERIOD_NS);
    else
      $display("scan shift FAIL: %0d faults", failures);
    $finish;
  end

endmodule

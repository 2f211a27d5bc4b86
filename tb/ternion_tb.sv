// ============================================================================
// ternion_tb.sv : pin-level self-checking testbench of the chip
// ============================================================================

module ternion_tb;
  import ternion_model::*;
  import pin_ratings::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------

  localparam real SPI_GAP_NS        = 100.0;
  localparam real OUT_CLK_LAG       = 1.5;

  // Beyond the ratings, in runs without delays only: the swaps run's SPI
  // burst and the strobes run's input over-run.
  localparam real SPI_BURST_NS      = 4.0;
  localparam real ADC_OVERRUN_NS    = 10.0;

  // clk of the strobes run's over-run in runs with delays: 32 cycles a set
  // take longer than the 16 samples of a set at the rated adc_clk.
  localparam real OVERRUN_CLK_NS    = 12.0;

  // Core cycles from the last sample's low byte at the pins until that sample
  // can have left the input FIFO: the capture at the next adc_clk rising edge
  // (under one core cycle, counted as none), two cycles of Gray-pointer
  // synchronizer and one read cycle. The latency figure subtracts it, so the
  // figure bounds the FIFO-to-pad latency from above.
  localparam int MIN_INPUT_PATH_CYCLES = 3;

  // A register write has taken effect this many core cycles after the last
  // sck edge of its word (request synchronizer, edge detect, register).
  localparam int SPI_WRITE_CYCLES = 5;

  localparam int MAX_ERRORS_SHOWN = 12;

  localparam real POWER_UP_NS = 100.0;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic       clk       = 1'b0;
  logic       rst_n     = 1'b1;
  logic       adc_clk   = 1'b0;
  logic [7:0] adc_data  = 8'h00;
  logic       adc_frame = 1'b0;
  logic       adc_pixel = 1'b0;
  logic       spi_sck   = 1'b0;
  logic       spi_cs_n  = 1'b0;
  logic       spi_mosi  = 1'b0;
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;

  wire        out_clk;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        spi_miso;
  wire        irq;
  wire        bist_done;
  wire        bist_fail;

  ternion dut (
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .adc_pixel (adc_pixel),
    .clk       (clk),
    .rst_n     (rst_n),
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

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string        test_name   = "workload";
  int unsigned  seed        = 1;
  real          clk_period  = 8.5106;
  real          adc_period  = ADC_PERIOD_NS;
  real          adc_phase   = 3.217;
  real          spi_period  = SPI_PERIOD_NS;
  real          watchdog_us = 6000.0;

  random_source rng;
  tables        table_set;
  framer        frames;
  monitor       mon;

  int           errors      = 0;
  string        first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("[%0.3f ns] CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void phase(string what);
    $display("[%0.3f ns] %s", $realtime, what);
  endfunction

  task automatic finish_run();
    report_output_bus();
    report_ratings();
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first failing check: %s", first_error);
      $display("BENCH FAIL (%0d failed checks)", errors);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  longint unsigned cycle_count   = 0;
  bit              clk_running   = 1'b1;
  bit              adc_running   = 1'b1;
  bit              adc_stop_high = 1'b0;

  always @(posedge clk)
    cycle_count <= cycle_count + 1;

  // Stops only while low, after a whole low phase.
  task automatic run_core_clock();
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
      if (!clk_running)
        wait (clk_running);
    end
  endtask

  // Stops low, or high with adc_stop_high, and only at the end of a whole
  // phase, so a stop never leaves a short pulse.
  task automatic run_adc_clock();
    #(adc_phase);
    forever begin
      if (!adc_running && !adc_stop_high)
        wait (adc_running);
      adc_clk = 1'b1;
      #(adc_period / 2.0);
      if (!adc_running && adc_stop_high)
        wait (adc_running);
      adc_clk = 1'b0;
      #(adc_period / 2.0);
    end
  endtask

  // The simulator rounds each half period to its time precision, so the
  // period is measured at the pin and held to within 1 ps of the one set.
  localparam real PERIOD_TOLERANCE_NS = 0.001;

  initial begin
    realtime rise;
    real     measured;
    @(posedge clk);
    rise = $realtime;
    @(posedge clk);
    measured = $realtime - rise;
    $display("clk period %0.4f ns at the pin", measured);
    check(measured > clk_period - PERIOD_TOLERANCE_NS && measured < clk_period + PERIOD_TOLERANCE_NS,
          $sformatf("clk runs at %0.4f ns, not %0.4f ns", measured, clk_period));
  end

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Bench-side state of the chip
  // --------------------------------------------------------------------------

  bit  acquiring      = 1'b0;
  bit  active_page    = 1'b0;
  bit  swap_pending   = 1'b0;
  bit  race_swap      = 1'b0;
  bit  optional_next  = 1'b0;
  bit  pixel_race     = 1'b0;
  bit  pixel_optional = 1'b0;
  bit  monitor_on     = 1'b0;
  bit  monitor_ended  = 1'b0;
  int  frame_count    = 0;
  int  pixel_count    = 0;

  // --------------------------------------------------------------------------
  // Expected results
  // --------------------------------------------------------------------------

  typedef struct {
    result_t result;
    result_t alternate;
    bit      has_alternate;
    bit      optional;
    int      pixel;
    int      samples;
    realtime last_low;
  } expect_t;

  expect_t expected [$];

  typedef struct {
    result_t result;
    int      pixel;
  } received_t;

  received_t received [$];

  int      pixel_choice      = 0;
  int      pixels_carried    = 0;
  longint  samples_carried   = 0;
  real     latency_max       = 0.0;
  int      results_checked   = 0;
  int      optional_dropped  = 0;
  int      channel0_pixel    = 0;
  realtime channel0_time     = 0.0;

  function automatic void expect_pixel();
    channel_int_t value;
    channel_int_t other_value;
    channel_bit_t saturated;
    channel_bit_t other_saturated;
    int           difference [MAX_SETS][CHANNELS];
    int           other_difference [MAX_SETS][CHANNELS];
    bit           ambiguous;

    ambiguous = pixel_race;
    pixel_results(table_set, frames, value, saturated, difference);
    if (ambiguous) begin
      frames.pixel_page = !frames.pixel_page;
      pixel_results(table_set, frames, other_value, other_saturated, other_difference);
      frames.pixel_page = !frames.pixel_page;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      expect_t entry;
      entry.result.channel      = c;
      entry.result.value        = value[c];
      entry.result.frame_start  = frames.pixel_frame_start;
      entry.result.line_start   = frames.pixel_line_start;
      entry.result.saturated    = saturated[c];
      entry.alternate           = entry.result;
      entry.alternate.value     = ambiguous ? other_value[c] : value[c];
      entry.alternate.saturated = ambiguous ? other_saturated[c] : saturated[c];
      entry.has_alternate       = ambiguous;
      entry.optional            = pixel_optional;
      entry.pixel               = pixel_count;
      entry.samples             = frames.sets_per_pixel * CHANNELS;
      entry.last_low            = $realtime;
      expected.push_back(entry);
    end

    if (monitor_on && frames.pixel_overscan)
      for (int p = 0; p < frames.sets_per_pixel; p++)
        mon.feed(difference[p][mon.channel], frame_count * 4096 + frames.pixel_line);
  endfunction

  // Drops what a reset clears; results already on the pins are not expected.
  function automatic void flush_expected();
    expected.delete();
    pixel_choice = 0;
  endfunction

  // --------------------------------------------------------------------------
  // ADC bus driver
  // --------------------------------------------------------------------------

  typedef struct {
    sample_t sample;
    bit      frame;
    bit      pixel;
  } bus_word_t;

  bus_word_t adc_queue [$];
  longint    adc_pushed      = 0;
  longint    adc_sent        = 0;
  realtime   first_launch    = 0.0;
  realtime   last_launch     = 0.0;
  bit        window_open     = 1'b0;
  bit        window_counting = 1'b0;

  function automatic real draw_delay();
    return ADC_DELAY_MIN_NS + real'(rng.below(int'((ADC_DELAY_MAX_NS - ADC_DELAY_MIN_NS) * 1000.0) + 1)) / 1000.0;
  endfunction

  function automatic void model_sample(bus_word_t word);
    frame_event_t outcome;
    if (!acquiring)
      return;
    if (word.pixel && swap_pending) begin
      active_page  = !active_page;
      swap_pending = 1'b0;
    end
    if (word.pixel && word.frame)
      frame_count++;
    outcome = frames.push(word.sample, word.frame, word.pixel, active_page);
    if (outcome == FRAME_STARTED) begin
      pixel_count++;
      pixel_race     = race_swap;
      pixel_optional = optional_next;
      race_swap      = 1'b0;
      optional_next  = 1'b0;
      if (monitor_on && mon.pixel_start(frames.pixel_line_start, frames.pixel_overscan))
        monitor_ended = 1'b1;
    end
    if (outcome == FRAME_DONE) begin
      expect_pixel();
      if (monitor_on && mon.pixel_done(frames.pixel_overscan, frames.last_overscan()))
        monitor_ended = 1'b1;
    end
  endfunction

  // High byte and strobes after the rising edge, low byte after the falling edge.
  task automatic drive_adc_bus();
    bus_word_t word;
    realtime   launch;
    bit        queued;
    forever begin
      @(posedge adc_clk);
      launch = $realtime;
      queued = adc_queue.size() > 0;
      if (queued) begin
        word = adc_queue.pop_front();
        if (window_counting) begin
          if (!window_open)
            first_launch = launch;
          window_open = 1'b1;
          last_launch = launch;
        end
      end else begin
        word.sample = sample_t'(rng.next());
        word.frame  = 1'b0;
        word.pixel  = 1'b0;
      end
      #(draw_delay());
      adc_data  = word.sample[15:8];
      adc_frame = word.frame;
      adc_pixel = word.pixel;
      @(negedge adc_clk);
      #(draw_delay());
      adc_data = word.sample[7:0];
      model_sample(word);
      if (queued)
        adc_sent++;
    end
  endtask

  function automatic void push_word(sample_t sample, bit frame, bit pixel);
    bus_word_t word;
    word.sample = sample;
    word.frame  = frame;
    word.pixel  = pixel;
    adc_queue.push_back(word);
    adc_pushed++;
  endfunction

  // Video of one set: a common level with channel offsets and noise.
  function automatic void push_set(bit frame, bit pixel, int samples = CHANNELS);
    int level;
    level = rng.between(2000, 60000);
    for (int c = 0; c < samples; c++) begin
      int value;
      value = level + (c - 8) * 200 + rng.between(-1500, 1500);
      if (value < 0)
        value = 0;
      if (value > 65535)
        value = 65535;
      push_word(sample_t'(value), c == 0 ? frame : 1'b0, c == 0 ? pixel : 1'b0);
    end
  endfunction

  function automatic void push_pixel(bit frame, int sets);
    for (int s = 0; s < sets; s++)
      push_set(s == 0 ? frame : 1'b0, s == 0);
  endfunction

  // Words without strobes, which the chip ignores outside a pixel.
  function automatic void push_gap(int count);
    for (int i = 0; i < count; i++)
      push_word(sample_t'(rng.next()), 1'b0, 1'b0);
  endfunction

  task automatic wait_adc_sent();
    wait (adc_sent >= adc_pushed);
  endtask

  // Stops adc_clk after the rising edge that completes bus word last_word:
  // high at once, or low after the next falling edge. completed is that edge.
  task automatic stop_adc_after(longint last_word, bit high, output realtime completed);
    wait (adc_sent >= last_word);
    @(posedge adc_clk);
    completed     = $realtime;
    adc_stop_high = high;
    adc_running   = 1'b0;
  endtask

  task automatic restart_adc_clock();
    adc_running   = 1'b1;
    adc_stop_high = 1'b0;
  endtask

  // Holds clk low for length_ns. Nothing reads the input FIFO meanwhile, so
  // the samples that keep arriving are lost once it is full.
  task automatic pause_core_clock(real length_ns);
    @(negedge clk);
    clk_running = 1'b0;
    wait_ns(length_ns);
    clk_running = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Output bus monitor
  // --------------------------------------------------------------------------

  bit      output_live   = 1'b0;
  bit      output_ignore = 1'b0;
  int      byte_index    = 0;
  logic [7:0] byte_buffer [4];
  realtime byte0_time    = 0.0;
  realtime last_change   = 0.0;
  realtime last_out_rise = 0.0;
  int      unexpected    = 0;

  function automatic bit same_result(result_t a, result_t b);
    return a.channel == b.channel && a.value == b.value
        && a.frame_start == b.frame_start && a.line_start == b.line_start
        && a.saturated == b.saturated;
  endfunction

  function automatic void drop_front_pixel();
    int pixel;
    pixel = expected[0].pixel;
    while (expected.size() > 0 && expected[0].pixel == pixel)
      void'(expected.pop_front());
    optional_dropped++;
  endfunction

  function automatic void take_result(result_t got, realtime started);
    expect_t entry;
    bit      primary;
    bit      other;

    forever begin
      if (expected.size() == 0) begin
        unexpected++;
        fail($sformatf("result with no pixel expected: %s", result_text(got)));
        return;
      end
      entry   = expected[0];
      primary = same_result(entry.result, got);
      other   = entry.has_alternate && same_result(entry.alternate, got);
      if (entry.optional && entry.result.channel == 0 && !primary && !other) begin
        drop_front_pixel();
        continue;
      end
      break;
    end

    void'(expected.pop_front());
    results_checked++;
    received.push_back('{result: got, pixel: entry.pixel});
    if (entry.result.channel == 0)
      pixel_choice = primary ? 1 : (other ? 2 : 0);
    if (pixel_choice == 1 && !primary)
      pixel_choice = 0;
    if (pixel_choice == 2 && !other)
      pixel_choice = 0;
    if (pixel_choice == 0) begin
      fail($sformatf("pixel %0d: got %s, expected %s%s", entry.pixel, result_text(got),
                     result_text(entry.result),
                     entry.has_alternate ? $sformatf(" or value %0d sat %0b", entry.alternate.value,
                                                     entry.alternate.saturated) : ""));
      pixel_choice = 3;
    end

    if (entry.result.channel == 0) begin
      real cycles;
      channel0_pixel = entry.pixel;
      channel0_time  = started;
      cycles = (started - entry.last_low) / clk_period;
      if (cycles > latency_max)
        latency_max = cycles;
    end
    if (entry.result.channel == CHANNELS - 1 && pixel_choice != 3) begin
      pixels_carried++;
      samples_carried += entry.samples;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Output bus timing at the pins
  // --------------------------------------------------------------------------

  // A rise is timed when it follows the one before by two core periods and
  // rst_n stayed high in between. That leaves out the early rise of a reset
  // that meets out_clk low, the first rise after out_clk stood high, and the
  // bytes that a reset clears at any time.
  localparam real OUT_CLK_GAP           = 2.0;
  localparam real OUT_CLK_GAP_TOLERANCE = 0.1;

  // In a zero-delay run out_clk rises in the time step of a clk edge.
  localparam real CLK_EDGE_NS = 0.001;

  bit      with_delays      = 1'b0;
  bit      rise_timed       = 1'b0;
  bit      rise_hit         = 1'b0;
  bit      bus_changed      = 1'b0;
  bit      bus_reset        = 1'b0;
  bit      delays_wrong     = 1'b0;
  logic [8:0] bus_seen      = 'x;
  realtime first_change     = 0.0;
  realtime last_clk_edge    = 0.0;
  int      rises_timed      = 0;
  int      rises_after_edge = 0;
  real     edge_lag_min     = 1.0e9;
  real     edge_lag_max     = 0.0;
  int      setups_timed     = 0;
  real     least_setup      = 1.0e9;
  real     least_hold       = 1.0e9;

  // An event list whose signals the body never reads is taken for a
  // combinational block by Verilator, which then drops the events. The bus
  // is therefore compared with its last value, and clk's edges are named.
  always @(out_data or out_valid) begin
    if ({out_valid, out_data} !== bus_seen) begin
      bus_seen    = {out_valid, out_data};
      last_change = $realtime;
      if (!bus_changed)
        first_change = $realtime;
      bus_changed = 1'b1;
      if (output_live && !with_delays && rise_timed && $realtime == last_out_rise)
        zero_lag_rise();
    end
  end

  // A change in the time step of a timed rise, in a zero-delay run, seen
  // from either side of the rise.
  function automatic void zero_lag_rise();
    if (!rise_hit)
      fail($sformatf("out_clk rose %0.3f core periods after out_data changed", 0.0));
    rise_hit = 1'b1;
  endfunction

  always @(posedge clk or negedge clk)
    last_clk_edge = $realtime;

  always @(negedge rst_n)
    bus_reset = 1'b1;

  function automatic void time_out_rise(realtime now);
    real gap;
    real edge_lag;
    real setup;
    real hold;

    gap = (now - last_out_rise) / clk_period;
    if (bus_reset || rst_n !== 1'b1 || gap < OUT_CLK_GAP - OUT_CLK_GAP_TOLERANCE
        || gap > OUT_CLK_GAP + OUT_CLK_GAP_TOLERANCE)
      return;
    rise_timed = 1'b1;
    rises_timed++;

    // delays seen at the pins, against +delays
    edge_lag = now - last_clk_edge;
    if (edge_lag >= CLK_EDGE_NS) begin
      rises_after_edge++;
      if (edge_lag < edge_lag_min)
        edge_lag_min = edge_lag;
      if (edge_lag > edge_lag_max)
        edge_lag_max = edge_lag;
    end
    if (with_delays == (edge_lag < CLK_EDGE_NS) && !delays_wrong) begin
      delays_wrong = 1'b1;
      if (with_delays)
        fail("run with +delays, but out_clk rose in the time step of a clk edge: no delays annotated");
      else
        fail($sformatf("out_clk rose %0.3f ns after the last clk edge: delays annotated, run without +delays",
                       edge_lag));
    end

    // host setup and hold
    if (!with_delays || !bus_changed)
      return;
    setup = now - last_change;
    hold  = first_change - last_out_rise;
    setups_timed++;
    if (setup < least_setup)
      least_setup = setup;
    if (hold < least_hold)
      least_hold = hold;
    if (setup < HOST_SETUP_NS)
      fail($sformatf("out_data or out_valid changed %0.3f ns before out_clk rose, %0.1f ns of setup needed",
                     setup, HOST_SETUP_NS));
    if (hold < HOST_HOLD_NS)
      fail($sformatf("out_data or out_valid changed %0.3f ns after out_clk rose, %0.1f ns of hold needed",
                     hold, HOST_HOLD_NS));
  endfunction

  // Called once at the end of the run.
  function automatic void report_output_bus();
    if (with_delays) begin
      $display("output bus: %0d out_clk rises checked, %0d results compared", rises_timed, results_checked);
      if (rises_after_edge > 0)
        $display("output bus: out_clk rises %0.3f to %0.3f ns after the last clk edge at the pins", edge_lag_min,
                 edge_lag_max);
      if (setups_timed > 0) begin
        $display("FIGURE out_setup_ns %0.3f", least_setup);
        $display("FIGURE out_hold_ns %0.3f", least_hold);
      end else begin
        $display("output bus: no change of out_data or out_valid between timed rises");
      end
      check(rises_timed > 0, "no out_clk rise was timed against the host window");
      check(results_checked == 0 || setups_timed > 0, "results arrived, but no change of the bus was timed");
    end else begin
      check(rises_timed > 0, "no out_clk rise was measured against clk");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pin ratings
  // --------------------------------------------------------------------------

  // Runs with delays drive every input within its rating, and each drive
  // beyond one fails the run where it happens.
  pin_rating_check ratings (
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
    .test_mode (test_mode)
  );

  int ratings_failed = 0;

  always @(ratings.count) begin
    if (ratings.count != ratings_failed) begin
      ratings_failed = ratings.count;
      fail($sformatf("pin rating: %s", ratings.last));
    end
  end

  function automatic void report_ratings();
    if (with_delays) begin
      $display("pin ratings: %0d edges and changes checked, %0d beyond a rating", ratings.checked, ratings.count);
      check(ratings.checked > 0, "no input was checked against its rating");
    end
  endfunction

  // A phase whose stimulus lies beyond a rating runs without delays only.
  function automatic bit rated_only(string what, string rating);
    if (with_delays)
      phase($sformatf("%s: left out with delays, since it drives %s", what, rating));
    return with_delays;
  endfunction

  // Bytes are read at the out_clk rising edge, 1.5 core periods after they change.
  always @(posedge out_clk) begin
    realtime now;
    now        = $realtime;
    rise_timed = 1'b0;
    rise_hit   = 1'b0;
    if (output_live) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid is unknown");
      time_out_rise(now);
      // out_clk stops high in either reset, so the first rise after a stop
      // has no fixed lag to the last change. Runs with delays are held to
      // the host window instead.
      if (!with_delays && last_change > last_out_rise && last_change < now
          && now - last_out_rise < 5.0 * clk_period) begin
        real lag;
        lag = (now - last_change) / clk_period;
        if (lag < OUT_CLK_LAG - 0.02 || lag > OUT_CLK_LAG + 0.02)
          fail($sformatf("out_clk rose %0.3f core periods after out_data changed", lag));
      end
      // The window above leaves out a change in the rise's own time step.
      if (!with_delays && rise_timed && last_change == now)
        zero_lag_rise();
      if (out_valid === 1'b1 && !output_ignore) begin
        if (byte_index == 0)
          byte0_time = now - OUT_CLK_LAG * clk_period;
        byte_buffer[byte_index] = out_data;
        byte_index++;
        if (byte_index == 4) begin
          result_t got;
          byte_index = 0;
          if (byte_buffer[0][7] !== 1'b0)
            fail($sformatf("result byte 0 is %02h, bit 7 set", byte_buffer[0]));
          got.channel     = int'(byte_buffer[0][3:0]);
          got.saturated   = byte_buffer[0][6];
          got.frame_start = byte_buffer[0][5];
          got.line_start  = byte_buffer[0][4];
          got.value       = int'(signed'({byte_buffer[1], byte_buffer[2], byte_buffer[3]}));
          if ($isunknown({byte_buffer[0], byte_buffer[1], byte_buffer[2], byte_buffer[3]}))
            fail("result bytes hold unknown bits");
          else
            take_result(got, byte0_time);
        end
      end
    end
    last_out_rise = now;
    bus_changed   = 1'b0;
    bus_reset     = rst_n !== 1'b1;
  end

  // Waits until every expected result has arrived; optional pixels may be left out.
  task automatic wait_results(real limit_us = 200.0);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ($realtime < deadline) begin
      bit only_optional;
      only_optional = 1'b1;
      foreach (expected[i])
        if (!expected[i].optional)
          only_optional = 1'b0;
      if (only_optional && byte_index == 0) begin
        wait_cycles(200);
        while (expected.size() > 0 && expected[0].optional && expected[0].result.channel == 0)
          drop_front_pixel();
        if (expected.size() == 0)
          return;
      end
      wait_cycles(16);
    end
    fail($sformatf("%0d results missing, first %s of pixel %0d", expected.size(),
                   result_text(expected[0].result), expected[0].pixel));
    flush_expected();
  endtask

  // --------------------------------------------------------------------------
  // SPI host (mode 0)
  // --------------------------------------------------------------------------

  logic [15:0] spi_tx [$];
  logic [15:0] spi_rx [$];
  realtime     spi_word_time [$];
  realtime     spi_end_time  = -1000.0;
  realtime     spi_cs_time   = 0.0;

  // MOSI is set after each falling edge and sampled by the chip at the rising
  // edge. Runs with delays set it SPI_INPUT_MAX_NS after the rising edge, the
  // latest time that its rating allows. MISO changes at the rising edge, so it
  // is read at the falling edge that follows and belongs to the next bit.
  // cut_bits ends the frame early; quick_release raises cs_n right after the
  // last rising edge, or SPI_CS_LAG_NS after it in runs with delays.
  function automatic real quick_release_ns();
    return with_delays ? SPI_CS_LAG_NS : 1.0;
  endfunction

  task automatic spi_transfer(bit read, logic [14:0] address, int words,
                              int cut_bits = -1, bit quick_release = 1'b0);
    logic [15:0] header;
    logic        out_bits [$];
    logic [15:0] word;
    int          total;
    int          fill;
    real         half;
    real         mosi_launch;
    real         release_after;

    half          = spi_period / 2.0;
    mosi_launch   = half < SPI_INPUT_MAX_NS ? half : SPI_INPUT_MAX_NS;
    release_after = half < quick_release_ns() ? half : quick_release_ns();
    header = {read, address};
    for (int i = 15; i >= 0; i--)
      out_bits.push_back(header[i]);
    if (read) begin
      for (int i = 0; i < 8; i++)
        out_bits.push_back(1'b0);
      for (int i = 0; i < 16 * words; i++)
        out_bits.push_back(1'b0);
    end else begin
      for (int w = 0; w < words; w++) begin
        word = w < spi_tx.size() ? spi_tx[w] : 16'h0000;
        for (int i = 15; i >= 0; i--)
          out_bits.push_back(word[i]);
      end
    end
    total = out_bits.size();
    if (cut_bits >= 0 && cut_bits < total)
      total = cut_bits;

    if ($realtime < spi_end_time + SPI_GAP_NS)
      #(spi_end_time + SPI_GAP_NS - $realtime);
    spi_rx.delete();
    spi_word_time.delete();
    word = '0;
    fill = 0;

    spi_cs_n    = 1'b0;
    spi_cs_time = $realtime;
    spi_mosi    = out_bits[0];
    #(half);
    for (int b = 0; b < total; b++) begin
      spi_sck = 1'b1;
      if (!read && b >= 31 && (b - 31) % 16 == 0)
        spi_word_time.push_back($realtime);
      if (quick_release && b == total - 1) begin
        #(release_after);
        spi_cs_n = 1'b1;
        if (half > release_after)
          #(half - release_after);
        spi_sck = 1'b0;
        break;
      end
      if (with_delays) begin
        #(mosi_launch);
        if (b + 1 < total)
          spi_mosi = out_bits[b + 1];
        if (half > mosi_launch)
          #(half - mosi_launch);
      end else begin
        #(half);
      end
      spi_sck = 1'b0;
      if (read) begin
        if (b + 1 < 24) begin
          if (spi_miso !== 1'b0)
            fail($sformatf("MISO is %b in bit %0d of a read header", spi_miso, b + 1));
        end else if (b + 1 < 24 + 16 * words) begin
          word = {word[14:0], spi_miso};
          fill++;
          if (fill == 16) begin
            spi_rx.push_back(word);
            fill = 0;
          end
        end
      end
      if (!with_delays && b + 1 < total)
        spi_mosi = out_bits[b + 1];
      #(half);
    end
    spi_cs_n     = 1'b1;
    spi_mosi     = 1'b0;
    spi_end_time = $realtime;

    // The simulator can lose the rise of cs_n when a fork starts in the same
    // time step, so the caller resumes a little later.
    #(1.0);
  endtask

  task automatic reg_write(logic [14:0] address, logic [15:0] value);
    spi_tx.delete();
    spi_tx.push_back(value);
    spi_transfer(1'b0, address, 1);
  endtask

  task automatic reg_read(logic [14:0] address, output logic [15:0] value);
    spi_transfer(1'b1, address, 1);
    value = spi_rx.size() > 0 ? spi_rx[0] : 16'hxxxx;
  endtask

  task automatic expect_reg(logic [14:0] address, logic [15:0] expected_value, string what,
                            logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected_value & mask))
      fail($sformatf("%s: register %04h reads %04h, expected %04h (mask %04h)",
                     what, address, value, expected_value, mask));
  endtask

  // Checks the sticky flags, then clears them all.
  task automatic expect_flags(logic [15:0] expected_value, string what,
                              logic [15:0] mask = FLAGS_ALL);
    expect_reg(REG_FLAGS, expected_value, {what, " flags"}, mask);
    reg_write(REG_FLAGS, FLAGS_ALL);
  endtask

  task automatic burst_write(logic [14:0] address);
    spi_transfer(1'b0, address, spi_tx.size());
  endtask

  // --------------------------------------------------------------------------
  // Chip set-up
  // --------------------------------------------------------------------------

  task automatic configure(int sets, int line_length, int overscan_first, int overscan_last);
    spi_tx.delete();
    spi_tx.push_back(16'(sets));
    spi_tx.push_back(16'(line_length));
    spi_tx.push_back(16'(overscan_first));
    spi_tx.push_back(16'(overscan_last));
    burst_write(REG_SETS_PER_PIXEL);
    frames.sets_per_pixel = sets;
    frames.line_length    = line_length;
    frames.overscan_first = overscan_first;
    frames.overscan_last  = overscan_last;
  endtask

  function automatic word_t draw_coef(int c, int k, bit harsh);
    if (harsh && rng.below(4) == 0)
      return word_t'(rng.next());
    if (c == k)
      return word_t'(16'h4000 + rng.between(-1024, 1024));
    return word_t'(rng.between(-768, 768));
  endfunction

  function automatic word_t draw_template(bit harsh);
    if (harsh && rng.below(3) == 0)
      return word_t'(rng.next());
    return word_t'(rng.between(-3000, 3000));
  endfunction

  function automatic word_t draw_weight(bit harsh);
    if (harsh && rng.below(3) == 0)
      return rng.below(2) ? word_t'(16'h7FFF) : word_t'(16'h8000);
    return word_t'(rng.between(-24576, 24576));
  endfunction

  // Coefficients and weights go to the shadow page, one burst per table.
  task automatic load_shadow(int sets, bit harsh);
    bit shadow;
    shadow = !active_page;
    spi_tx.delete();
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < CHANNELS; k++)
        spi_tx.push_back(draw_coef(c, k, harsh));
    burst_write(TABLE_COEF);
    foreach (spi_tx[i])
      void'(table_set.write(TABLE_COEF + 15'(i), spi_tx[i], shadow));
    for (int c = 0; c < CHANNELS; c++) begin
      logic [14:0] base;
      if (sets < MAX_SETS || c == 0) begin
        spi_tx.delete();
        for (int line = (sets < MAX_SETS ? c : 0); line < (sets < MAX_SETS ? c + 1 : CHANNELS); line++)
          for (int p = 0; p < (sets < MAX_SETS ? sets : MAX_SETS); p++)
            spi_tx.push_back(draw_weight(harsh));
        base = TABLE_WEIGHT + 15'((sets < MAX_SETS ? c : 0) * MAX_SETS);
        burst_write(base);
        foreach (spi_tx[i])
          void'(table_set.write(base + 15'(i), spi_tx[i], shadow));
      end
    end
  endtask

  task automatic load_templates(int sets, bit harsh);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [14:0] base;
      if (sets < MAX_SETS || c == 0) begin
        spi_tx.delete();
        for (int line = (sets < MAX_SETS ? c : 0); line < (sets < MAX_SETS ? c + 1 : CHANNELS); line++)
          for (int p = 0; p < (sets < MAX_SETS ? sets : MAX_SETS); p++)
            spi_tx.push_back(draw_template(harsh));
        base = TABLE_TEMPLATE + 15'((sets < MAX_SETS ? c : 0) * MAX_SETS);
        burst_write(base);
        foreach (spi_tx[i])
          void'(table_set.write(base + 15'(i), spi_tx[i], 1'b0));
      end
    end
  endtask

  // With acquisition off and the data path idle a swap is immediate.
  task automatic swap_now();
    logic [15:0] status;
    reg_write(REG_COMMAND, COMMAND_SWAP);
    active_page = !active_page;
    reg_read(REG_STATUS, status);
    check(status[STATUS_ACTIVE_PAGE] == active_page && !status[STATUS_SWAP_PENDING],
          $sformatf("idle swap: STATUS %04h, expected page %0d and no swap pending", status, active_page));
  endtask

  task automatic set_acquisition(bit enable);
    reg_write(REG_CONTROL, enable ? CONTROL_ACQ_EN : 16'h0000);
    acquiring = enable;
    frames.restart();
  endtask

  task automatic prepare(int sets, int line_length, int overscan_first, int overscan_last, bit harsh);
    configure(sets, line_length, overscan_first, overscan_last);
    load_shadow(sets, harsh);
    load_templates(sets, harsh);
    swap_now();
    set_acquisition(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  realtime reset_release = 0.0;

  // The first transaction after rst_n rises waits SPI_ARM_CYCLES rising
  // edges of clk, or in runs with delays SPI_ARM_CYCLES whole periods, as
  // interface section 9.2 rates it.
  task automatic wait_armed();
    if (with_delays) begin
      if ($realtime < reset_release + SPI_ARM_CYCLES * clk_period)
        #(reset_release + SPI_ARM_CYCLES * clk_period - $realtime);
    end else begin
      wait_cycles(SPI_ARM_CYCLES);
    end
  endtask

  // rst_n clears the registers, the page bit and the data path; tables stay.
  task automatic pulse_reset(real length_ns = RESET_MIN_NS);
    rst_n         = 1'b0;
    output_ignore = 1'b1;
    acquiring     = 1'b0;
    active_page   = 1'b0;
    swap_pending  = 1'b0;
    race_swap     = 1'b0;
    monitor_on    = 1'b0;
    flush_expected();
    frames.restart();
    frames.sets_per_pixel = int'(RESET_SETS_PER_PIXEL);
    frames.line_length    = int'(RESET_LINE_LENGTH);
    frames.overscan_first = 0;
    frames.overscan_last  = 0;
    #(length_ns / 2.0);
    check(out_valid === 1'b0, "out_valid is not low during rst_n");
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done or bist_fail is not low during rst_n");
    #(length_ns / 2.0);
    rst_n         = 1'b1;
    reset_release = $realtime;
    byte_index    = 0;
    output_ignore = 1'b0;
    if (spi_end_time < $realtime + SPI_ARM_CYCLES * clk_period - SPI_GAP_NS)
      spi_end_time = $realtime + SPI_ARM_CYCLES * clk_period - SPI_GAP_NS;
  endtask

  // Soft reset through CONTROL; the data path holds no pixel afterwards.
  task automatic soft_reset_on();
    output_ignore = 1'b1;
    reg_write(REG_CONTROL, (acquiring ? CONTROL_ACQ_EN : 16'h0000) | CONTROL_SOFT_RESET);
    flush_expected();
    frames.restart();
    swap_pending = 1'b0;
  endtask

  task automatic soft_reset_off(bit enable);
    reg_write(REG_CONTROL, enable ? CONTROL_ACQ_EN : 16'h0000);
    flush_expected();
    frames.restart();
    acquiring     = enable;
    byte_index    = 0;
    output_ignore = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Model self-check against worked figures
  // --------------------------------------------------------------------------

  task automatic model_selfcheck();
    matrix_t     matrix;
    sample_set_t samples;
    bit          overflow;
    longint      sum;
    monitor      lag_model;
    framer       stream;
    frame_event_t outcome;

    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < CHANNELS; k++)
        matrix[c][k] = (c == k) ? 16'sh4000 : 16'sh0000;
    for (int k = 0; k < CHANNELS; k++)
      samples[k] = 16'(1000 + k);
    check(crosstalk_channel(matrix, samples, 3) == 1003, "model: unit matrix");

    // 8192/16384 = 0.5 rounds up to 1; 8191 rounds to 0; -8192 rounds to 0; -8193 to -1
    matrix[0][0] = 16'sh0001;
    samples[0]   = 16'd8192;
    check(crosstalk_channel(matrix, samples, 0) == 1, "model: half rounds up");
    samples[0]   = 16'd8191;
    check(crosstalk_channel(matrix, samples, 0) == 0, "model: below half");
    matrix[0][0] = -16'sh0001;
    samples[0]   = 16'd8192;
    check(crosstalk_channel(matrix, samples, 0) == 0, "model: minus half");
    samples[0]   = 16'd8193;
    check(crosstalk_channel(matrix, samples, 0) == -1, "model: below minus half");

    // 16 x 32767 x 65535 / 16384 = 2097056 saturates to 131071; with -32768 to -131072
    for (int k = 0; k < CHANNELS; k++) begin
      matrix[1][k] = 16'sh7FFF;
      matrix[2][k] = 16'sh8000;
      samples[k]   = 16'hFFFF;
    end
    check(crosstalk_channel(matrix, samples, 1) == 131071, "model: crosstalk high saturation");
    check(crosstalk_channel(matrix, samples, 2) == -131072, "model: crosstalk low saturation");

    // 0x2000 x 3 + 0xE000 x 5 (0.5 x 3 - 0.5 x 5) = -1, two inputs
    for (int k = 0; k < CHANNELS; k++) begin
      matrix[4][k] = 16'sh0000;
      samples[k]   = 16'd0;
    end
    matrix[4][0] = 16'sh2000;
    matrix[4][1] = 16'shE000;
    samples[0]   = 16'd3;
    samples[1]   = 16'd5;
    check(crosstalk_channel(matrix, samples, 4) == -1, "model: mixed signs");

    check(subtract_template(131071, -16'sd32768) == 131071, "model: template high saturation");
    check(subtract_template(-131072, 16'sd32767) == -131072, "model: template low saturation");
    check(subtract_template(100, 16'sd300) == -200, "model: template difference");

    // -200 x 1.0 over four sets = -800; 131071 x 32767 x 64 / 16384 = 16776575 saturates
    sum = 0;
    for (int p = 0; p < 4; p++)
      sum += weight_term(-200, 16'sh4000);
    check(pixel_result(sum) == -800, "model: pixel sum");
    sum = 0;
    for (int p = 0; p < 64; p++)
      sum += weight_term(131071, 16'sh7FFF);
    check(sum == 64'sd274867421248, "model: 40-bit accumulator");
    check(pixel_result(sum) == 8388607, "model: result high saturation");
    sum = 0;
    for (int p = 0; p < 64; p++)
      sum += weight_term(131071, 16'sh8000);
    check(pixel_result(sum) == -8388608, "model: result low saturation");
    check(pixel_result(64'sd24576) == 2, "model: 1.5 rounds to 2");
    check(pixel_result(-64'sd24576) == -1, "model: -1.5 rounds to -1");

    // SAT is taken past a limit and not at it
    check(!saturates(131071, XC_BITS) && saturates(131072, XC_BITS)
          && !saturates(-131072, XC_BITS) && saturates(-131073, XC_BITS), "model: 18-bit limits");
    check(!result_saturates(64'sd137438945279) && result_saturates(64'sd137438945280),
          "model: result high limit after rounding");
    check(!result_saturates(-64'sd137438961664) && result_saturates(-64'sd137438961665),
          "model: result low limit after rounding");
    for (int k = 0; k < CHANNELS; k++)
      samples[k] = 16'hFFFF;
    check(crosstalk_unlimited(matrix, samples, 1) == 64'sd2097056, "model: crosstalk before the limit");
    check(difference_unlimited(131071, -16'sd1) == 64'sd131072, "model: difference before the limit");

    // lag sums of a run 3, -2, 5 then a new line with 4: S0 = 54, S1 = -16, S2 = 15
    lag_model = new();
    lag_model.lines = 2;
    lag_model.start();
    void'(lag_model.pixel_start(1'b1, 1'b0));
    lag_model.feed(3, 0);
    lag_model.feed(-2, 0);
    lag_model.feed(5, 0);
    void'(lag_model.pixel_start(1'b1, 1'b0));
    lag_model.feed(4, 1);
    check(lag_model.sum[0] == 54 && lag_model.sum[1] == -16 && lag_model.sum[2] == 15
          && lag_model.sum[3] == 0, "model: lag sums");
    check(lag_model.pixel_start(1'b1, 1'b0) && !lag_model.running, "model: monitor stops after its lines");
    check(lag_model.read_word(0) == 16'h0036 && lag_model.read_word(1) == 16'h0000
          && lag_model.read_word(4) == 16'hFFF0 && lag_model.read_word(6) == 16'hFFFF
          && lag_model.read_word(7) == 16'h0000, "model: sum words");

    // one line whose last overscan pixel is dropped after a complete one
    lag_model.lines = 1;
    lag_model.start();
    void'(lag_model.pixel_start(1'b1, 1'b0));
    check(!lag_model.pixel_start(1'b0, 1'b0), "model: monitor stops before any overscan pixel");
    void'(lag_model.pixel_start(1'b0, 1'b1));
    void'(lag_model.pixel_done(1'b1, 1'b0));
    void'(lag_model.pixel_start(1'b0, 1'b1));
    check(lag_model.pixel_start(1'b0, 1'b0) && !lag_model.running,
          "model: monitor runs on after a dropped last overscan pixel");

    overflow = 1'b0;
    sum = monitor_add((64'sd1 <<< 47) - 6, 64'sd10, overflow);
    check(sum == (64'sd1 <<< 47) - 1 && overflow, "model: 48-bit saturation");

    // framing: early strobe drops a pixel, late strobe leaves a gap
    stream = new();
    stream.sets_per_pixel = 4;
    stream.line_length    = 2;
    for (int i = 0; i < 48; i++)
      void'(stream.push(16'(i), i == 0, i == 0, 1'b0));
    outcome = stream.push(16'd1, 1'b0, 1'b1, 1'b0);
    check(outcome == FRAME_STARTED && stream.strobe_errors == 1 && stream.dropped_pixels == 1,
          "model: early strobe");
    check(stream.pixel_column == 1 && !stream.pixel_line_start, "model: column after a dropped pixel");
    for (int i = 1; i < 64; i++)
      outcome = stream.push(16'(i), 1'b0, 1'b0, 1'b0);
    check(outcome == FRAME_DONE, "model: pixel complete");
    check(stream.push(16'd5, 1'b0, 1'b0, 1'b0) == FRAME_NONE, "model: gap ignored");
    void'(stream.push(16'd5, 1'b0, 1'b1, 1'b0));
    check(stream.pixel_column == 0 && stream.pixel_line == 1 && stream.pixel_line_start,
          "model: next line");
    void'(stream.push(16'd5, 1'b1, 1'b0, 1'b0));
    check(stream.strobe_errors == 2, "model: frame strobe without pixel strobe");
  endtask

  // --------------------------------------------------------------------------
  // Common start
  // --------------------------------------------------------------------------

  task automatic start_chip();
    logic [15:0] value;

    // The simulator fires an asynchronous clear only on an edge, so power
    // comes up with rst_n high for a few cycles of every clock before it
    // falls, and with spi_cs_n low until it rises.
    #(POWER_UP_NS / 2.0);
    spi_cs_n = 1'b1;
    #(POWER_UP_NS / 2.0);
    rst_n = 1'b0;
    #(RESET_MIN_NS + 0.37);
    rst_n         = 1'b1;
    reset_release = $realtime;
    wait_armed();
    output_live = 1'b1;
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done and bist_fail are not low after reset");
    check(out_valid === 1'b0, "out_valid is not low after reset");
    reg_read(REG_ID, value);
    check(value === CHIP_ID, $sformatf("ID reads %04h", value));
  endtask

  task automatic report_flow_figures();
    real throughput;
    real window_us;
    window_us  = (last_launch + adc_period - first_launch) / 1000.0;
    throughput = window_us > 0.0 ? real'(samples_carried) / window_us : 0.0;
    $display("FIGURE throughput_msps %0.3f", throughput);
    $display("FIGURE latency_cycles %0d", $rtoi($ceil(latency_max)) - MIN_INPUT_PATH_CYCLES);
    $display("pixels carried %0d, results checked %0d", pixels_carried, results_checked);
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  // Two frames of three lines at the full bus rate, no gaps anywhere.
  task automatic run_workload();
    int lines;
    int line_length;
    logic [15:0] status;

    lines       = 3;
    line_length = 8;
    prepare(4, line_length, 6, 7, 1'b0);
    wait_cycles(20);

    window_counting = 1'b1;
    for (int frame = 0; frame < 2; frame++)
      for (int pixel = 0; pixel < lines * line_length; pixel++)
        push_pixel(pixel == 0, 4);
    wait_adc_sent();
    window_counting = 1'b0;
    wait_results();

    check(pixels_carried == 2 * lines * line_length,
          $sformatf("%0d of %0d pixels carried", pixels_carried, 2 * lines * line_length));
    check(irq === 1'b0, "irq with IRQ_MASK clear");
    expect_flags(16'h0000, "workload");
    reg_read(REG_STATUS, status);
    check(status[STATUS_DP_IDLE] && status[STATUS_ACTIVE_PAGE] == active_page,
          $sformatf("STATUS %04h after the workload", status));
    report_flow_figures();
  endtask

  // --------------------------------------------------------------------------
  // Run: sets64
  // --------------------------------------------------------------------------

  task automatic run_sets64();
    prepare(64, 2, 1, 1, 1'b1);
    wait_cycles(20);
    push_pixel(1'b1, 64);
    push_pixel(1'b0, 64);
    push_pixel(1'b0, 64);
    push_gap(37);
    push_pixel(1'b0, 64);
    wait_adc_sent();
    wait_results();
    check(pixels_carried == 4, $sformatf("%0d of 4 pixels carried", pixels_carried));
    expect_flags(16'h0000, "64 sets");
  endtask

  // --------------------------------------------------------------------------
  // Run: swaps
  // --------------------------------------------------------------------------

  // Queues a pixel so that its strobe reaches the pins about offset_ns after mark.
  task automatic pixel_at(realtime mark, real offset_ns, bit frame);
    realtime launch;
    launch = mark + offset_ns - adc_period * 1.5;
    if (launch > $realtime)
      #(launch - $realtime);
    push_pixel(frame, frames.sets_per_pixel);
  endtask

  // Time of the last sck edge of the first word of the transaction that starts next.
  task automatic next_word_edge(output realtime mark);
    if (spi_cs_n)
      @(negedge spi_cs_n);
    mark = spi_cs_time + spi_period / 2.0 + 31.0 * spi_period;
  endtask

  task automatic run_swaps();
    logic [15:0] status;
    logic [15:0] flags;
    bit          old_page;
    longint      base;
    logic [15:0] burst_words [$];
    bit          burst;

    prepare(4, 16, 14, 15, 1'b0);
    load_shadow(4, 1'b0);

    phase("Pages differ, so every pixel shows which one it used.");
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();

    phase("Swap pending: writes and a second swap are refused.");
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_pending = 1'b1;
    reg_read(REG_STATUS, status);
    check(status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_PAGE] == active_page,
          $sformatf("pending swap: STATUS %04h", status));
    reg_write(TABLE_WEIGHT + 15'd5, 16'h1234);
    reg_write(TABLE_COEF + 15'd17, 16'h1234);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    expect_flags((16'd1 << FLAG_WRITE_REFUSED) | (16'd1 << FLAG_SWAP_REFUSED), "pending swap");
    push_pixel(1'b0, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    check(!swap_pending, "bench: pending swap not taken");
    reg_read(REG_STATUS, status);
    check(!status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_PAGE] == active_page,
          $sformatf("after the swap: STATUS %04h", status));

    phase("Shadow writes during traffic change nothing that is running.");
    fork
      begin
        push_pixel(1'b0, 4);
        push_pixel(1'b0, 4);
        push_pixel(1'b0, 4);
      end
      begin
        int c;
        c = rng.below(CHANNELS);
        spi_tx.delete();
        for (int k = 0; k < CHANNELS; k++)
          spi_tx.push_back(draw_coef(c, k, 1'b0));
        burst_write(TABLE_COEF + 15'(c * CHANNELS));
        foreach (spi_tx[k])
          void'(table_set.write(TABLE_COEF + 15'(c * CHANNELS + k), spi_tx[k], !active_page));
        spi_tx.delete();
        for (int p = 0; p < 4; p++)
          spi_tx.push_back(draw_weight(1'b0));
        burst_write(TABLE_WEIGHT + 15'(c * MAX_SETS));
        foreach (spi_tx[p])
          void'(table_set.write(TABLE_WEIGHT + 15'(c * MAX_SETS + p), spi_tx[p], !active_page));
      end
    join
    wait_adc_sent();
    wait_results();

    phase("Swap command racing the pixel strobe: that pixel takes either page, the next the new one.");
    for (int offset = -12; offset <= 12; offset += 4) begin
      realtime mark;
      fork
        reg_write(REG_COMMAND, COMMAND_SWAP);
        begin
          next_word_edge(mark);
          pixel_at(mark, real'(offset) * clk_period, 1'b0);
          swap_pending = 1'b1;
          race_swap    = 1'b1;
          push_pixel(1'b0, 4);
        end
      join
      wait_adc_sent();
      wait_results();
      check(!race_swap && !swap_pending, "bench: race pixel not framed");
      reg_read(REG_STATUS, status);
      check(!status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_PAGE] == active_page,
            $sformatf("swap race %0d: STATUS %04h", offset, status));
      expect_flags(16'h0000, "swap race");
    end

    // Weight write racing the swap: refused before it, taken into the new
    // shadow page after it. The next round swaps back, so its pixels show
    // whether the word was taken.
    phase("weight write racing the swap");
    for (int offset = -40; offset <= 40; offset += 10) begin
      realtime     mark;
      int          c;
      int          p;
      logic [14:0] address;
      word_t       value;

      reg_write(REG_COMMAND, COMMAND_SWAP);
      swap_pending = 1'b1;
      old_page     = active_page;
      c            = rng.below(CHANNELS);
      p            = rng.below(4);
      address      = TABLE_WEIGHT + 15'(c * MAX_SETS + p);
      value        = draw_weight(1'b0);
      fork
        reg_write(address, value);
        begin
          next_word_edge(mark);
          pixel_at(mark, real'(offset) * clk_period, 1'b0);
        end
      join
      wait_adc_sent();
      wait_results();
      reg_read(REG_FLAGS, flags);
      if (!flags[FLAG_WRITE_REFUSED])
        table_set.weight[old_page][c][p] = value;
      check((flags & ~(16'd1 << FLAG_WRITE_REFUSED)) == 16'h0000,
            $sformatf("write race %0d: FLAGS %04h", offset, flags));
      reg_write(REG_FLAGS, FLAGS_ALL);
    end
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_pending = 1'b1;
    push_pixel(1'b0, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();

    // Words faster than the buffer drains, while the last set of the old
    // page is still in flight after a swap. The SPI clock runs above its
    // 20 MHz rating here, since at the rated clock a word never arrives
    // while the buffer waits. Runs with delays keep the pixels and the swap
    // and leave out the burst.
    phase("fast burst after a swap");
    burst = !rated_only("the burst of this phase", $sformatf("spi_sck at %0.1f ns, under its %0.1f ns period",
                                                             SPI_BURST_NS, SPI_PERIOD_NS));
    old_page = active_page;
    burst_words.delete();
    for (int i = 0; i < 12; i++)
      burst_words.push_back(draw_weight(1'b0));
    base = adc_sent;
    fork
      begin
        push_pixel(1'b0, 4);
        push_pixel(1'b0, 4);
        push_pixel(1'b0, 4);
      end
      begin
        wait (adc_sent >= base + 4);
        reg_write(REG_COMMAND, COMMAND_SWAP);
        swap_pending = 1'b1;
        wait (adc_sent >= base + 2 * CHANNELS * 4 - 12);
        if (burst) begin
          spi_tx = burst_words;
          spi_period = SPI_BURST_NS;
          burst_write(TABLE_WEIGHT);
          spi_period = SPI_PERIOD_NS;
        end
      end
    join
    wait_adc_sent();
    wait_results();
    if (burst)
      expect_flags((16'd1 << FLAG_WRITE_REFUSED) | (16'd1 << FLAG_WRITE_OVERRUN), "fast burst after a swap",
                   ~(16'd1 << FLAG_STROBE_ERR));
    else
      expect_flags(16'h0000, "swap without the burst");

    phase("Rewrite those words at the rated clock, then show them.");
    spi_tx = burst_words;
    burst_write(TABLE_WEIGHT);
    foreach (burst_words[i])
      void'(table_set.write(TABLE_WEIGHT + 15'(i), burst_words[i], old_page));
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_pending = 1'b1;
    push_pixel(1'b0, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    check(active_page == old_page, "bench: page after the fast burst");
    expect_flags(16'h0000, "swaps end");

    // An odd number of sets on a page exercises the count of sets in flight
    // in a way that pixels of four sets do not.
    phase("Five sets per pixel: a write to the page just left waits for its sets, then lands.");
    set_acquisition(1'b0);
    prepare(5, 16, 14, 15, 1'b0);
    load_shadow(5, 1'b0);
    old_page = active_page;
    push_pixel(1'b0, 5);
    wait_adc_sent();
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_pending = 1'b1;
    push_pixel(1'b0, 5);
    wait_adc_sent();
    wait_results();
    check(!swap_pending && active_page != old_page, "bench: swap after the five-set pixel");
    begin
      int          c;
      logic [14:0] address;
      word_t       value;
      c       = rng.below(CHANNELS);
      address = TABLE_WEIGHT + 15'(c * MAX_SETS + 2);
      value   = draw_weight(1'b0);
      reg_write(address, value);
      void'(table_set.write(address, value, old_page));
    end
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    check(!status[STATUS_WRITE_BUSY], $sformatf("write to the page just left still waits: STATUS %04h", status));
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_pending = 1'b1;
    push_pixel(1'b0, 5);
    push_pixel(1'b0, 5);
    wait_adc_sent();
    wait_results();
    check(active_page == old_page, "bench: page after the five-set pixels");
    expect_flags(16'h0000, "five sets per pixel");
  endtask

  // --------------------------------------------------------------------------
  // Run: resets_spi
  // --------------------------------------------------------------------------

  task automatic after_spi_reset(string what);
    logic [15:0] value;
    spi_transfer(1'b1, REG_LINE_LENGTH, 2);
    check(spi_rx.size() == 2 && spi_rx[0] === RESET_LINE_LENGTH && spi_rx[1] === 16'h0000,
          $sformatf("%s: LINE_LENGTH, OVERSCAN_FIRST read %04h %04h after reset", what,
                    spi_rx.size() > 0 ? spi_rx[0] : 16'hxxxx, spi_rx.size() > 1 ? spi_rx[1] : 16'hxxxx));
    reg_read(REG_FLAGS, value);
    check(value === 16'h0000, $sformatf("%s: FLAGS %04h after reset", what, value));
  endtask

  task automatic run_resets_spi();
    logic [15:0] value;
    logic [15:0] reset_value [12] = '{CHIP_ID, 16'h0000, 16'h0000, 16'd1 << STATUS_DP_IDLE, 16'h0000,
                                      16'h0000, RESET_SETS_PER_PIXEL, RESET_LINE_LENGTH, 16'h0000,
                                      16'h0000, 16'h0000, RESET_MON_LINES};
    logic [15:0] changed_value [7] = '{16'h1A5A, 16'd37, 16'd2741, 16'd1234, 16'd3210, 16'd11, 16'd517};

    phase("rst_n in each bit of a two-word write; the host clocks on regardless");
    for (int bit_at = 1; bit_at <= 48; bit_at += (bit_at < 8 ? 3 : 4)) begin
      spi_tx.delete();
      spi_tx.push_back(16'h0155);
      spi_tx.push_back(16'h0ABC);
      fork
        burst_write(REG_LINE_LENGTH);
        begin
          #(SPI_PERIOD_NS / 2.0 + (real'(bit_at) - 0.7) * SPI_PERIOD_NS);
          pulse_reset();
        end
      join
      after_spi_reset($sformatf("reset at write bit %0d", bit_at));
    end

    phase("rst_n in the cycles that carry a finished word into the core clock");
    for (int step = 0; step < 10; step++) begin
      spi_tx.delete();
      spi_tx.push_back(16'h0155);
      fork
        burst_write(REG_LINE_LENGTH);
        begin
          #(SPI_PERIOD_NS / 2.0 + 31.0 * SPI_PERIOD_NS + real'(step) * clk_period * 0.7 - 2.0);
          pulse_reset();
        end
      join
      after_spi_reset($sformatf("reset %0d steps after the last write bit", step));
    end

    phase("rst_n in each phase of a read");
    for (int bit_at = 2; bit_at <= 56; bit_at += 6) begin
      fork
        spi_transfer(1'b1, REG_ID, 2);
        begin
          #(SPI_PERIOD_NS / 2.0 + (real'(bit_at) - 0.4) * SPI_PERIOD_NS);
          pulse_reset();
        end
      join
      after_spi_reset($sformatf("reset at read bit %0d", bit_at));
      reg_read(REG_ID, value);
      check(value === CHIP_ID, $sformatf("ID after a reset in a read reads %04h", value));
    end

    phase("first transaction as soon as the target can be armed");
    for (int round = 0; round < 3; round++) begin
      pulse_reset();
      spi_end_time = $realtime - SPI_GAP_NS;
      wait_armed();
      reg_write(REG_LINE_LENGTH, 16'(77 + round));
      expect_reg(REG_LINE_LENGTH, 16'(77 + round), "first write after rst_n");
    end
    pulse_reset();
    spi_end_time = $realtime - SPI_GAP_NS;
    wait_armed();
    reg_read(REG_ID, value);
    check(value === CHIP_ID, $sformatf("first read after rst_n: ID %04h", value));

    phase("rst_n returns every register to its reset value");
    for (int i = 0; i < 7; i++)
      check(changed_value[i] !== reset_value[5 + i], "bench: a changed value equals its reset value");
    spi_tx.delete();
    for (int i = 0; i < 7; i++)
      spi_tx.push_back(changed_value[i]);
    burst_write(REG_IRQ_MASK);
    spi_transfer(1'b1, REG_IRQ_MASK, 7);
    for (int i = 0; i < 7; i++)
      check(i < spi_rx.size() && spi_rx[i] === changed_value[i],
            $sformatf("register %0h reads %04h before the reset, written %04h", 5 + i,
                      i < spi_rx.size() ? spi_rx[i] : 16'hxxxx, changed_value[i]));
    set_acquisition(1'b1);
    pulse_reset();
    wait_armed();
    spi_transfer(1'b1, REG_ID, 12);
    for (int i = 0; i < 12; i++)
      check(i < spi_rx.size() && spi_rx[i] === reset_value[i],
            $sformatf("register %0h after rst_n reads %04h, expected %04h", i,
                      i < spi_rx.size() ? spi_rx[i] : 16'hxxxx, reset_value[i]));
  endtask

  // --------------------------------------------------------------------------
  // Run: resets_data
  // --------------------------------------------------------------------------

  task automatic restore_after_reset();
    logic [15:0] status;
    reg_read(REG_STATUS, status);
    check(status == (16'd1 << STATUS_DP_IDLE), $sformatf("STATUS %04h after rst_n", status));
    configure(4, 3, 2, 2);
    swap_now();
    set_acquisition(1'b1);
  endtask

  // Drops what is still queued for the bus once the word on it has gone out.
  task automatic drop_adc_queue();
    adc_queue.delete();
    #(adc_period * 1.5);
    adc_pushed = adc_sent;
  endtask

  // Frames after any reset; the first may be lost whole when declared optional.
  task automatic prove_pixels(bit first_optional = 1'b0);
    optional_next = first_optional;
    push_pixel(1'b1, 4);
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
  endtask

  task automatic run_resets_data();
    logic [15:0] value;
    int          remainder [3] = '{3, 7, 12};

    prepare(4, 3, 2, 2, 1'b0);
    prove_pixels();

    phase("rst_n in mid-traffic, stepped across a FIFO transfer");
    for (int step = 0; step < 10; step++) begin
      push_pixel(1'b1, 4);
      push_pixel(1'b0, 4);
      wait (adc_queue.size() < 70);
      #(real'(step) * (adc_period + clk_period) / 10.0 + 0.13);
      pulse_reset();
      drop_adc_queue();
      restore_after_reset();
      prove_pixels();
    end

    // Soft reset with adc_clk running, stepped across a FIFO transfer. The
    // first frame after the release is sent at once and may be lost whole.
    phase("soft reset with adc_clk running");
    for (int step = 0; step < 6; step++) begin
      push_pixel(1'b1, 4);
      push_pixel(1'b0, 4);
      wait (adc_queue.size() < 90);
      #(real'(step) * adc_period / 6.0);
      soft_reset_on();
      drop_adc_queue();
      soft_reset_off(1'b1);
      prove_pixels(1'b1);
    end

    phase("Soft reset with adc_clk stopped mid-set, at several write pointers");
    foreach (remainder[i]) begin
      push_set(1'b1, 1'b1);
      push_set(1'b0, 1'b0, remainder[i]);
      wait_adc_sent();
      @(negedge adc_clk);
      adc_running = 1'b0;
      wait_ns(200.0);
      soft_reset_on();
      soft_reset_off(1'b1);
      wait_ns(300.0);
      adc_running = 1'b1;
      push_gap(3);
      prove_pixels();
    end

    phase("rst_n with adc_clk stopped mid-set");
    push_set(1'b1, 1'b1);
    push_set(1'b0, 1'b0, 9);
    wait_adc_sent();
    @(negedge adc_clk);
    adc_running = 1'b0;
    wait_ns(150.0);
    pulse_reset();
    wait_ns(250.0);
    adc_running = 1'b1;
    restore_after_reset();
    prove_pixels();

    phase("Both resets together, each at its minimum length");
    push_pixel(1'b1, 4);
    wait (adc_queue.size() < 30);
    soft_reset_on();
    wait_ns(1000.0);
    pulse_reset();
    drop_adc_queue();
    reg_read(REG_CONTROL, value);
    check(value == 16'h0000, $sformatf("CONTROL %04h after rst_n during soft reset", value));
    restore_after_reset();
    prove_pixels();

    phase("table word in a soft reset: written after the release, dropped by rst_n");
    held_table_word(1'b0);
    held_table_word(1'b1);

    phase("soft reset and rst_n in the middle of a monitor run");
    monitor_reset_case(1'b0);
    monitor_reset_case(1'b1);
  endtask

  // A coefficient of the page that the next pixels use, taken while the soft
  // reset holds the array, so that it waits in the write buffer. rst_n before
  // the release must drop it, and the release must write it.
  task automatic held_table_word(bit chip_reset);
    logic [15:0] status;
    logic [14:0] address;
    word_t       value;

    set_acquisition(1'b0);
    swap_now();
    soft_reset_on();
    address = TABLE_COEF + 15'(5 * CHANNELS + 5);
    value   = table_set.coef[!active_page][5][5] ^ 16'h2000;
    reg_write(address, value);
    reg_read(REG_STATUS, status);
    check(status[STATUS_WRITE_BUSY], $sformatf("STATUS %04h with a table word in the soft reset", status));
    wait_ns(1500.0);
    if (chip_reset) begin
      pulse_reset();
      restore_after_reset();
    end else begin
      void'(table_set.write(address, value, !active_page));
      soft_reset_off(1'b0);
      swap_now();
      set_acquisition(1'b1);
    end
    prove_pixels();
    expect_flags(16'h0000, chip_reset ? "table word dropped by rst_n" : "table word after the release");
  endtask

  // A run of three lines is cut after two by either reset, which stops it
  // without MON_DONE. A fresh run over a frame of four lines then gives the
  // model's sums.
  task automatic monitor_reset_case(bit chip_reset);
    localparam int LINES = 3;
    logic [15:0] value;

    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_MON_DONE);
    reg_write(REG_MON_CHANNEL, 16'd7);
    reg_write(REG_MON_LINES, 16'(LINES));
    mon.channel = 7;
    mon.lines   = LINES;
    reg_write(REG_COMMAND, COMMAND_MON_START);
    mon.start();
    monitor_on = 1'b1;
    for (int pixel = 0; pixel < 2 * frames.line_length; pixel++)
      push_pixel(pixel == 0, 4);
    wait_adc_sent();
    wait_results();
    reg_read(REG_STATUS, value);
    check(value[STATUS_MON_RUNNING], $sformatf("STATUS %04h in the monitor run", value));

    monitor_on = 1'b0;
    if (chip_reset) begin
      pulse_reset();
      restore_after_reset();
      reg_write(REG_IRQ_MASK, 16'd1 << FLAG_MON_DONE);
      reg_write(REG_MON_CHANNEL, 16'd7);
      reg_write(REG_MON_LINES, 16'(LINES));
    end else begin
      soft_reset_on();
      soft_reset_off(1'b1);
    end
    reg_read(REG_STATUS, value);
    check(!value[STATUS_MON_RUNNING], $sformatf("STATUS %04h after a reset in the monitor run", value));
    check(irq === 1'b0, "irq after a reset in the monitor run");
    expect_flags(16'h0000, "reset in the monitor run");

    reg_write(REG_COMMAND, COMMAND_MON_START);
    mon.start();
    monitor_on = 1'b1;
    for (int pixel = 0; pixel < (LINES + 1) * frames.line_length; pixel++)
      push_pixel(pixel == 0, 4);
    wait_adc_sent();
    wait_results();
    monitor_on = 1'b0;
    check(irq === 1'b1, "irq with MON_DONE unmasked after the run");
    reg_read(REG_STATUS, value);
    check(!value[STATUS_MON_RUNNING], $sformatf("STATUS %04h after the monitor run", value));
    expect_flags(16'd1 << FLAG_MON_DONE, "monitor run after a reset");
    expect_mon_sums(chip_reset ? "run after rst_n" : "run after a soft reset");
    reg_write(REG_IRQ_MASK, 16'h0000);
  endtask

  // --------------------------------------------------------------------------
  // Run: bist
  // --------------------------------------------------------------------------

  // One accepted run without faults, seen at the pins, in STATUS, in
  // BIST_RESULT and in FLAGS. With pulse_soft_reset the soft reset is set
  // and released while the run goes on.
  task automatic bist_passes(string what, bit pulse_soft_reset);
    logic [15:0] value;
    longint unsigned start_cycle;
    realtime start_time;
    int cycles;

    reg_write(REG_COMMAND, COMMAND_BIST_START);
    start_time  = spi_word_time.size() > 0 ? spi_word_time[0] : $realtime;
    start_cycle = cycle_count - longint'(($realtime - start_time) / clk_period);
    wait_cycles(40);
    check(bist_done === 1'b0 && bist_fail === 1'b0,
          $sformatf("%s: bist_done or bist_fail high while BIST runs", what));
    reg_read(REG_STATUS, value);
    check(value[STATUS_BIST_RUNNING] && !value[STATUS_BIST_DONE],
          $sformatf("%s: STATUS %04h while BIST runs", what, value));
    expect_reg(REG_BIST_RESULT, 16'h0000, {what, ": BIST_RESULT while BIST runs"});
    if (pulse_soft_reset) begin
      soft_reset_on();
      wait_ns(2000.0);
      reg_read(REG_STATUS, value);
      check(value[STATUS_BIST_RUNNING], $sformatf("%s: STATUS %04h in the soft reset", what, value));
      soft_reset_off(1'b0);
    end

    fork
      wait (bist_done === 1'b1);
      wait_ns(200000.0);
    join_any
    cycles = int'(cycle_count - start_cycle);
    check(bist_done === 1'b1, $sformatf("%s: bist_done did not rise", what));
    check(cycles < 6000, $sformatf("%s: March C- took %0d cycles", what, cycles));
    check(bist_fail === 1'b0, $sformatf("%s: bist_fail with fault-free macros", what));
    wait_cycles(4);
    check(irq === 1'b1, $sformatf("%s: irq with BIST_DONE unmasked", what));
    expect_reg(REG_BIST_RESULT, 16'h3F00, {what, ": BIST_RESULT"});
    reg_read(REG_STATUS, value);
    check(!value[STATUS_BIST_RUNNING] && value[STATUS_BIST_DONE] && !value[STATUS_BIST_FAIL],
          $sformatf("%s: STATUS %04h after BIST", what, value));
    expect_flags(16'd1 << FLAG_BIST_DONE, what);
    wait_cycles(4);
    check(irq === 1'b0, $sformatf("%s: irq after clearing BIST_DONE", what));
  endtask

  task automatic run_bist();
    logic [15:0] value;
    longint unsigned start_cycle;
    realtime start_time;
    int cycles;

    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_BIST_DONE);

    phase("refused while acquisition is enabled");
    set_acquisition(1'b1);
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    wait_cycles(20);
    check(bist_done === 1'b0, "bist_done after a refused start");
    reg_read(REG_STATUS, value);
    check(!value[STATUS_BIST_RUNNING], $sformatf("BIST runs after a refused start, STATUS %04h", value));
    expect_flags(16'd1 << FLAG_BIST_REFUSED, "BIST with ACQ_EN");
    set_acquisition(1'b0);

    phase("accepted start, timed from the last sck edge of the command word");
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    start_time  = spi_word_time.size() > 0 ? spi_word_time[0] : $realtime;
    start_cycle = cycle_count - longint'(($realtime - start_time) / clk_period);
    wait_cycles(40);
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done or bist_fail while BIST runs");
    reg_read(REG_STATUS, value);
    check(value[STATUS_BIST_RUNNING] && !value[STATUS_BIST_DONE],
          $sformatf("STATUS %04h while BIST runs", value));

    phase("everything that would reach the macros is refused");
    reg_write(TABLE_WEIGHT + 15'd3, 16'h0F0F);
    reg_write(TABLE_TEMPLATE + 15'd3, 16'h0F0F);
    reg_write(TABLE_COEF + 15'd3, 16'h0F0F);
    reg_write(REG_CONTROL, CONTROL_ACQ_EN);
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    expect_reg(REG_CONTROL, 16'h0000, "ACQ_EN during BIST");
    expect_flags((16'd1 << FLAG_WRITE_REFUSED) | (16'd1 << FLAG_ACQ_REFUSED)
                 | (16'd1 << FLAG_BIST_REFUSED) | (16'd1 << FLAG_SWAP_REFUSED), "during BIST");
    check(irq === 1'b0, "irq before BIST_DONE");

    fork
      wait (bist_done === 1'b1);
      wait_ns(200000.0);
    join_any
    cycles = int'(cycle_count - start_cycle);
    check(bist_done === 1'b1, "bist_done did not rise");
    $display("FIGURE bist_cycles %0d", cycles);
    check(cycles < 6000, $sformatf("March C- took %0d cycles", cycles));
    check(bist_fail === 1'b0, "bist_fail with fault-free macros");
    wait_cycles(4);
    check(irq === 1'b1, "irq with BIST_DONE unmasked");
    expect_reg(REG_BIST_RESULT, 16'h3F00, "BIST_RESULT");
    reg_read(REG_STATUS, value);
    check(!value[STATUS_BIST_RUNNING] && value[STATUS_BIST_DONE] && !value[STATUS_BIST_FAIL],
          $sformatf("STATUS %04h after BIST", value));
    expect_flags(16'd1 << FLAG_BIST_DONE, "after BIST");
    wait_cycles(4);
    check(irq === 1'b0, "irq after clearing BIST_DONE");
    check(bist_done === 1'b1, "bist_done is a level");

    phase("a table word held by the soft reset refuses BIST_START");
    soft_reset_on();
    reg_write(TABLE_COEF + 15'd9, 16'h0123);
    reg_read(REG_STATUS, value);
    check(value[STATUS_WRITE_BUSY] && value[STATUS_DP_IDLE],
          $sformatf("STATUS %04h with a table word in the soft reset", value));
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    wait_cycles(20);
    check(bist_done === 1'b1, "bist_done fell at a refused start");
    reg_read(REG_STATUS, value);
    check(!value[STATUS_BIST_RUNNING] && value[STATUS_WRITE_BUSY],
          $sformatf("STATUS %04h after BIST_START with a table word waiting", value));
    expect_flags(16'd1 << FLAG_BIST_REFUSED, "BIST_START with a table word waiting");
    soft_reset_off(1'b0);
    wait_cycles(20);
    reg_read(REG_STATUS, value);
    check(!value[STATUS_WRITE_BUSY], $sformatf("STATUS %04h after the release", value));

    phase("BIST started while SOFT_RESET is set");
    soft_reset_on();
    bist_passes("BIST in the soft reset", 1'b0);
    expect_reg(REG_CONTROL, CONTROL_SOFT_RESET, "CONTROL after BIST in the soft reset");
    soft_reset_off(1'b0);

    phase("soft reset set and released while BIST runs");
    bist_passes("soft reset during BIST", 1'b1);

    phase("tables are rewritten after BIST, and acquisition runs again");
    prepare(4, 4, 3, 3, 1'b0);
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    expect_flags(16'h0000, "acquisition after BIST");
  endtask

  // --------------------------------------------------------------------------
  // Run: bist_fault
  // --------------------------------------------------------------------------

  // The SRAM model holds one read bit of the macro that +sram_fault names.
  task automatic run_bist_fault();
    string       faulty;
    string       macros [6] = '{"u_coef_a", "u_coef_b", "u_tmpl_a", "u_tmpl_b", "u_wgt_a", "u_wgt_b"};
    logic [15:0] expected_result;
    logic [15:0] value;

    if (!$value$plusargs("sram_fault=%s", faulty))
      fail("bench: run bist_fault needs +sram_fault");
    expected_result = 16'h3F00;
    foreach (macros[i])
      if (macros[i] == faulty)
        expected_result[i] = 1'b1;
    check(expected_result != 16'h3F00, $sformatf("bench: no macro named %s", faulty));

    phase($sformatf("a stuck read bit in %s fails BIST on the pads and in BIST_RESULT", faulty));
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    fork
      wait (bist_done === 1'b1);
      wait_ns(200000.0);
    join_any
    check(bist_done === 1'b1, "bist_done did not rise");
    check(bist_fail === 1'b1, $sformatf("bist_fail stays low with a fault in %s", faulty));
    expect_reg(REG_BIST_RESULT, expected_result, "BIST_RESULT with a faulty macro");
    reg_read(REG_STATUS, value);
    check(value[STATUS_BIST_DONE] && value[STATUS_BIST_FAIL], $sformatf("STATUS %04h after a failing BIST", value));
    expect_flags(16'd1 << FLAG_BIST_DONE, "after a failing BIST");
  endtask

  // --------------------------------------------------------------------------
  // Run: monitor
  // --------------------------------------------------------------------------

  // With overscan the model's lag 0 sum cannot be 0, which shows that the
  // model took samples.
  task automatic expect_mon_sums(string what, bit overscan = 1'b1);
    spi_transfer(1'b1, TABLE_MON_SUM, 4 * LAGS);
    check(spi_rx.size() == 4 * LAGS, $sformatf("%s: sum read length %0d", what, spi_rx.size()));
    for (int i = 0; i < spi_rx.size(); i++)
      if (spi_rx[i] !== mon.read_word(i))
        fail($sformatf("%s: MON_SUM word %0d (lag %0d) reads %04h, model %04h", what, i, i / 4,
                       spi_rx[i], mon.read_word(i)));
    check((mon.sum[0] != 0) == overscan,
          $sformatf("bench: %s: the model's lag 0 sum is %0d", what, mon.sum[0]));
  endtask

  task automatic run_monitor();
    logic [15:0] value;
    int line_length;
    int sets;

    line_length = 8;
    sets        = 8;
    prepare(sets, line_length, 6, 7, 1'b0);
    reg_write(REG_MON_CHANNEL, 16'd5);
    reg_write(REG_MON_LINES, 16'd2);
    mon.channel = 5;
    mon.lines   = 2;
    reg_write(REG_COMMAND, COMMAND_MON_START);
    mon.start();
    monitor_on = 1'b1;

    phase("two frames of two lines; the run takes the first two");
    for (int frame = 0; frame < 2; frame++)
      for (int pixel = 0; pixel < 2 * line_length; pixel++)
        push_pixel(pixel == 0, sets);

    wait (adc_queue.size() < (2 * 2 * line_length - 10) * sets * CHANNELS);
    reg_read(REG_STATUS, value);
    check(value[STATUS_MON_RUNNING], $sformatf("STATUS %04h during a monitor run", value));
    spi_transfer(1'b1, TABLE_MON_SUM, 3);
    check(spi_rx.size() == 3 && spi_rx[0] === 16'h0 && spi_rx[1] === 16'h0 && spi_rx[2] === 16'h0,
          "sums read while the monitor runs are not 0");
    reg_write(REG_COMMAND, COMMAND_MON_START);
    reg_write(REG_MON_CHANNEL, 16'd9);
    expect_flags((16'd1 << FLAG_MON_REFUSED) | (16'd1 << FLAG_CONFIG_REFUSED), "monitor running");
    expect_reg(REG_MON_CHANNEL, 16'd5, "MON_CHANNEL written while running");

    wait_adc_sent();
    wait_results();
    check(monitor_ended, "bench: monitor run did not end in the stream");
    reg_read(REG_STATUS, value);
    check(!value[STATUS_MON_RUNNING], $sformatf("STATUS %04h after the monitor run", value));
    expect_flags(16'd1 << FLAG_MON_DONE, "monitor done");

    spi_transfer(1'b1, TABLE_MON_SUM, 4 * LAGS);
    check(spi_rx.size() == 4 * LAGS, "sum read length");
    for (int i = 0; i < spi_rx.size(); i++)
      if (spi_rx[i] !== mon.read_word(i))
        fail($sformatf("MON_SUM word %0d (lag %0d) reads %04h, model %04h", i, i / 4,
                       spi_rx[i], mon.read_word(i)));
    $display("lag sums: S0 %0d S1 %0d S15 %0d", mon.sum[0], mon.sum[1], mon.sum[15]);
    check(!mon.overflow, "bench: monitor overflow in a short run");
    expect_flags(16'h0000, "monitor read");
    monitor_end_cases();
  endtask

  // --------------------------------------------------------------------------
  // Monitor end
  // --------------------------------------------------------------------------

  // Bounds on MON_DONE in core cycles, each counted from its own event. A
  // count from a sample leaving the input FIFO is taken from that sample's
  // low byte at the pins less the minimum input path, which bounds the FIFO
  // time from above. A count from the adc_clk edge that completes a sample
  // and one from the last SPI bit of a write are exact at the pins. irq may
  // follow FLAGS by two cycles, which every limit at the pin allows for.
  localparam int MONITOR_FIFO_CYCLES    = 56;
  localparam int MONITOR_CAPTURE_CYCLES = 64;
  localparam int MONITOR_STOP_CYCLES    = 64;
  localparam int MONITOR_LINE_CYCLES    = 16;
  localparam int MONITOR_DROP_CYCLES    = 32;
  localparam int IRQ_CYCLES             = 2;

  localparam int MONITOR_SETS    = 4;
  localparam int MONITOR_CHANNEL = 9;

  // How a run ends: with the last set of its last overscan pixel, after a
  // write of 0 to ACQ_EN, with the first set of the following line, or with
  // the first set of the pixel after a dropped last overscan pixel.
  typedef enum int {
    END_LAST_SET,
    END_STOPPED,
    END_NEXT_LINE,
    END_DROPPED
  } monitor_end_t;

  int monitor_end_max     = 0;
  int monitor_capture_max = 0;
  int monitor_stop_max    = 0;
  int monitor_line_max    = 0;
  int monitor_drop_max    = 0;

  // Leaves acquisition enabled, the frame position unknown and a run of the
  // given lines started, with MON_DONE unmasked.
  task automatic begin_monitor_run(int line_length, int overscan_first, int overscan_last, int lines);
    if (acquiring) begin
      wait_adc_sent();
      wait_results();
      set_acquisition(1'b0);
    end
    configure(MONITOR_SETS, line_length, overscan_first, overscan_last);
    set_acquisition(1'b1);
    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_MON_DONE);
    reg_write(REG_MON_CHANNEL, 16'(MONITOR_CHANNEL));
    reg_write(REG_MON_LINES, 16'(lines));
    mon.channel = MONITOR_CHANNEL;
    mon.lines   = lines;
    expect_flags(16'h0000, "before the monitor run");
    reg_write(REG_COMMAND, COMMAND_MON_START);
    mon.start();
    monitor_on    = 1'b1;
    monitor_ended = 1'b0;
    wait_cycles(20);
    check(irq === 1'b0, "irq before the monitor run ends");
  endtask

  // After the stream: the model's run has ended, MON_RUNNING is clear,
  // MON_DONE is set and the sums are the model's. A run with a dropped pixel
  // also sets STROBE_ERR, and its sums are not compared because they are to
  // be discarded.
  task automatic close_monitor_run(string what, bit overscan = 1'b1, bit dropped = 1'b0);
    logic [15:0] value;
    logic [15:0] flags;
    wait_adc_sent();
    wait_results();
    check(monitor_ended, $sformatf("bench: %s: the model's run did not end", what));
    monitor_on = 1'b0;
    reg_read(REG_STATUS, value);
    check(!value[STATUS_MON_RUNNING], $sformatf("%s: STATUS %04h after the monitor run", what, value));
    flags = 16'd1 << FLAG_MON_DONE;
    if (dropped)
      flags |= 16'd1 << FLAG_STROBE_ERR;
    expect_flags(flags, what);
    wait_cycles(4);
    check(irq === 1'b0, $sformatf("%s: irq after clearing MON_DONE", what));
    if (!dropped)
      expect_mon_sums(what, overscan);
    expect_flags(16'h0000, {what, ": sums read"});
  endtask

  // Times MON_DONE against the bound of the way the run ends. last_word is
  // the count of bus words sent once the sample that the bound names is at
  // the pins: the last sample of the last overscan set, or of the first set
  // of the following line. With stop_ns above 0 ACQ_EN is written to 0 so
  // that its last SPI bit comes stop_ns after the adc_clk edge that
  // completes that sample. STATUS is read so that the register is sampled
  // only after the bound, and must show the run over.
  //
  // The FIFO time of the following line's set is bounded by the pins only
  // from below, so its 16 cycles are printed but cannot be checked there.
  // For that rule STATUS is sampled before the set is complete instead, and
  // must show the run still waiting for it.
  task automatic time_monitor_end(longint last_word, monitor_end_t rule, real stop_ns, string what);
    realtime low_time;
    realtime capture_time;
    realtime irq_time;
    realtime stop_time;
    realtime reference;
    realtime deadline;
    logic    irq_at_low;
    logic [15:0] status;
    int      cycles;
    int      capture_cycles;

    stop_time = 0.0;
    fork
      begin
        wait (adc_sent >= last_word);
        low_time   = $realtime;
        irq_at_low = irq;
        @(posedge adc_clk);
        capture_time = $realtime;
      end
      begin
        fork
          wait (irq === 1'b1);
          wait_ns(200000.0);
        join_any
        irq_time = $realtime;
      end
      begin
        realtime anchor;
        realtime read_start;
        int      ahead;

        // The sample's completing edge is CHANNELS adc_clk periods after
        // that of the sample a set before it, which leaves time to start
        // SPI transactions ahead of it.
        ahead = CHANNELS * (stop_ns > 0.0 || rule == END_NEXT_LINE ? 6 : 1);
        wait (adc_sent >= last_word - ahead);
        @(posedge adc_clk);
        anchor = $realtime + ahead * adc_period;
        if (stop_ns > 0.0) begin
          if (anchor + stop_ns - (0.5 + 31.0) * spi_period > $realtime)
            wait_ns(anchor + stop_ns - (0.5 + 31.0) * spi_period - $realtime);
          set_acquisition(1'b0);
          stop_time = spi_word_time.size() > 0 ? spi_word_time[0] : $realtime;
          if (monitor_on && mon.acquisition_stopped())
            monitor_ended = 1'b1;
        end
        case (rule)
          END_STOPPED: begin
            deadline = anchor + MIN_INPUT_PATH_CYCLES * clk_period;
            if (stop_time > deadline)
              deadline = stop_time;
            deadline += MONITOR_STOP_CYCLES * clk_period;
            read_start = deadline - (0.5 + 15.0) * spi_period;
          end
          END_NEXT_LINE: read_start = anchor - (0.5 + 24.0) * spi_period;
          END_DROPPED: begin
            deadline   = anchor + MONITOR_DROP_CYCLES * clk_period;
            read_start = deadline - (0.5 + 15.0) * spi_period;
          end
          default: begin
            deadline   = anchor + MONITOR_CAPTURE_CYCLES * clk_period;
            read_start = deadline - (0.5 + 15.0) * spi_period;
          end
        endcase
        if (read_start > $realtime)
          wait_ns(read_start - $realtime);
        reg_read(REG_STATUS, status);
      end
    join

    check(irq === 1'b1, $sformatf("%s: MON_DONE never reached irq", what));
    check(irq_at_low === 1'b0, $sformatf("%s: the run ended before its last sample reached the pins", what));
    if (rule == END_NEXT_LINE)
      check(status[STATUS_MON_RUNNING],
            $sformatf("%s: STATUS %04h before the following line's set, MON_RUNNING clear", what, status));
    else
      check(!status[STATUS_MON_RUNNING],
            $sformatf("%s: STATUS %04h sampled after the bound, MON_RUNNING still set", what, status));

    cycles         = $rtoi($ceil((irq_time - low_time) / clk_period)) - MIN_INPUT_PATH_CYCLES;
    capture_cycles = $rtoi($ceil((irq_time - capture_time) / clk_period));
    case (rule)
      END_LAST_SET: begin
        $display("  irq %0d cycles after the last overscan sample left the FIFO, %0d after its capture",
                 cycles, capture_cycles);
        check(cycles <= MONITOR_FIFO_CYCLES + IRQ_CYCLES,
              $sformatf("%s: irq rose %0d cycles after the last overscan sample left the FIFO, limit %0d",
                        what, cycles, MONITOR_FIFO_CYCLES + IRQ_CYCLES));
        check(capture_cycles <= MONITOR_CAPTURE_CYCLES + IRQ_CYCLES,
              $sformatf("%s: irq rose %0d cycles after the capture of the last overscan sample, limit %0d",
                        what, capture_cycles, MONITOR_CAPTURE_CYCLES + IRQ_CYCLES));
        if (cycles > monitor_end_max)
          monitor_end_max = cycles;
        if (capture_cycles > monitor_capture_max)
          monitor_capture_max = capture_cycles;
      end
      END_STOPPED: begin
        reference = low_time + MIN_INPUT_PATH_CYCLES * clk_period;
        if (stop_time > reference)
          reference = stop_time;
        cycles = $rtoi($ceil((irq_time - reference) / clk_period));
        $display("  irq %0d cycles after the write of ACQ_EN or the last sample, whichever is later", cycles);
        check(stop_time > 0.0, $sformatf("bench: %s: ACQ_EN was not written", what));
        check(cycles <= MONITOR_STOP_CYCLES + IRQ_CYCLES,
              $sformatf("%s: irq rose %0d cycles after the write of ACQ_EN, limit %0d",
                        what, cycles, MONITOR_STOP_CYCLES + IRQ_CYCLES));
        if (cycles > monitor_stop_max)
          monitor_stop_max = cycles;
      end
      END_DROPPED: begin
        $display("  irq %0d cycles after the capture of the following pixel's first set", capture_cycles);
        check(capture_cycles <= MONITOR_DROP_CYCLES + IRQ_CYCLES,
              $sformatf("%s: irq rose %0d cycles after the capture of the following pixel's first set, limit %0d",
                        what, capture_cycles, MONITOR_DROP_CYCLES + IRQ_CYCLES));
        if (capture_cycles > monitor_drop_max)
          monitor_drop_max = capture_cycles;
      end
      default: begin
        $display("  irq at most %0d cycles after the first set of the following line left the FIFO (bound %0d)",
                 cycles, MONITOR_LINE_CYCLES);
        if (cycles > monitor_line_max)
          monitor_line_max = cycles;
      end
    endcase
  endtask

  // A run that reaches the last overscan column of its last line, which is
  // the line's last column where the overscan runs past it. The frame goes
  // on for one more line, or with frame_end it ends at that pixel and a new
  // frame follows. The bus pauses for gap words after the pixel. With
  // stop_clock adc_clk stops high for 2 us right after the edge that
  // completes that pixel's last sample.
  task automatic monitor_end_case(int line_length, int overscan_first, int overscan_last, int lines, int gap,
                                  bit frame_end, bit stop_clock = 1'b0);
    string  what;
    int     last_column;
    int     last_pixel;
    int     frame_pixels;
    longint last_word;

    what = $sformatf("overscan %0d to %0d of %0d, %0d lines, gap %0d%s%s", overscan_first, overscan_last,
                     line_length, lines, gap, frame_end ? ", end of frame" : "",
                     stop_clock ? ", adc_clk stopped after the last sample" : "");
    $display("%s", what);
    begin_monitor_run(line_length, overscan_first, overscan_last, lines);
    wait_adc_sent();
    last_column  = overscan_last < line_length ? overscan_last : line_length - 1;
    last_pixel   = (lines - 1) * line_length + last_column;
    frame_pixels = frame_end ? lines * line_length : (lines + 1) * line_length;
    last_word    = 0;
    for (int pixel = 0; pixel < frame_pixels; pixel++) begin
      push_pixel(pixel == 0, MONITOR_SETS);
      if (pixel == last_pixel) begin
        last_word = adc_pushed;
        push_gap(gap);
      end
    end
    if (frame_end)
      for (int pixel = 0; pixel < line_length; pixel++)
        push_pixel(pixel == 0, MONITOR_SETS);
    fork
      time_monitor_end(last_word, END_LAST_SET, 0.0, what);
      if (stop_clock) begin
        realtime completed;
        stop_adc_after(last_word, 1'b1, completed);
        wait_ns(2000.0);
        restart_adc_clock();
      end
    join
    close_monitor_run(what);
  endtask

  // The host writes 0 to ACQ_EN while the bus pauses after the overscan
  // pixel in column stop_column of the run's last line. Its last SPI bit
  // comes stop_ns after that pixel's last sample, which is early enough for
  // the pixel to finish. Acquisition resumes for the next case.
  task automatic monitor_stop_case(int line_length, int overscan_first, int overscan_last, int lines,
                                   int stop_column, real stop_ns);
    string  what;
    longint last_word;

    what = $sformatf("overscan %0d to %0d of %0d, %0d lines, ACQ_EN cleared %0.0f ns after column %0d",
                     overscan_first, overscan_last, line_length, lines, stop_ns, stop_column);
    $display("%s", what);
    begin_monitor_run(line_length, overscan_first, overscan_last, lines);
    wait_adc_sent();
    for (int pixel = 0; pixel <= (lines - 1) * line_length + stop_column; pixel++)
      push_pixel(pixel == 0, MONITOR_SETS);
    last_word = adc_pushed;
    time_monitor_end(last_word, stop_column == overscan_last ? END_LAST_SET : END_STOPPED, stop_ns, what);
    close_monitor_run(what);
    set_acquisition(1'b1);
  endtask

  // A frame strobe cuts the run's last line after column cut_column, with
  // gap words between that pixel and the strobe. Unless that pixel is the
  // last overscan column of the line, the run ends with the first set of
  // the new frame, whatever the gap.
  task automatic monitor_strobe_case(int line_length, int overscan_first, int overscan_last, int lines,
                                     int cut_column, int gap);
    string        what;
    longint       last_word;
    monitor_end_t rule;

    what = $sformatf("overscan %0d to %0d of %0d, %0d lines, frame strobe after column %0d, gap %0d",
                     overscan_first, overscan_last, line_length, lines, cut_column, gap);
    $display("%s", what);
    begin_monitor_run(line_length, overscan_first, overscan_last, lines);
    wait_adc_sent();
    for (int pixel = 0; pixel <= (lines - 1) * line_length + cut_column; pixel++)
      push_pixel(pixel == 0, MONITOR_SETS);
    last_word = adc_pushed;
    push_gap(gap);
    for (int pixel = 0; pixel < line_length; pixel++)
      push_pixel(pixel == 0, MONITOR_SETS);
    if (cut_column == overscan_last) begin
      rule = END_LAST_SET;
    end else begin
      rule      = END_NEXT_LINE;
      last_word = last_word + longint'(gap + CHANNELS);
    end
    time_monitor_end(last_word, rule, 0.0, what);
    close_monitor_run(what, cut_column >= overscan_first);
  endtask

  // A pixel strobe drops the overscan pixel in the last overscan column of
  // the run's last line after drop_samples of its words. The pixel that the
  // strobe starts is not overscan, and it ends the run with its first set,
  // which holds no overscan sample. The bus then pauses and goes on to the
  // next line, so a run that waited for the line would end far too late.
  task automatic monitor_drop_case(int line_length, int overscan_first, int overscan_last, int lines,
                                   int drop_samples);
    string  what;
    longint last_word;

    what = $sformatf("overscan %0d to %0d of %0d, %0d lines, column %0d dropped after %0d words",
                     overscan_first, overscan_last, line_length, lines, overscan_last, drop_samples);
    $display("%s", what);
    begin_monitor_run(line_length, overscan_first, overscan_last, lines);
    wait_adc_sent();
    for (int pixel = 0; pixel < (lines - 1) * line_length + overscan_last; pixel++)
      push_pixel(pixel == 0, MONITOR_SETS);
    for (int set = 0; set * CHANNELS < drop_samples; set++)
      push_set(1'b0, set == 0, drop_samples - set * CHANNELS < CHANNELS ? drop_samples - set * CHANNELS : CHANNELS);
    last_word = adc_pushed + CHANNELS;
    push_pixel(1'b0, MONITOR_SETS);
    push_gap(200);
    for (int column = overscan_last + 2; column <= line_length; column++)
      push_pixel(1'b0, MONITOR_SETS);
    time_monitor_end(last_word, END_DROPPED, 0.0, what);
    close_monitor_run(what, 1'b1, 1'b1);
  endtask

  task automatic monitor_end_cases();
    phase("run end at full rate: the next set belongs to the same line, or starts the next line or frame");
    monitor_end_case(8, 2, 3, 2, 0, 1'b0);
    monitor_end_case(8, 6, 7, 1, 0, 1'b0);
    monitor_end_case(8, 6, 7, 2, 0, 1'b1);
    phase("bus paused after the last overscan pixel, in the middle of a line and at the end of a frame");
    monitor_end_case(8, 2, 3, 1, 200, 1'b0);
    monitor_end_case(8, 6, 7, 2, 200, 1'b1);
    phase("adc_clk stopped right after the last overscan sample");
    monitor_end_case(8, 6, 7, 1, 0, 1'b0, 1'b1);
    phase("ACQ_EN cleared after the last overscan pixel, and after an earlier one");
    monitor_stop_case(8, 5, 7, 1, 7, 150.0);
    monitor_stop_case(8, 5, 7, 2, 5, 150.0);
    monitor_stop_case(8, 5, 7, 1, 5, 600.0);
    monitor_stop_case(8, 5, 7, 1, 6, 3000.0);
    phase("last line cut short by a frame strobe");
    monitor_strobe_case(8, 5, 7, 1, 6, 0);
    monitor_strobe_case(8, 5, 7, 2, 6, 3);
    monitor_strobe_case(8, 5, 7, 2, 5, 200);
    monitor_strobe_case(8, 5, 7, 1, 3, 0);
    monitor_strobe_case(8, 5, 6, 1, 6, 0);
    // Column 0 after the run's last pixel is overscan again but starts a
    // new line, so it must not hold the run open.
    phase("every column overscan: a pause, the next line at once, a frame strobe after 5 words");
    monitor_end_case(1, 0, 0, 2, 200, 1'b0);
    monitor_end_case(4, 0, 3, 2, 0, 1'b0);
    monitor_end_case(4, 0, 4095, 1, 5, 1'b1);
    phase("last overscan pixel of the last line dropped by an early pixel strobe");
    monitor_drop_case(8, 4, 5, 1, 2 * CHANNELS + 5);
    monitor_drop_case(8, 4, 5, 2, 1);
    monitor_drop_case(8, 3, 5, 1, MONITOR_SETS * CHANNELS - 1);
    $display("FIGURE monitor_end_cycles %0d", monitor_end_max);
    $display("FIGURE monitor_end_capture_cycles %0d", monitor_capture_max);
    $display("FIGURE monitor_stop_cycles %0d", monitor_stop_max);
    $display("FIGURE monitor_line_cycles %0d", monitor_line_max);
    $display("FIGURE monitor_drop_cycles %0d", monitor_drop_max);
  endtask

  // --------------------------------------------------------------------------
  // Run: spi
  // --------------------------------------------------------------------------

  task automatic run_spi();
    logic [15:0] value;
    logic [14:0] empty [8] = '{15'h000D, 15'h0FFF, 15'h1000, 15'h2005, 15'h3010, 15'h4003, 15'h4040, 15'h7FFF};
    logic [15:0] reset_value [13] = '{CHIP_ID, 16'h0000, 16'h0000, 16'd1 << STATUS_DP_IDLE, 16'h0000,
                                      16'h0000, RESET_SETS_PER_PIXEL, RESET_LINE_LENGTH, 16'h0000,
                                      16'h0000, 16'h0000, RESET_MON_LINES, 16'h0000};
    int          bad_sets [4] = '{0, 3, 65, 255};

    phase("reset values in one burst");
    spi_transfer(1'b1, REG_ID, 13);
    for (int i = 0; i < 13; i++)
      check(i < spi_rx.size() && spi_rx[i] === reset_value[i],
            $sformatf("register %0h after reset reads %04h, expected %04h", i,
                      i < spi_rx.size() ? spi_rx[i] : 16'hxxxx, reset_value[i]));

    phase("unmapped addresses and write-only tables read 0");
    foreach (empty[i])
      expect_reg(empty[i], 16'h0000, "unmapped or write-only");

    phase("read-write registers, burst write and burst read");
    reg_write(REG_IRQ_MASK, 16'h0A5A);
    expect_reg(REG_IRQ_MASK, 16'h0A5A, "IRQ_MASK");
    reg_write(REG_IRQ_MASK, 16'h0000);
    spi_tx.delete();
    spi_tx.push_back(16'd64);
    spi_tx.push_back(16'd4095);
    spi_tx.push_back(16'h0ABC);
    spi_tx.push_back(16'h0DEF);
    spi_tx.push_back(16'h000F);
    spi_tx.push_back(16'hFFFF);
    burst_write(REG_SETS_PER_PIXEL);
    spi_transfer(1'b1, REG_SETS_PER_PIXEL, 6);
    check(spi_rx.size() == 6 && spi_rx[0] == 16'd64 && spi_rx[1] == 16'd4095 && spi_rx[2] == 16'h0ABC
          && spi_rx[3] == 16'h0DEF && spi_rx[4] == 16'h000F && spi_rx[5] == 16'hFFFF,
          "burst write and read of the configuration");
    expect_flags(16'h0000, "valid configuration");

    phase("values out of range are refused");
    foreach (bad_sets[i]) begin
      reg_write(REG_SETS_PER_PIXEL, 16'(bad_sets[i]));
      expect_reg(REG_SETS_PER_PIXEL, 16'd64, $sformatf("SETS_PER_PIXEL %0d", bad_sets[i]));
      expect_flags(16'd1 << FLAG_CONFIG_REFUSED, $sformatf("SETS_PER_PIXEL %0d", bad_sets[i]));
    end
    reg_write(REG_SETS_PER_PIXEL, 16'd4);
    expect_reg(REG_SETS_PER_PIXEL, 16'd4, "SETS_PER_PIXEL 4");
    reg_write(REG_LINE_LENGTH, 16'd0);
    expect_reg(REG_LINE_LENGTH, 16'd4095, "LINE_LENGTH 0");
    reg_write(REG_MON_LINES, 16'd0);
    expect_reg(REG_MON_LINES, 16'hFFFF, "MON_LINES 0");
    expect_flags(16'd1 << FLAG_CONFIG_REFUSED, "zero lengths");

    phase("read-only registers ignore writes");
    reg_write(REG_ID, 16'h0000);
    reg_write(REG_STATUS, 16'hFFFF);
    reg_write(REG_BIST_RESULT, 16'hFFFF);
    reg_write(15'h000D, 16'hFFFF);
    reg_write(TABLE_MON_SUM, 16'hFFFF);
    expect_reg(REG_ID, CHIP_ID, "ID after a write");
    expect_reg(REG_STATUS, 16'd1 << STATUS_DP_IDLE, "STATUS after a write");
    expect_reg(REG_BIST_RESULT, 16'h0000, "BIST_RESULT after a write");
    expect_reg(REG_COMMAND, 16'h0000, "COMMAND");
    expect_reg(15'h000D, 16'h0000, "unmapped address after a write");
    expect_flags(16'h0000, "read-only writes");

    phase("configuration and templates are locked while acquisition is enabled");
    reg_write(REG_CONTROL, CONTROL_ACQ_EN);
    expect_reg(REG_CONTROL, CONTROL_ACQ_EN, "CONTROL");
    spi_tx.delete();
    spi_tx.push_back(16'd8);
    spi_tx.push_back(16'd100);
    spi_tx.push_back(16'd1);
    spi_tx.push_back(16'd2);
    burst_write(REG_SETS_PER_PIXEL);
    spi_transfer(1'b1, REG_SETS_PER_PIXEL, 4);
    check(spi_rx.size() == 4 && spi_rx[0] == 16'd4 && spi_rx[1] == 16'd4095 && spi_rx[2] == 16'h0ABC
          && spi_rx[3] == 16'h0DEF, "configuration written with ACQ_EN set");
    reg_write(REG_MON_CHANNEL, 16'd3);
    expect_reg(REG_MON_CHANNEL, 16'd3, "MON_CHANNEL with the monitor idle");
    expect_flags(16'd1 << FLAG_CONFIG_REFUSED, "configuration with ACQ_EN");

    phase("W1C flags and irq");
    reg_write(TABLE_TEMPLATE, 16'h1111);
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_SETS_PER_PIXEL, 16'd2);
    wait_cycles(8);
    check(irq === 1'b0, "irq with IRQ_MASK clear");
    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_CONFIG_REFUSED);
    wait_cycles(8);
    check(irq === 1'b1, "irq with CONFIG_REFUSED unmasked");
    reg_write(REG_FLAGS, 16'h0000);
    expect_reg(REG_FLAGS, (16'd1 << FLAG_CONFIG_REFUSED) | (16'd1 << FLAG_WRITE_REFUSED), "FLAGS after writing 0");
    reg_write(REG_FLAGS, 16'd1 << FLAG_WRITE_REFUSED);
    expect_reg(REG_FLAGS, 16'd1 << FLAG_CONFIG_REFUSED, "FLAGS after clearing one bit");
    check(irq === 1'b1, "irq held by its flag");
    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_WRITE_REFUSED);
    wait_cycles(8);
    check(irq === 1'b0, "irq with its flag masked");
    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_CONFIG_REFUSED);
    wait_cycles(8);
    check(irq === 1'b1, "irq with its flag unmasked again");
    reg_write(REG_FLAGS, 16'd1 << FLAG_CONFIG_REFUSED);
    wait_cycles(8);
    check(irq === 1'b0, "irq after W1C");
    expect_reg(REG_FLAGS, 16'h0000, "FLAGS after W1C");
    reg_write(REG_IRQ_MASK, 16'h0000);

    phase("partial words are dropped, whole words before them are kept");
    reg_write(REG_OVERSCAN_FIRST, 16'h0011);
    spi_tx.delete();
    spi_tx.push_back(16'h0022);
    spi_tx.push_back(16'h0033);
    spi_transfer(1'b0, REG_OVERSCAN_FIRST, 2, 16 + 16 + 10);
    spi_transfer(1'b1, REG_OVERSCAN_FIRST, 2);
    check(spi_rx.size() == 2 && spi_rx[0] == 16'h0022 && spi_rx[1] == 16'h0DEF, "partial second word");
    spi_tx.delete();
    spi_tx.push_back(16'h0044);
    spi_transfer(1'b0, REG_OVERSCAN_FIRST, 1, 16 + 15);
    spi_transfer(1'b0, REG_OVERSCAN_FIRST, 1, 9);
    expect_reg(REG_OVERSCAN_FIRST, 16'h0022, "partial word and partial address");
    spi_transfer(1'b1, REG_ID, 1, 20);
    expect_reg(REG_ID, CHIP_ID, "ID after a cut read");

    phase($sformatf("cs_n raised %0.1f ns after the last bit still writes", quick_release_ns()));
    spi_tx.delete();
    spi_tx.push_back(16'h0123);
    spi_transfer(1'b0, REG_OVERSCAN_LAST, 1, -1, 1'b1);
    expect_reg(REG_OVERSCAN_LAST, 16'h0123, "cs_n raised after the last bit");
    spi_tx.delete();
    spi_tx.push_back(16'h0456);
    spi_tx.push_back(16'h0007);
    spi_transfer(1'b0, REG_OVERSCAN_LAST, 2, -1, 1'b1);
    spi_transfer(1'b1, REG_OVERSCAN_LAST, 2);
    check(spi_rx.size() == 2 && spi_rx[0] == 16'h0456 && spi_rx[1] == 16'h0007,
          "burst with cs_n raised after the last bit");
    expect_flags(16'h0000, "spi end");
  endtask

  // --------------------------------------------------------------------------
  // Run: strobes
  // --------------------------------------------------------------------------

  // A pixel's last sample leaves the input FIFO at most 8 core cycles after
  // the adc_clk edge that completes it (56 against 64 cycles in interface
  // section 6.4), and the first byte of its channel-0 result follows within
  // the 32 cycles of the latency target.
  localparam int LATENCY_CYCLES    = 32;
  localparam int FIFO_ENTRY_CYCLES = 8;

  // Waits up to limit_ns for the expected results and leaves the count to the caller.
  task automatic await_results(real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (expected.size() > 0 && $realtime < deadline)
      wait_cycles(4);
  endtask

  // Times the first byte of the pixel's channel-0 result from the adc_clk
  // edge that completed the pixel's last sample.
  task automatic time_channel0(int pixel, realtime completed, string what);
    realtime deadline;
    real     cycles;
    deadline = completed + 2000.0;
    while (channel0_pixel != pixel && $realtime < deadline)
      wait_cycles(2);
    if (channel0_pixel != pixel) begin
      fail($sformatf("%s: no channel-0 result %0.0f ns after the edge that completed the pixel", what,
                     $realtime - completed));
      return;
    end
    cycles = (channel0_time - completed) / clk_period;
    $display("  channel 0 of pixel %0d left %0.1f cycles after the edge that completed the pixel", pixel, cycles);
    check(cycles <= real'(LATENCY_CYCLES + FIFO_ENTRY_CYCLES),
          $sformatf("%s: channel 0 left %0.1f cycles after the edge that completed the pixel, limit %0d", what,
                    cycles, LATENCY_CYCLES + FIFO_ENTRY_CYCLES));
  endtask

  // One pixel, then adc_clk stops after the rising edge that completes its
  // last sample, high at once or low after the next falling edge. With
  // stop_ns above 0 the last SPI bit of a write of 0 to ACQ_EN comes stop_ns
  // after that edge, early enough that the pixel must still finish.
  task automatic stopped_clock_pixel(bit high, real stop_ns);
    string   what;
    longint  last_word;
    realtime completed;
    realtime stop_time;

    what = $sformatf("adc_clk stopped %s after a pixel%s", high ? "high" : "low",
                     stop_ns > 0.0 ? $sformatf(", ACQ_EN cleared %0.0f ns after its last sample", stop_ns) : "");
    $display("%s", what);
    wait_adc_sent();
    push_gap(4);
    push_pixel(1'b0, 4);
    last_word = adc_pushed;
    stop_time = 0.0;
    fork
      stop_adc_after(last_word, high, completed);
      if (stop_ns > 0.0) begin
        realtime anchor;

        // The write starts before the pixel's last sample, so its time is
        // taken from the edge of the last gap word, 64 words ahead.
        wait (adc_sent >= last_word - 4 * CHANNELS);
        @(posedge adc_clk);
        anchor = $realtime + 4 * CHANNELS * adc_period;
        wait_ns(anchor + stop_ns - (0.5 + 31.0) * spi_period - $realtime);
        set_acquisition(1'b0);
        stop_time = spi_word_time.size() > 0 ? spi_word_time[0] : $realtime;
      end
    join
    if (stop_ns > 0.0)
      check(stop_time - completed > stop_ns - 1.0 && stop_time - completed < stop_ns + 1.0,
            $sformatf("bench: %s: ACQ_EN written %0.1f ns after the last sample", what, stop_time - completed));

    time_channel0(pixel_count, completed, what);
    await_results(completed + 4000.0 - $realtime);
    check(expected.size() == 0,
          $sformatf("%s: %0d of %0d results missing with adc_clk stopped", what, expected.size(), CHANNELS));
    restart_adc_clock();
    await_results(2000.0);
    check(expected.size() == 0, $sformatf("%s: %0d results lost after adc_clk restarted", what, expected.size()));
    flush_expected();
    if (stop_ns > 0.0)
      set_acquisition(1'b1);
  endtask

  // One pixel with adc_clk at period_ns, then the rated clock again.
  task automatic slow_clock_pixel(real period_ns);
    string   what;
    real     rated_period;
    longint  last_word;
    realtime completed;

    what = $sformatf("adc_clk at %0.0f ns", period_ns);
    $display("%s", what);
    wait_adc_sent();
    rated_period = adc_period;
    adc_period   = period_ns;
    push_pixel(1'b0, 4);
    last_word = adc_pushed;
    wait (adc_sent >= last_word);
    @(posedge adc_clk);
    completed = $realtime;
    time_channel0(pixel_count, completed, what);
    adc_period = rated_period;
    wait_results();
  endtask

  // clk stops with acquisition off while samples arrive, which fills the
  // input FIFO and sets FIFO_OVERFLOW. The clear must hold through four
  // pixels at the full rate, and a later loss must set the flag again.
  task automatic lost_samples_case();
    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_FIFO_OVERFLOW);
    set_acquisition(1'b0);
    wait_cycles(20);
    pause_core_clock(3000.0);
    wait_cycles(100);
    expect_reg(REG_FLAGS, 16'd1 << FLAG_FIFO_OVERFLOW, "clk stopped for 3 us");
    check(irq === 1'b1, "irq low with FIFO_OVERFLOW set and unmasked");

    reg_write(REG_FLAGS, FLAGS_ALL);
    set_acquisition(1'b1);
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    push_pixel(1'b0, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    expect_reg(REG_FLAGS, 16'h0000, "four pixels after FIFO_OVERFLOW was cleared");
    check(irq === 1'b0, "irq high after FIFO_OVERFLOW was cleared");

    set_acquisition(1'b0);
    wait_cycles(20);
    pause_core_clock(3000.0);
    wait_cycles(100);
    expect_reg(REG_FLAGS, 16'd1 << FLAG_FIFO_OVERFLOW, "clk stopped again after the clear");
    check(irq === 1'b1, "irq low after samples were lost again");
    reg_write(REG_FLAGS, FLAGS_ALL);
    reg_write(REG_IRQ_MASK, 16'h0000);
  endtask

  task automatic run_strobes();
    logic [15:0] value;
    real         core_period;

    prepare(4, 4095, 4000, 4001, 1'b0);
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    expect_flags(16'h0000, "clean start");

    phase("early strobe after three sets, and after two sets and five samples");
    push_pixel(1'b0, 3);
    push_pixel(1'b0, 4);
    push_set(1'b0, 1'b1);
    push_set(1'b0, 1'b0);
    push_set(1'b0, 1'b0, 5);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    expect_flags(16'd1 << FLAG_STROBE_ERR, "early strobes");

    phase("late strobe: one set too many, then a strobe; missing strobe: a whole pixel without one");
    push_pixel(1'b0, 4);
    push_set(1'b0, 1'b0);
    push_pixel(1'b0, 4);
    for (int s = 0; s < 4; s++)
      push_set(1'b0, 1'b0);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    expect_flags(16'h0000, "late and missing strobes");

    phase("frame strobe in the middle of a pixel starts a new frame");
    push_pixel(1'b0, 4);
    push_set(1'b0, 1'b1);
    push_set(1'b0, 1'b0);
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    expect_flags(16'd1 << FLAG_STROBE_ERR, "frame strobe mid-pixel");

    phase("frame strobe without a pixel strobe, in a gap and inside a pixel");
    push_gap(10);
    push_word(16'h1234, 1'b1, 1'b0);
    push_gap(10);
    wait_adc_sent();
    wait_cycles(40);
    expect_flags(16'd1 << FLAG_STROBE_ERR, "frame strobe in a gap");
    push_set(1'b0, 1'b1);
    push_word(16'h2345, 1'b1, 1'b0);
    for (int i = 1; i < 16; i++)
      push_word(16'(rng.next()), 1'b0, 1'b0);
    push_set(1'b0, 1'b0);
    push_set(1'b0, 1'b0);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    expect_flags(16'd1 << FLAG_STROBE_ERR, "frame strobe inside a pixel");

    phase("strobes while acquisition is off are ignored; enabling mid-pixel waits for the next strobe");
    set_acquisition(1'b0);
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_cycles(200);
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    wait (adc_queue.size() < 100);
    set_acquisition(1'b1);
    wait_adc_sent();
    push_pixel(1'b1, 4);
    wait_adc_sent();
    wait_results();
    expect_flags(16'h0000, "acquisition enabled mid-pixel");

    phase("adc_clk stopped or slow after a pixel: its last sample is complete at the edge that captures it");
    stopped_clock_pixel(1'b1, 0.0);
    stopped_clock_pixel(1'b0, 0.0);
    stopped_clock_pixel(1'b1, 500.0);
    slow_clock_pixel(1000.0);
    expect_flags(16'h0000, "adc_clk stopped or slow");

    // Runs with delays keep adc_clk at its rating and slow clk below the
    // array's rate instead, which is within every rating too.
    phase("input over-run: adc_clk far above the array's rate fills the FIFO");
    output_ignore = 1'b1;
    acquiring     = 1'b0;
    if (with_delays) begin
      core_period = clk_period;
      phase($sformatf("the over-run at the ratings with delays: adc_clk at %0.1f ns, clk slowed to %0.1f ns",
                      adc_period, OVERRUN_CLK_NS));
      clk_period = OVERRUN_CLK_NS;
    end else begin
      adc_period = ADC_OVERRUN_NS;
    end
    push_pixel(1'b1, 16);
    wait_adc_sent();
    if (with_delays)
      clk_period = core_period;
    else
      adc_period = ADC_PERIOD_NS;
    wait_cycles(400);
    reg_read(REG_FLAGS, value);
    check(value[FLAG_FIFO_OVERFLOW], $sformatf("FLAGS %04h after an input over-run", value));
    acquiring = 1'b1;
    soft_reset_on();
    soft_reset_off(1'b1);
    reg_write(REG_FLAGS, FLAGS_ALL);
    expect_flags(16'h0000, "after soft reset");
    push_gap(4);
    push_pixel(1'b1, 4);
    push_pixel(1'b0, 4);
    wait_adc_sent();
    wait_results();
    expect_flags(16'h0000, "strobes end");

    phase("clk stopped with acquisition off: samples lost, FIFO_OVERFLOW cleared, samples lost again");
    lost_samples_case();
  endtask

  // --------------------------------------------------------------------------
  // Run: test_mode
  // --------------------------------------------------------------------------

  // The tester drives and strobes inside the windows of interface section
  // 11: inputs this long after clk rises, outputs this long before it rises.
  localparam real TEST_DRIVE_NS  = 1.0;
  localparam real TEST_STROBE_NS = 1.0;

  localparam logic [7:0] TEST_MODE_LEVEL = 8'd91;

  sample_t    test_samples [$];
  logic [7:0] test_bytes [$];

  // Set 0 is random and every later sample holds one level (see run_test_mode).
  // A tester byte lasts a whole clk cycle, so each sample carries it twice.
  function automatic void draw_test_samples(int count);
    logic [7:0] level;
    test_samples.delete();
    for (int i = 0; i < count; i++) begin
      level = i < CHANNELS ? 8'(rng.next()) : TEST_MODE_LEVEL;
      test_samples.push_back({level, level});
    end
  endfunction

  // The model's bytes of the pixel whose first sample carries both strobes
  function automatic void expect_test_pixel();
    framer        stream;
    channel_int_t value;
    channel_bit_t saturated;
    int           difference [MAX_SETS][CHANNELS];
    result_t      result;
    bit           done;

    stream = new();
    stream.sets_per_pixel = frames.sets_per_pixel;
    done = 1'b0;
    for (int i = 0; i < test_samples.size() && !done; i++)
      done = stream.push(test_samples[i], i == 0, i == 0, active_page) == FRAME_DONE;
    pixel_results(table_set, stream, value, saturated, difference);

    test_bytes.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      result.channel     = c;
      result.value       = value[c];
      result.frame_start = 1'b1;
      result.line_start  = 1'b1;
      result.saturated   = saturated[c];
      for (int b = 0; b < 4; b++)
        test_bytes.push_back(result_byte(result, b));
    end
  endfunction

  // In test mode adc_clk_int is clk, so the bus carries one sample per clk
  // cycle. The tester changes its inputs only after the rising edge, so the
  // falling edge takes the high byte and strobes and the next rising edge the
  // same byte as the low byte.
  task automatic drive_clk_samples();
    foreach (test_samples[i]) begin
      sample_t sample;
      sample = test_samples[i];
      @(posedge clk);
      #(TEST_DRIVE_NS);
      adc_data  = sample[15:8];
      adc_pixel = i == 0;
      adc_frame = i == 0;
    end
    @(posedge clk);
    #(TEST_DRIVE_NS);
    adc_pixel = 1'b0;
    adc_frame = 1'b0;
  endtask

  // Without the divider a byte lasts one clk cycle, so bytes are strobed just
  // before each rising edge rather than at out_clk.
  task automatic watch_clk_output(int cycles, output int bytes, output int results);
    bytes   = 0;
    results = 0;
    repeat (cycles) begin
      @(posedge clk);
      #(clk_period - TEST_STROBE_NS);
      if (out_valid === 1'b1) begin
        if (bytes % 4 == 0)
          results++;
        if (bytes < test_bytes.size())
          check(out_data === test_bytes[bytes],
                $sformatf("test mode: byte %0d of result %0d is %02h, model %02h", bytes % 4, bytes / 4,
                          out_data, test_bytes[bytes]));
        bytes++;
      end
    end
  endtask

  // With test_mode high every reset comes straight from rst_n, so the soft
  // reset no longer holds the data path or the ADC capture, and the sample
  // launched right after test_mode rises is taken. Samples arrive at the clk
  // rate, twice what the array takes, so the input FIFO overflows during the
  // pixel. Set 0 enters the empty FIFO whole and every later sample holds
  // one level, so the pixel's sets are the same whichever samples are lost,
  // and every byte is compared with the model. The results of a pixel that
  // loses a sample are declared not valid, so this asks more of the chip: a
  // lost sample must simply be missing.
  task automatic run_test_mode();
    logic [15:0] value;
    int          bytes;
    int          results;

    configure(4, 16, 1, 0);
    load_shadow(4, 1'b0);
    load_templates(4, 1'b0);
    swap_now();
    draw_test_samples(400);
    expect_test_pixel();

    phase("soft reset with acquisition enabled and adc_clk stopped");
    reg_write(REG_CONTROL, CONTROL_ACQ_EN | CONTROL_SOFT_RESET);
    @(negedge adc_clk);
    adc_running = 1'b0;
    wait_ns(100.0);
    reg_read(REG_STATUS, value);
    check(value[STATUS_DP_IDLE], $sformatf("STATUS %04h in the soft reset", value));
    output_live = 1'b0;

    phase("test_mode raised: the first sample carries the pixel and frame strobes");
    @(negedge clk);
    #(1.0);
    test_mode = 1'b1;
    fork
      drive_clk_samples();
      watch_clk_output(600, bytes, results);
    join
    check(bytes == 4 * CHANNELS && results == CHANNELS,
          $sformatf("test mode: %0d bytes in %0d results, expected one pixel", bytes, results));

    phase("test_mode lowered: the soft reset holds the data path again");
    @(negedge clk);
    #(1.0);
    test_mode = 1'b0;
    wait_cycles(4);
    check(out_valid === 1'b0, "out_valid is not low in the soft reset after test mode");
    reg_read(REG_STATUS, value);
    check(value[STATUS_DP_IDLE], $sformatf("STATUS %04h after test mode", value));
    expect_flags(16'd1 << FLAG_FIFO_OVERFLOW, "test mode");
    reg_write(REG_CONTROL, 16'h0000);
    adc_running = 1'b1;
    output_live = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Saturation cases
  // --------------------------------------------------------------------------

  // Identity matrix, zero templates and unit weights on every channel, so
  // that no channel saturates until a run changes its own tables.
  task automatic load_plain_tables(int sets);
    bit shadow;
    shadow = !active_page;
    spi_tx.delete();
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < CHANNELS; k++)
        spi_tx.push_back(c == k ? 16'h4000 : 16'h0000);
    burst_write(TABLE_COEF);
    foreach (spi_tx[i])
      void'(table_set.write(TABLE_COEF + 15'(i), spi_tx[i], shadow));
    for (int c = 0; c < CHANNELS; c++) begin
      logic [14:0] base;
      spi_tx.delete();
      for (int p = 0; p < sets; p++)
        spi_tx.push_back(16'h0000);
      base = TABLE_TEMPLATE + 15'(c * MAX_SETS);
      burst_write(base);
      foreach (spi_tx[i])
        void'(table_set.write(base + 15'(i), spi_tx[i], 1'b0));
      for (int p = 0; p < sets; p++)
        spi_tx[p] = 16'h4000;
      base = TABLE_WEIGHT + 15'(c * MAX_SETS);
      burst_write(base);
      foreach (spi_tx[i])
        void'(table_set.write(base + 15'(i), spi_tx[i], shadow));
    end
  endtask

  // COEF and WEIGHT words go to the shadow page
  task automatic table_word(logic [14:0] address, logic [15:0] value);
    reg_write(address, value);
    void'(table_set.write(address, value, !active_page));
  endtask

  bit saturation_plan [$];
  int saturation_first;

  task automatic start_saturation_run(int sets);
    if (acquiring)
      set_acquisition(1'b0);
    configure(sets, 16, 1, 0);
    load_plain_tables(sets);
  endtask

  // After the run's own table words: the pages swap and pixels may follow.
  task automatic open_saturation_run();
    swap_now();
    set_acquisition(1'b1);
    wait_cycles(20);
    received.delete();
    pixels_carried = 0;
    saturation_plan.delete();
    saturation_first = pixel_count + 1;
  endtask

  // Every channel at a mid-scale level of its own
  function automatic void quiet_set(output sample_set_t samples);
    for (int c = 0; c < CHANNELS; c++)
      samples[c] = sample_t'(20000 + 100 * c);
  endfunction

  function automatic void quiet_pixel(output sample_set_t pixel_sets [MAX_SETS]);
    for (int p = 0; p < MAX_SETS; p++)
      quiet_set(pixel_sets[p]);
  endfunction

  // Quiet sets with one loud set, none for a position of -1
  function automatic void loud_pixel(output sample_set_t pixel_sets [MAX_SETS], input int position,
                                     input sample_set_t loud);
    quiet_pixel(pixel_sets);
    if (position >= 0)
      pixel_sets[position] = loud;
  endfunction

  // Queues a pixel and whether its target channel must show SAT
  function automatic void stream_pixel(bit frame, sample_set_t pixel_sets [MAX_SETS], bit flagged);
    for (int p = 0; p < frames.sets_per_pixel; p++)
      for (int c = 0; c < CHANNELS; c++)
        push_word(pixel_sets[p][c], frame && p == 0 && c == 0, p == 0 && c == 0);
    saturation_plan.push_back(flagged);
  endfunction

  // The model's result of one channel for a pixel on the active page
  function automatic void model_pixel(sample_set_t pixel_sets [MAX_SETS], int channel,
                                      output int value, output bit saturated);
    framer        stream;
    channel_int_t values;
    channel_bit_t flags;
    int           difference [MAX_SETS][CHANNELS];
    stream = new();
    stream.sets_per_pixel = frames.sets_per_pixel;
    for (int p = 0; p < stream.sets_per_pixel; p++)
      for (int c = 0; c < CHANNELS; c++)
        void'(stream.push(pixel_sets[p][c], p == 0 && c == 0, p == 0 && c == 0, active_page));
    pixel_results(table_set, stream, values, flags, difference);
    value     = values[channel];
    saturated = flags[channel];
  endfunction

  // Streams the planned pixels at the full bus rate and checks SAT in every
  // result: set on the target channel in the pixels planned so, clear in
  // every other result.
  task automatic run_saturation_plan(int target);
    int found;

    wait_adc_sent();
    wait_results();
    check(pixels_carried == saturation_plan.size(),
          $sformatf("%0d of %0d pixels carried", pixels_carried, saturation_plan.size()));

    foreach (saturation_plan[i]) begin
      found = 0;
      foreach (received[r])
        if (received[r].pixel == saturation_first + i) begin
          result_t got;
          bit      wanted;
          got    = received[r].result;
          wanted = saturation_plan[i] && got.channel == target;
          found++;
          if (got.saturated !== wanted)
            fail($sformatf("pixel %0d of the run, channel %0d: SAT %0b, expected %0b (value %0d)",
                           i, got.channel, got.saturated, wanted, got.value));
          if (got.channel == target)
            $display("pixel %0d: channel %0d value %0d SAT %0b", i, target, got.value, got.saturated);
        end
      check(found == CHANNELS, $sformatf("pixel %0d of the run: %0d results", i, found));
    end
    expect_flags(16'h0000, "saturation run");
  endtask

  // --------------------------------------------------------------------------
  // Saturation case: sat_corrected
  // --------------------------------------------------------------------------

  // Row 5 of the matrix holds 32767, 4, -32768 and -4 on inputs 5 to 8, so
  //   acc_5 = 32767 x5 + 4 x6 - 32768 x7 - 4 x8
  //   x5 65535, x6 22527   acc  2147475453  xc  131071  limit
  //   x5 65535, x6 22528   acc  2147475457  xc  131072  saturates
  //   x7 65535, x8 10240   acc -2147491840  xc -131072  limit
  //   x7 65535, x8 10241   acc -2147491844  xc -131073  saturates
  // Quiet sets give xc_5 = -401. With T = 0 and W = 1.0 on four sets, d and
  // the result of channel 5 stay in range.
  task automatic sat_corrected();
    localparam int TARGET = 5;
    sample_set_t high_limit;
    sample_set_t high_over;
    sample_set_t low_limit;
    sample_set_t low_over;
    sample_set_t quiet;
    sample_set_t pixel_sets [MAX_SETS];

    start_saturation_run(4);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 5), 16'h7FFF);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 6), 16'h0004);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 7), 16'h8000);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 8), 16'hFFFC);
    open_saturation_run();

    quiet_set(quiet);
    high_limit    = quiet;
    high_limit[5] = 16'd65535;
    high_limit[6] = 16'd22527;
    high_limit[7] = 16'd0;
    high_limit[8] = 16'd0;
    high_over     = high_limit;
    high_over[6]  = 16'd22528;
    low_limit     = quiet;
    low_limit[5]  = 16'd0;
    low_limit[6]  = 16'd0;
    low_limit[7]  = 16'd65535;
    low_limit[8]  = 16'd10240;
    low_over      = low_limit;
    low_over[8]   = 16'd10241;

    check(crosstalk_unlimited(table_set.coef[active_page], high_limit, TARGET) == 131071
          && crosstalk_unlimited(table_set.coef[active_page], high_over, TARGET) == 131072
          && crosstalk_unlimited(table_set.coef[active_page], low_limit, TARGET) == -131072
          && crosstalk_unlimited(table_set.coef[active_page], low_over, TARGET) == -131073
          && crosstalk_unlimited(table_set.coef[active_page], quiet, TARGET) == -401,
          "bench: worked values of xc_5");

    phase("xc_5 over each limit in the last and the first set, and exactly at it");
    loud_pixel(pixel_sets, -1, quiet);
    stream_pixel(1'b1, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 3, high_over);
    stream_pixel(1'b0, pixel_sets, 1'b1);
    loud_pixel(pixel_sets, -1, quiet);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 3, high_limit);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 0, low_over);
    stream_pixel(1'b0, pixel_sets, 1'b1);
    loud_pixel(pixel_sets, -1, quiet);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 0, low_limit);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, -1, quiet);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    run_saturation_plan(TARGET);
  endtask

  // --------------------------------------------------------------------------
  // Saturation case: sat_difference
  // --------------------------------------------------------------------------

  // Row 11 of the matrix holds 1.0, 1.0, -1.0 and -1.0 on inputs 11 to 14, so
  // xc_11 = x11 + x12 - x13 - x14 exactly and stays within +-131070. The
  // templates of channel 11 are 3 in set 1 and -2 in set 2, 0 elsewhere.
  //   x11 x12 65535 65534, set 2   xc  131069  d  131071  limit
  //   x11 x12 65535 65535, set 2   xc  131070  d  131072  saturates
  //   x11 x12 65535 65535, set 0   xc  131070  d  131070  in range
  //   x13 x14 65535 65534, set 1   xc -131069  d -131072  limit
  //   x13 x14 65535 65535, set 1   xc -131070  d -131073  saturates
  // Quiet sets give xc_11 = -400, and W = 1.0 on four sets keeps the result
  // in range.
  task automatic sat_difference();
    localparam int TARGET = 11;
    sample_set_t high_limit;
    sample_set_t high_over;
    sample_set_t low_limit;
    sample_set_t low_over;
    sample_set_t quiet;
    sample_set_t pixel_sets [MAX_SETS];
    int          xc;

    start_saturation_run(4);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 11), 16'h4000);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 12), 16'h4000);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 13), 16'hC000);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 14), 16'hC000);
    table_word(TABLE_TEMPLATE + 15'(TARGET * MAX_SETS + 1), 16'd3);
    table_word(TABLE_TEMPLATE + 15'(TARGET * MAX_SETS + 2), -16'sd2);
    open_saturation_run();

    quiet_set(quiet);
    high_limit     = quiet;
    high_limit[11] = 16'd65535;
    high_limit[12] = 16'd65534;
    high_limit[13] = 16'd0;
    high_limit[14] = 16'd0;
    high_over      = high_limit;
    high_over[12]  = 16'd65535;
    low_limit      = quiet;
    low_limit[11]  = 16'd0;
    low_limit[12]  = 16'd0;
    low_limit[13]  = 16'd65535;
    low_limit[14]  = 16'd65534;
    low_over       = low_limit;
    low_over[14]   = 16'd65535;

    xc = crosstalk_channel(table_set.coef[active_page], high_limit, TARGET);
    check(xc == 131069 && !saturates(crosstalk_unlimited(table_set.coef[active_page], high_over, TARGET), XC_BITS)
          && difference_unlimited(xc, table_set.template_word[TARGET][2]) == 131071
          && difference_unlimited(xc + 1, table_set.template_word[TARGET][2]) == 131072
          && difference_unlimited(xc + 1, table_set.template_word[TARGET][0]) == 131070,
          "bench: worked values of d_11, high");
    xc = crosstalk_channel(table_set.coef[active_page], low_limit, TARGET);
    check(xc == -131069 && !saturates(crosstalk_unlimited(table_set.coef[active_page], low_over, TARGET), XC_BITS)
          && difference_unlimited(xc, table_set.template_word[TARGET][1]) == -131072
          && difference_unlimited(xc - 1, table_set.template_word[TARGET][1]) == -131073,
          "bench: worked values of d_11, low");

    phase("d_11 over each limit through its template, exactly at it, and in range without the template");
    loud_pixel(pixel_sets, -1, quiet);
    stream_pixel(1'b1, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 2, high_over);
    stream_pixel(1'b0, pixel_sets, 1'b1);
    loud_pixel(pixel_sets, -1, quiet);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 2, high_limit);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 0, high_over);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 1, low_over);
    stream_pixel(1'b0, pixel_sets, 1'b1);
    loud_pixel(pixel_sets, -1, quiet);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, 1, low_limit);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    loud_pixel(pixel_sets, -1, quiet);
    stream_pixel(1'b0, pixel_sets, 1'b0);
    run_saturation_plan(TARGET);
  endtask

  // --------------------------------------------------------------------------
  // Saturation case: sat_result
  // --------------------------------------------------------------------------

  // Sets whose d_3 = x3 + x4 - x5 - x6 takes the given value, within +-131070
  function automatic void difference_set(output sample_set_t samples, input int value);
    int magnitude;
    quiet_set(samples);
    magnitude = value < 0 ? -value : value;
    samples[3] = 16'd0;
    samples[4] = 16'd0;
    samples[5] = 16'd0;
    samples[6] = 16'd0;
    samples[value < 0 ? 5 : 3] = sample_t'(magnitude > 65535 ? 65535 : magnitude);
    samples[value < 0 ? 6 : 4] = sample_t'(magnitude > 65535 ? magnitude - 65535 : 0);
  endfunction

  // d_3 is bulk in sets 0 to 31, rest in set 32 and last in the pixel's last set
  function automatic void result_pixel(output sample_set_t pixel_sets [MAX_SETS],
                                       input int bulk, input int rest, input int last);
    for (int p = 0; p < MAX_SETS; p++)
      difference_set(pixel_sets[p], p < 32 ? bulk : (p == 32 ? rest : (p == frames.sets_per_pixel - 1 ? last : 0)));
  endfunction

  // A result of 24 bits needs more than 32 sets, so the case uses 34, and
  // its tables load in about 0.8 ms less than those of 64 sets. Row 3 of the
  // matrix is as in sat_difference, so xc_3 = d_3 = x3 + x4 - x5 - x6 (T = 0)
  // and neither saturates. W[3][p] is -2.0 for p up to 32 and 1.0 for
  // p = 33, so A_3 = -32768 S + 16384 d_33 with S the sum of d_3 over sets 0
  // to 32, and the result is exactly -2 S + d_33.
  //   S -4194303 (32 x -131070 - 63), d_33  1   result  8388607  limit
  //   S -4194303,                     d_33  2   result  8388608  saturates
  //   S  4194304 (32 x  131070 + 64), d_33  0   result -8388608  limit
  //   S  4194304,                     d_33 -1   result -8388609  saturates
  // Quiet pixels give 26000. The other channels sum 34 samples at W = 1.0,
  // at most 2228190.
  task automatic sat_result();
    localparam int TARGET = 3;
    localparam int SETS   = 34;
    sample_set_t pixel_sets [MAX_SETS];
    int          value;
    bit          saturated;

    start_saturation_run(SETS);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 4), 16'h4000);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 5), 16'hC000);
    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 6), 16'hC000);
    spi_tx.delete();
    for (int p = 0; p < SETS; p++)
      spi_tx.push_back(p < SETS - 1 ? 16'h8000 : 16'h4000);
    burst_write(TABLE_WEIGHT + 15'(TARGET * MAX_SETS));
    foreach (spi_tx[p])
      void'(table_set.write(TABLE_WEIGHT + 15'(TARGET * MAX_SETS + p), spi_tx[p], !active_page));
    open_saturation_run();

    phase("result_3 over each limit after rounding, and exactly at it, in 34-set pixels");
    quiet_pixel(pixel_sets);
    model_pixel(pixel_sets, TARGET, value, saturated);
    check(value == 26000 && !saturated, $sformatf("bench: quiet result_3 %0d", value));
    stream_pixel(1'b1, pixel_sets, 1'b0);

    result_pixel(pixel_sets, -131070, -63, 2);
    model_pixel(pixel_sets, TARGET, value, saturated);
    check(value == 8388607 && saturated, $sformatf("bench: result_3 over the high limit %0d", value));
    stream_pixel(1'b0, pixel_sets, 1'b1);

    quiet_pixel(pixel_sets);
    stream_pixel(1'b0, pixel_sets, 1'b0);

    result_pixel(pixel_sets, -131070, -63, 1);
    model_pixel(pixel_sets, TARGET, value, saturated);
    check(value == 8388607 && !saturated, $sformatf("bench: result_3 at the high limit %0d", value));
    stream_pixel(1'b0, pixel_sets, 1'b0);

    result_pixel(pixel_sets, 131070, 64, -1);
    model_pixel(pixel_sets, TARGET, value, saturated);
    check(value == -8388608 && saturated, $sformatf("bench: result_3 over the low limit %0d", value));
    stream_pixel(1'b0, pixel_sets, 1'b1);

    quiet_pixel(pixel_sets);
    stream_pixel(1'b0, pixel_sets, 1'b0);

    result_pixel(pixel_sets, 131070, 64, 0);
    model_pixel(pixel_sets, TARGET, value, saturated);
    check(value == -8388608 && !saturated, $sformatf("bench: result_3 at the low limit %0d", value));
    stream_pixel(1'b0, pixel_sets, 1'b0);
    run_saturation_plan(TARGET);
  endtask

  // --------------------------------------------------------------------------
  // Saturation case: sat_monitor
  // --------------------------------------------------------------------------

  // The tables of sat_result stay, so d_3 = x3 + x4 - x5 - x6 and pixels
  // have 34 sets. Sets of d_3 = 131070 and -131070 by turns give results in
  // range (-393210 on channel 3) and lag products of 131070^2, just under
  // 2^34, whose sign alternates from lag to lag. A line of four overscan
  // pixels adds 136 of them to S_0, which passes 2^47 with its 8193rd
  // product, in line 61. Every later set saturates again, so a clear after
  // line 61 must be followed by MON_OVERFLOW within 2 us, and a clear after
  // the run must hold. No sum can saturate before 8192 sets have reached
  // the monitor, which makes this the longest case of the run.
  task automatic sat_monitor();
    localparam int TARGET      = 3;
    localparam int SETS        = 34;
    localparam int LINE_LENGTH = 4;
    localparam int LINES       = 62;
    localparam int CLEAR_LINE  = 61;
    localparam int LINE_WORDS  = LINE_LENGTH * SETS * CHANNELS;
    sample_set_t pixel_sets [MAX_SETS];
    longint      base;
    logic [15:0] value;

    set_acquisition(1'b0);
    configure(SETS, LINE_LENGTH, 0, LINE_LENGTH - 1);
    set_acquisition(1'b1);
    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_MON_OVERFLOW);
    reg_write(REG_MON_CHANNEL, 16'(TARGET));
    reg_write(REG_MON_LINES, 16'(LINES));
    mon.channel = TARGET;
    mon.lines   = LINES;
    expect_flags(16'h0000, "before the saturating monitor run");
    reg_write(REG_COMMAND, COMMAND_MON_START);
    mon.start();
    monitor_on    = 1'b1;
    monitor_ended = 1'b0;

    phase($sformatf("monitor sums of channel %0d saturate in line %0d of %0d", TARGET, CLEAR_LINE, LINES));
    for (int p = 0; p < MAX_SETS; p++)
      difference_set(pixel_sets[p], p % 2 == 0 ? 131070 : -131070);
    base = adc_pushed;
    fork
      for (int line = 0; line < LINES; line++) begin
        wait (adc_queue.size() < LINE_WORDS);
        for (int pixel = 0; pixel < LINE_LENGTH; pixel++)
          stream_pixel(line == 0 && pixel == 0, pixel_sets, 1'b0);
      end
      begin
        wait (adc_sent >= base + CLEAR_LINE * LINE_WORDS);
        check(mon.overflow, $sformatf("bench: the model's sums do not saturate in %0d lines", CLEAR_LINE));
        expect_reg(REG_FLAGS, 16'd1 << FLAG_MON_OVERFLOW, "saturating monitor run");
        reg_write(REG_FLAGS, 16'd1 << FLAG_MON_OVERFLOW);
        wait_ns(2000.0);
        expect_reg(REG_FLAGS, 16'd1 << FLAG_MON_OVERFLOW, "2 us after a clear in a saturating monitor run");
        check(irq === 1'b1, "irq low after MON_OVERFLOW was cleared in a saturating monitor run");
      end
    join

    wait_adc_sent();
    wait_results();
    check(monitor_ended, "bench: saturating monitor run: the model's run did not end");
    monitor_on = 1'b0;
    reg_read(REG_STATUS, value);
    check(!value[STATUS_MON_RUNNING], $sformatf("STATUS %04h after the saturating monitor run", value));
    expect_reg(REG_FLAGS, (16'd1 << FLAG_MON_DONE) | (16'd1 << FLAG_MON_OVERFLOW), "saturating monitor run end");
    reg_write(REG_FLAGS, 16'd1 << FLAG_MON_DONE);
    check(irq === 1'b1, "irq low with MON_OVERFLOW set and unmasked");
    reg_write(REG_FLAGS, 16'd1 << FLAG_MON_OVERFLOW);
    expect_reg(REG_FLAGS, 16'h0000, "MON_OVERFLOW cleared after the saturating monitor run");
    check(irq === 1'b0, "irq high after MON_OVERFLOW was cleared after the run");
    expect_mon_sums("saturated sums");
    expect_flags(16'h0000, "saturated sums read");
    reg_write(REG_IRQ_MASK, 16'h0000);
  endtask

  // --------------------------------------------------------------------------
  // Run: saturation
  // --------------------------------------------------------------------------

  // Three cases in sequence: xc, d and the result over and at their limits,
  // each on its own channel and tables. The monitor's sums follow.
  // sat_monitor simulates 2.6 ms of input, which a timing run cannot finish
  // within its time-out, so runs with delays leave it out. Its flags run at
  // gate level without delays in the sign-off's netlist runs.
  task automatic run_saturation();
    sat_corrected();
    sat_difference();
    sat_result();
    if (with_delays)
      phase("sat_monitor: left out with delays, since its 2.6 ms of input outlast the timing run's time-out");
    else
      sat_monitor();
  endtask

  // --------------------------------------------------------------------------
  // Top sequence
  // --------------------------------------------------------------------------

  initial begin
    real value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("adc_ns=%f", value))
      adc_period = value;
    if ($value$plusargs("adc_phase=%f", value))
      adc_phase = value;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    with_delays = $test$plusargs("delays");

    rng       = new(seed);
    table_set = new();
    frames    = new();
    mon       = new();
    table_set.clear();

    fork
      run_core_clock();
      run_adc_clock();
      drive_adc_bus();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us in run %s", watchdog_us, test_name));
        finish_run();
      end
    join_none

    $display("run %s, seed %0d, clk %0.4f ns, adc_clk %0.4f ns", test_name, seed, clk_period, adc_period);
    if (with_delays) begin
      phase($sformatf("with delays: spi_mosi changes %0.1f ns after each rising edge of spi_sck", SPI_INPUT_MAX_NS));
      phase($sformatf("with delays: a quick release raises spi_cs_n %0.1f ns after the last rising edge",
                      SPI_CS_LAG_NS));
      phase($sformatf("with delays: the first transaction after rst_n waits %0d whole clk periods", SPI_ARM_CYCLES));
    end
    model_selfcheck();
    start_chip();

    case (test_name)
      "workload":    run_workload();
      "sets64":      run_sets64();
      "swaps":       run_swaps();
      "resets_spi":  run_resets_spi();
      "resets_data": run_resets_data();
      "bist":        run_bist();
      "bist_fault":  run_bist_fault();
      "monitor":     run_monitor();
      "spi":         run_spi();
      "strobes":     run_strobes();
      "test_mode":   run_test_mode();
      "saturation":  run_saturation();
      "model":       ;
      default:       fail($sformatf("no run named %s", test_name));
    endcase

    wait_cycles(300);
    check(expected.size() == 0, "results still expected at the end");
    check(unexpected == 0, "results that no pixel explains");
    finish_run();
  end

endmodule

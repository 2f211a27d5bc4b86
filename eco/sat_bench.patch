Testbench and model of release 1.1: the SAT flag in the model, byte 0 compared
whole, the run saturation, the monitor end bound in the run monitor, and
every byte of the test_mode run compared (interface sections 3.1, 6.3, 6.4).
Applied by make to a copy of model/, tb/ and design.json in build/eco/src.

diff --git a/design.json b/design.json
index 9c7873e..a211930 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=spi",
       "+test=strobes",
       "+test=test_mode",
-      "+test=bist_fault +sram_fault=u_tmpl_a +sram_fault_address=300 +sram_fault_bit=5 +sram_fault_value=0"
+      "+test=bist_fault +sram_fault=u_tmpl_a +sram_fault_address=300 +sram_fault_bit=5 +sram_fault_value=0",
+      "+test=saturation"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/ternion_model.sv b/model/ternion_model.sv
index 81f0d96..0710a75 100644
--- a/model/ternion_model.sv
+++ b/model/ternion_model.sv
@@ -87,6 +87,7 @@ package ternion_model;
   typedef word_t   position_t   [CHANNELS][MAX_SETS];
   typedef sample_t sample_set_t [CHANNELS];
   typedef int      channel_int_t [CHANNELS];
+  typedef bit      channel_bit_t [CHANNELS];
   typedef longint  channel_long_t [CHANNELS];
   typedef longint  lag_sum_t    [LAGS];
 
@@ -95,6 +96,7 @@ package ternion_model;
     int       value;
     bit       frame_start;
     bit       line_start;
+    bit       saturated;
   } result_t;
 
   // --------------------------------------------------------------------------
@@ -122,23 +124,39 @@ package ternion_model;
     return saturate(value, bits) != value;
   endfunction
 
+  // Each saturating step has a form before the limit, so that the SAT flag
+  // can tell a value that passed a limit from one that only reached it.
+
   // crosstalk removal, one output channel
-  function automatic int crosstalk_channel(matrix_t matrix, sample_set_t samples, int channel);
+  function automatic longint crosstalk_unlimited(matrix_t matrix, sample_set_t samples, int channel);
     longint sum;
     sum = 0;
     for (int k = 0; k < CHANNELS; k++)
       sum += longint'(matrix[channel][k]) * longint'({1'b0, samples[k]});
-    return int'(saturate(round_q14(sum), XC_BITS));
+    return round_q14(sum);
+  endfunction
+
+  function automatic int crosstalk_channel(matrix_t matrix, sample_set_t samples, int channel);
+    return int'(saturate(crosstalk_unlimited(matrix, samples, channel), XC_BITS));
   endfunction
 
-  function automatic void crosstalk(input matrix_t matrix, input sample_set_t samples, output channel_int_t xc);
-    for (int c = 0; c < CHANNELS; c++)
-      xc[c] = crosstalk_channel(matrix, samples, c);
+  function automatic void crosstalk(input matrix_t matrix, input sample_set_t samples,
+                                    output channel_int_t xc, output channel_bit_t saturated);
+    longint unlimited;
+    for (int c = 0; c < CHANNELS; c++) begin
+      unlimited    = crosstalk_unlimited(matrix, samples, c);
+      xc[c]        = int'(saturate(unlimited, XC_BITS));
+      saturated[c] = saturates(unlimited, XC_BITS);
+    end
   endfunction
 
   // template subtraction
+  function automatic longint difference_unlimited(int xc, word_t template_word);
+    return longint'(xc) - longint'(template_word);
+  endfunction
+
   function automatic int subtract_template(int xc, word_t template_word);
-    return int'(saturate(longint'(xc) - longint'(template_word), XC_BITS));
+    return int'(saturate(difference_unlimited(xc, template_word), XC_BITS));
   endfunction
 
   // weighted term of one set, added into the 40-bit pixel accumulator
@@ -150,6 +168,10 @@ package ternion_model;
     return int'(saturate(round_q14(accumulator), RESULT_BITS));
   endfunction
 
+  function automatic bit result_saturates(longint accumulator);
+    return saturates(round_q14(accumulator), RESULT_BITS);
+  endfunction
+
   // noise monitor sum step, 48-bit saturating
   function automatic longint monitor_add(longint sum, longint product, inout bit overflow);
     longint next;
@@ -167,7 +189,7 @@ package ternion_model;
     logic [23:0] value;
     value = result.value[23:0];
     case (index)
-      0:       return {2'b00, result.frame_start, result.line_start, 4'(result.channel)};
+      0:       return {1'b0, result.saturated, result.frame_start, result.line_start, 4'(result.channel)};
       1:       return value[23:16];
       2:       return value[15:8];
       default: return value[7:0];
@@ -175,8 +197,9 @@ package ternion_model;
   endfunction
 
   function automatic string result_text(result_t result);
-    return $sformatf("ch %0d value %0d frame %0b line %0b",
-                     result.channel, result.value, result.frame_start, result.line_start);
+    return $sformatf("ch %0d value %0d frame %0b line %0b sat %0b",
+                     result.channel, result.value, result.frame_start, result.line_start,
+                     result.saturated);
   endfunction
 
   // --------------------------------------------------------------------------
@@ -339,26 +362,37 @@ package ternion_model;
   // Pixel results
   // --------------------------------------------------------------------------
 
-  // Results of a framed pixel, with the difference values that feed the monitor.
+  // Results of a framed pixel with their SAT flags, and the difference values
+  // that feed the monitor. A flag collects every saturation of its channel in
+  // this pixel only.
   function automatic void pixel_results(input tables table_set, input framer frames,
                                         output channel_int_t value,
+                                        output channel_bit_t saturated,
                                         output int difference [MAX_SETS][CHANNELS]);
     channel_long_t accumulator;
     channel_int_t  xc;
+    channel_bit_t  xc_saturated;
+    longint        unlimited;
     bit            page;
 
     page = frames.pixel_page;
-    for (int c = 0; c < CHANNELS; c++)
+    for (int c = 0; c < CHANNELS; c++) begin
       accumulator[c] = 0;
+      saturated[c]   = 1'b0;
+    end
     for (int p = 0; p < frames.sets_per_pixel; p++) begin
-      crosstalk(table_set.coef[page], frames.pixel_sets[p], xc);
+      crosstalk(table_set.coef[page], frames.pixel_sets[p], xc, xc_saturated);
       for (int c = 0; c < CHANNELS; c++) begin
-        difference[p][c] = subtract_template(xc[c], table_set.template_word[c][p]);
-        accumulator[c] += weight_term(difference[p][c], table_set.weight[page][c][p]);
+        unlimited        = difference_unlimited(xc[c], table_set.template_word[c][p]);
+        difference[p][c] = int'(saturate(unlimited, XC_BITS));
+        saturated[c]     = saturated[c] | xc_saturated[c] | saturates(unlimited, XC_BITS);
+        accumulator[c]  += weight_term(difference[p][c], table_set.weight[page][c][p]);
       end
     end
-    for (int c = 0; c < CHANNELS; c++)
-      value[c] = pixel_result(accumulator[c]);
+    for (int c = 0; c < CHANNELS; c++) begin
+      value[c]     = pixel_result(accumulator[c]);
+      saturated[c] = saturated[c] | result_saturates(accumulator[c]);
+    end
   endfunction
 
   // --------------------------------------------------------------------------
diff --git a/tb/ternion_tb.sv b/tb/ternion_tb.sv
index 81c2350..d3c9a2f 100644
--- a/tb/ternion_tb.sv
+++ b/tb/ternion_tb.sv
@@ -119,6 +119,7 @@ module ternion_tb;
   endfunction
 
   task automatic finish_run();
+    $display("simulated %0.1f us", $realtime / 1000.0);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -198,6 +199,13 @@ module ternion_tb;
 
   expect_t expected [$];
 
+  typedef struct {
+    result_t result;
+    int      pixel;
+  } received_t;
+
+  received_t received [$];
+
   int      pixel_choice      = 0;
   int      pixels_carried    = 0;
   longint  samples_carried   = 0;
@@ -208,31 +216,35 @@ module ternion_tb;
   function automatic void expect_pixel();
     channel_int_t value;
     channel_int_t other_value;
+    channel_bit_t saturated;
+    channel_bit_t other_saturated;
     int           difference [MAX_SETS][CHANNELS];
     int           other_difference [MAX_SETS][CHANNELS];
     bit           ambiguous;
 
     ambiguous = pixel_race;
-    pixel_results(table_set, frames, value, difference);
+    pixel_results(table_set, frames, value, saturated, difference);
     if (ambiguous) begin
       frames.pixel_page = !frames.pixel_page;
-      pixel_results(table_set, frames, other_value, other_difference);
+      pixel_results(table_set, frames, other_value, other_saturated, other_difference);
       frames.pixel_page = !frames.pixel_page;
     end
 
     for (int c = 0; c < CHANNELS; c++) begin
       expect_t entry;
-      entry.result.channel     = c;
-      entry.result.value       = value[c];
-      entry.result.frame_start = frames.pixel_frame_start;
-      entry.result.line_start  = frames.pixel_line_start;
-      entry.alternate          = entry.result;
-      entry.alternate.value    = ambiguous ? other_value[c] : value[c];
-      entry.has_alternate      = ambiguous;
-      entry.optional           = pixel_optional;
-      entry.pixel              = pixel_count;
-      entry.samples            = frames.sets_per_pixel * CHANNELS;
-      entry.last_low           = $realtime;
+      entry.result.channel      = c;
+      entry.result.value        = value[c];
+      entry.result.frame_start  = frames.pixel_frame_start;
+      entry.result.line_start   = frames.pixel_line_start;
+      entry.result.saturated    = saturated[c];
+      entry.alternate           = entry.result;
+      entry.alternate.value     = ambiguous ? other_value[c] : value[c];
+      entry.alternate.saturated = ambiguous ? other_saturated[c] : saturated[c];
+      entry.has_alternate       = ambiguous;
+      entry.optional            = pixel_optional;
+      entry.pixel               = pixel_count;
+      entry.samples             = frames.sets_per_pixel * CHANNELS;
+      entry.last_low            = $realtime;
       expected.push_back(entry);
     end
 
@@ -385,7 +397,8 @@ module ternion_tb;
 
   function automatic bit same_result(result_t a, result_t b);
     return a.channel == b.channel && a.value == b.value
-        && a.frame_start == b.frame_start && a.line_start == b.line_start;
+        && a.frame_start == b.frame_start && a.line_start == b.line_start
+        && a.saturated == b.saturated;
   endfunction
 
   function automatic void drop_front_pixel();
@@ -419,6 +432,7 @@ module ternion_tb;
 
     void'(expected.pop_front());
     results_checked++;
+    received.push_back('{result: got, pixel: entry.pixel});
     if (entry.result.channel == 0)
       pixel_choice = primary ? 1 : (other ? 2 : 0);
     if (pixel_choice == 1 && !primary)
@@ -428,7 +442,8 @@ module ternion_tb;
     if (pixel_choice == 0) begin
       fail($sformatf("pixel %0d: got %s, expected %s%s", entry.pixel, result_text(got),
                      result_text(entry.result),
-                     entry.has_alternate ? $sformatf(" or value %0d", entry.alternate.value) : ""));
+                     entry.has_alternate ? $sformatf(" or value %0d sat %0b", entry.alternate.value,
+                                                     entry.alternate.saturated) : ""));
       pixel_choice = 3;
     end
 
@@ -467,9 +482,10 @@ module ternion_tb;
         if (byte_index == 4) begin
           result_t got;
           byte_index = 0;
-          if (byte_buffer[0][7:6] !== 2'b00)
-            fail($sformatf("result byte 0 is %02h", byte_buffer[0]));
+          if (byte_buffer[0][7] !== 1'b0)
+            fail($sformatf("result byte 0 is %02h, bit 7 set", byte_buffer[0]));
           got.channel     = int'(byte_buffer[0][3:0]);
+          got.saturated   = byte_buffer[0][6];
           got.frame_start = byte_buffer[0][5];
           got.line_start  = byte_buffer[0][4];
           got.value       = int'(signed'({byte_buffer[1], byte_buffer[2], byte_buffer[3]}));
@@ -855,6 +871,18 @@ module ternion_tb;
     check(pixel_result(64'sd24576) == 2, "model: 1.5 rounds to 2");
     check(pixel_result(-64'sd24576) == -1, "model: -1.5 rounds to -1");
 
+    // SAT is taken past a limit and not at it
+    check(!saturates(131071, XC_BITS) && saturates(131072, XC_BITS)
+          && !saturates(-131072, XC_BITS) && saturates(-131073, XC_BITS), "model: 18-bit limits");
+    check(!result_saturates(64'sd137438945279) && result_saturates(64'sd137438945280),
+          "model: result high limit after rounding");
+    check(!result_saturates(-64'sd137438961664) && result_saturates(-64'sd137438961665),
+          "model: result low limit after rounding");
+    for (int k = 0; k < CHANNELS; k++)
+      samples[k] = 16'hFFFF;
+    check(crosstalk_unlimited(matrix, samples, 1) == 64'sd2097056, "model: crosstalk before the limit");
+    check(difference_unlimited(131071, -16'sd1) == 64'sd131072, "model: difference before the limit");
+
     // lag sums of a run 3, -2, 5 then a new line with 4: S0 = 54, S1 = -16, S2 = 15
     lag_model = new();
     lag_model.lines = 2;
@@ -1575,6 +1603,153 @@ module ternion_tb;
     $display("lag sums: S0 %0d S1 %0d S15 %0d", mon.sum[0], mon.sum[1], mon.sum[15]);
     check(!mon.overflow, "bench: monitor overflow in a short run");
     expect_flags(16'h0000, "monitor read");
+    monitor_end_cases();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Monitor end
+  // --------------------------------------------------------------------------
+
+  // The 64-cycle count runs from a sample's low byte at the pins to the rise
+  // of irq, less the minimum input path, which bounds from above the time
+  // from that sample leaving the FIFO to irq. The 24-cycle count runs from
+  // the adc_clk edge that captures a sample, which the pins show. irq may
+  // follow FLAGS by two cycles, which both limits at the pin allow for.
+  localparam int MONITOR_END_CYCLES       = 64;
+  localparam int MONITOR_FOLLOWING_CYCLES = 24;
+  localparam int IRQ_CYCLES               = 2;
+
+  int monitor_end_max       = 0;
+  int monitor_following_max = 0;
+
+  // One monitor run of the given lines on a frame of one line more, timed at
+  // the irq pin against the last sample of the last overscan pixel and the
+  // adc_clk edge that captures the last sample of the set after it. Without
+  // a gap the bus runs at its full rate and the end is also checked against
+  // the overscan pixel. With a gap the bus pauses after the last overscan
+  // pixel and the run must wait for the next set. The 16 cycles from that
+  // set leaving the FIFO are not checked at the pin, because its samples may
+  // wait between the pins and the FIFO's output for longer than the minimum
+  // input path, by an amount the pins do not show. The tables are those
+  // already on the active page.
+  task automatic monitor_end_case(int line_length, int overscan_first, int overscan_last, int lines, int gap);
+    localparam int SETS = 4;
+    int      last_pixel;
+    longint  base;
+    longint  last_words;
+    longint  next_words;
+    realtime last_time;
+    realtime capture_time;
+    realtime irq_time;
+    logic    irq_at_last;
+    logic    irq_at_next;
+    int      end_cycles;
+    int      following_cycles;
+    logic [15:0] value;
+
+    if (acquiring) begin
+      wait_adc_sent();
+      wait_results();
+      set_acquisition(1'b0);
+    end
+    configure(SETS, line_length, overscan_first, overscan_last);
+    set_acquisition(1'b1);
+    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_MON_DONE);
+    reg_write(REG_MON_CHANNEL, 16'd9);
+    reg_write(REG_MON_LINES, 16'(lines));
+    mon.channel = 9;
+    mon.lines   = lines;
+    expect_flags(16'h0000, "before the monitor run");
+    reg_write(REG_COMMAND, COMMAND_MON_START);
+    mon.start();
+    monitor_on    = 1'b1;
+    monitor_ended = 1'b0;
+    wait_cycles(20);
+    check(irq === 1'b0, "irq before the monitor run ends");
+
+    // The run starts with the frame's first pixel, so its last overscan
+    // pixel is column overscan_last of line lines-1.
+    wait_adc_sent();
+    base       = adc_sent;
+    last_pixel = (lines - 1) * line_length + overscan_last;
+    last_words = (last_pixel + 1) * SETS * CHANNELS;
+    next_words = last_words + longint'(gap + CHANNELS);
+    for (int pixel = 0; pixel < (lines + 1) * line_length; pixel++) begin
+      push_pixel(pixel == 0, SETS);
+      if (pixel == last_pixel)
+        push_gap(gap);
+    end
+
+    fork
+      begin
+        wait (adc_sent >= base + last_words);
+        last_time   = $realtime;
+        irq_at_last = irq;
+      end
+      begin
+        wait (adc_sent >= base + next_words);
+        @(posedge adc_clk);
+        capture_time = $realtime;
+        irq_at_next  = irq;
+      end
+      begin
+        fork
+          wait (irq === 1'b1);
+          wait_ns(200000.0);
+        join_any
+        irq_time = $realtime;
+      end
+    join
+
+    end_cycles = $rtoi($ceil((irq_time - last_time) / clk_period)) - MIN_INPUT_PATH_CYCLES;
+    following_cycles = $rtoi($ceil((irq_time - capture_time) / clk_period));
+    $display("overscan %0d to %0d of %0d, %0d lines, gap %0d: irq %0d cycles after the last overscan sample,",
+             overscan_first, overscan_last, line_length, lines, gap, end_cycles);
+    $display("  %0d after the capture of the set that follows", following_cycles);
+    check(irq === 1'b1, "MON_DONE never reached irq");
+    check(irq_at_last === 1'b0, "monitor run ended before its last overscan pixel was complete");
+    check(irq_at_next === 1'b0, "monitor run ended before the set after its last overscan pixel arrived");
+    if (gap == 0) begin
+      check(end_cycles <= MONITOR_END_CYCLES + IRQ_CYCLES,
+            $sformatf("irq rose %0d cycles after the last overscan sample left the FIFO, limit %0d",
+                      end_cycles, MONITOR_END_CYCLES + IRQ_CYCLES));
+      if (end_cycles > monitor_end_max)
+        monitor_end_max = end_cycles;
+    end
+    check(following_cycles <= MONITOR_FOLLOWING_CYCLES + IRQ_CYCLES,
+          $sformatf("irq rose %0d cycles after the capture of the set that follows, limit %0d",
+                    following_cycles, MONITOR_FOLLOWING_CYCLES + IRQ_CYCLES));
+    if (following_cycles > monitor_following_max)
+      monitor_following_max = following_cycles;
+
+    wait_adc_sent();
+    wait_results();
+    check(monitor_ended, "bench: monitor run did not end in the stream");
+    monitor_on = 1'b0;
+    reg_read(REG_STATUS, value);
+    check(!value[STATUS_MON_RUNNING], $sformatf("STATUS %04h after the monitor run", value));
+    expect_flags(16'd1 << FLAG_MON_DONE, "monitor end");
+    wait_cycles(4);
+    check(irq === 1'b0, "irq after clearing MON_DONE");
+    spi_transfer(1'b1, TABLE_MON_SUM, 4 * LAGS);
+    check(spi_rx.size() == 4 * LAGS, "sum read length");
+    for (int i = 0; i < spi_rx.size(); i++)
+      if (spi_rx[i] !== mon.read_word(i))
+        fail($sformatf("MON_SUM word %0d (lag %0d) reads %04h, model %04h", i, i / 4,
+                       spi_rx[i], mon.read_word(i)));
+    expect_flags(16'h0000, "monitor sums");
+  endtask
+
+  task automatic monitor_end_cases();
+    phase("full rate, overscan in the middle of the line: the next set belongs to the same line");
+    monitor_end_case(8, 2, 3, 2, 0);
+    phase("full rate, overscan at the end of the line: the next set starts the following line");
+    monitor_end_case(8, 6, 7, 1, 0);
+    phase("bus paused after the last overscan pixel: the run ends with the next set");
+    monitor_end_case(8, 2, 3, 1, 200);
+    monitor_end_case(8, 6, 7, 2, 200);
+    $display("FIGURE monitor_end_cycles %0d", monitor_end_max);
+    $display("FIGURE monitor_end_following_cycles %0d", monitor_following_max);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1825,13 +2000,53 @@ module ternion_tb;
   // Run: test_mode
   // --------------------------------------------------------------------------
 
+  localparam logic [15:0] TEST_MODE_LEVEL = 16'd23456;
+
+  sample_t    test_samples [$];
+  logic [7:0] test_bytes [$];
+
+  // Set 0 is random and every later sample holds one level (see run_test_mode)
+  function automatic void draw_test_samples(int count);
+    test_samples.delete();
+    for (int i = 0; i < count; i++)
+      test_samples.push_back(i < CHANNELS ? sample_t'(rng.next()) : TEST_MODE_LEVEL);
+  endfunction
+
+  // The model's bytes of the pixel whose first sample carries both strobes
+  function automatic void expect_test_pixel();
+    framer        stream;
+    channel_int_t value;
+    channel_bit_t saturated;
+    int           difference [MAX_SETS][CHANNELS];
+    result_t      result;
+    bit           done;
+
+    stream = new();
+    stream.sets_per_pixel = frames.sets_per_pixel;
+    done = 1'b0;
+    for (int i = 0; i < test_samples.size() && !done; i++)
+      done = stream.push(test_samples[i], i == 0, i == 0, active_page) == FRAME_DONE;
+    pixel_results(table_set, stream, value, saturated, difference);
+
+    test_bytes.delete();
+    for (int c = 0; c < CHANNELS; c++) begin
+      result.channel     = c;
+      result.value       = value[c];
+      result.frame_start = 1'b1;
+      result.line_start  = 1'b1;
+      result.saturated   = saturated[c];
+      for (int b = 0; b < 4; b++)
+        test_bytes.push_back(result_byte(result, b));
+    end
+  endfunction
+
   // In test mode adc_clk_int is clk, so the bus carries one sample per clk
   // cycle: the high byte and strobes after the rising edge, the low byte
   // after the falling edge.
-  task automatic drive_clk_samples(int count);
-    for (int i = 0; i < count; i++) begin
+  task automatic drive_clk_samples();
+    foreach (test_samples[i]) begin
       sample_t sample;
-      sample = sample_t'(rng.next());
+      sample = test_samples[i];
       @(posedge clk);
       #(1.0);
       adc_data  = sample[15:8];
@@ -1853,11 +2068,12 @@ module ternion_tb;
     repeat (cycles) begin
       @(negedge clk);
       if (out_valid === 1'b1) begin
-        if (bytes % 4 == 0) begin
-          check(out_data === {4'b0011, 4'(results)},
-                $sformatf("test mode: byte 0 of result %0d is %02h", results, out_data));
+        if (bytes % 4 == 0)
           results++;
-        end
+        if (bytes < test_bytes.size())
+          check(out_data === test_bytes[bytes],
+                $sformatf("test mode: byte %0d of result %0d is %02h, model %02h", bytes % 4, bytes / 4,
+                          out_data, test_bytes[bytes]));
         bytes++;
       end
     end
@@ -1866,13 +2082,24 @@ module ternion_tb;
   // With test_mode high every reset comes straight from rst_n, so the soft
   // reset no longer holds the data path or the ADC capture, and the sample
   // launched right after test_mode rises is taken. Samples arrive at the clk
-  // rate, twice what the array takes, so the input FIFO overflows and the
-  // values of the pixel are not checked.
+  // rate, twice what the array takes, so the input FIFO overflows during the
+  // pixel. Set 0 enters the empty FIFO whole and every later sample holds
+  // one level, so the pixel's sets are the same whichever samples are lost,
+  // and every byte is compared with the model. The results of a pixel that
+  // loses a sample are declared not valid, so this asks more of the chip: a
+  // lost sample must simply be missing.
   task automatic run_test_mode();
     logic [15:0] value;
     int          bytes;
     int          results;
 
+    configure(4, 16, 1, 0);
+    load_shadow(4, 1'b0);
+    load_templates(4, 1'b0);
+    swap_now();
+    draw_test_samples(400);
+    expect_test_pixel();
+
     phase("soft reset with acquisition enabled and adc_clk stopped");
     reg_write(REG_CONTROL, CONTROL_ACQ_EN | CONTROL_SOFT_RESET);
     @(negedge adc_clk);
@@ -1887,7 +2114,7 @@ module ternion_tb;
     #(1.0);
     test_mode = 1'b1;
     fork
-      drive_clk_samples(400);
+      drive_clk_samples();
       watch_clk_output(600, bytes, results);
     join
     check(bytes == 4 * CHANNELS && results == CHANNELS,
@@ -1907,6 +2134,397 @@ module ternion_tb;
     output_live = 1'b1;
   endtask
 
+  // --------------------------------------------------------------------------
+  // Saturation cases
+  // --------------------------------------------------------------------------
+
+  // Identity matrix, zero templates and unit weights on every channel, so
+  // that no channel saturates until a run changes its own tables.
+  task automatic load_plain_tables(int sets);
+    bit shadow;
+    shadow = !active_page;
+    spi_tx.delete();
+    for (int c = 0; c < CHANNELS; c++)
+      for (int k = 0; k < CHANNELS; k++)
+        spi_tx.push_back(c == k ? 16'h4000 : 16'h0000);
+    burst_write(TABLE_COEF);
+    foreach (spi_tx[i])
+      void'(table_set.write(TABLE_COEF + 15'(i), spi_tx[i], shadow));
+    for (int c = 0; c < CHANNELS; c++) begin
+      logic [14:0] base;
+      spi_tx.delete();
+      for (int p = 0; p < sets; p++)
+        spi_tx.push_back(16'h0000);
+      base = TABLE_TEMPLATE + 15'(c * MAX_SETS);
+      burst_write(base);
+      foreach (spi_tx[i])
+        void'(table_set.write(base + 15'(i), spi_tx[i], 1'b0));
+      for (int p = 0; p < sets; p++)
+        spi_tx[p] = 16'h4000;
+      base = TABLE_WEIGHT + 15'(c * MAX_SETS);
+      burst_write(base);
+      foreach (spi_tx[i])
+        void'(table_set.write(base + 15'(i), spi_tx[i], shadow));
+    end
+  endtask
+
+  // COEF and WEIGHT words go to the shadow page
+  task automatic table_word(logic [14:0] address, logic [15:0] value);
+    reg_write(address, value);
+    void'(table_set.write(address, value, !active_page));
+  endtask
+
+  bit saturation_plan [$];
+  int saturation_first;
+
+  task automatic start_saturation_run(int sets);
+    if (acquiring)
+      set_acquisition(1'b0);
+    configure(sets, 16, 1, 0);
+    load_plain_tables(sets);
+  endtask
+
+  // After the run's own table words: the pages swap and pixels may follow.
+  task automatic open_saturation_run();
+    swap_now();
+    set_acquisition(1'b1);
+    wait_cycles(20);
+    received.delete();
+    pixels_carried = 0;
+    saturation_plan.delete();
+    saturation_first = pixel_count + 1;
+  endtask
+
+  // Every channel at a mid-scale level of its own
+  function automatic void quiet_set(output sample_set_t samples);
+    for (int c = 0; c < CHANNELS; c++)
+      samples[c] = sample_t'(20000 + 100 * c);
+  endfunction
+
+  function automatic void quiet_pixel(output sample_set_t pixel_sets [MAX_SETS]);
+    for (int p = 0; p < MAX_SETS; p++)
+      quiet_set(pixel_sets[p]);
+  endfunction
+
+  // Quiet sets with one loud set, none for a position of -1
+  function automatic void loud_pixel(output sample_set_t pixel_sets [MAX_SETS], input int position,
+                                     input sample_set_t loud);
+    quiet_pixel(pixel_sets);
+    if (position >= 0)
+      pixel_sets[position] = loud;
+  endfunction
+
+  // Queues a pixel and whether its target channel must show SAT
+  function automatic void stream_pixel(bit frame, sample_set_t pixel_sets [MAX_SETS], bit flagged);
+    for (int p = 0; p < frames.sets_per_pixel; p++)
+      for (int c = 0; c < CHANNELS; c++)
+        push_word(pixel_sets[p][c], frame && p == 0 && c == 0, p == 0 && c == 0);
+    saturation_plan.push_back(flagged);
+  endfunction
+
+  // The model's result of one channel for a pixel on the active page
+  function automatic void model_pixel(sample_set_t pixel_sets [MAX_SETS], int channel,
+                                      output int value, output bit saturated);
+    framer        stream;
+    channel_int_t values;
+    channel_bit_t flags;
+    int           difference [MAX_SETS][CHANNELS];
+    stream = new();
+    stream.sets_per_pixel = frames.sets_per_pixel;
+    for (int p = 0; p < stream.sets_per_pixel; p++)
+      for (int c = 0; c < CHANNELS; c++)
+        void'(stream.push(pixel_sets[p][c], p == 0 && c == 0, p == 0 && c == 0, active_page));
+    pixel_results(table_set, stream, values, flags, difference);
+    value     = values[channel];
+    saturated = flags[channel];
+  endfunction
+
+  // Streams the planned pixels at the full bus rate and checks SAT in every
+  // result: set on the target channel in the pixels planned so, clear in
+  // every other result.
+  task automatic run_saturation_plan(int target);
+    int found;
+
+    wait_adc_sent();
+    wait_results();
+    check(pixels_carried == saturation_plan.size(),
+          $sformatf("%0d of %0d pixels carried", pixels_carried, saturation_plan.size()));
+
+    foreach (saturation_plan[i]) begin
+      found = 0;
+      foreach (received[r])
+        if (received[r].pixel == saturation_first + i) begin
+          result_t got;
+          bit      wanted;
+          got    = received[r].result;
+          wanted = saturation_plan[i] && got.channel == target;
+          found++;
+          if (got.saturated !== wanted)
+            fail($sformatf("pixel %0d of the run, channel %0d: SAT %0b, expected %0b (value %0d)",
+                           i, got.channel, got.saturated, wanted, got.value));
+          if (got.channel == target)
+            $display("pixel %0d: channel %0d value %0d SAT %0b", i, target, got.value, got.saturated);
+        end
+      check(found == CHANNELS, $sformatf("pixel %0d of the run: %0d results", i, found));
+    end
+    expect_flags(16'h0000, "saturation run");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Saturation case: sat_corrected
+  // --------------------------------------------------------------------------
+
+  // Row 5 of the matrix holds 32767, 4, -32768 and -4 on inputs 5 to 8, so
+  //   acc_5 = 32767 x5 + 4 x6 - 32768 x7 - 4 x8
+  //   x5 65535, x6 22527   acc  2147475453  xc  131071  limit
+  //   x5 65535, x6 22528   acc  2147475457  xc  131072  saturates
+  //   x7 65535, x8 10240   acc -2147491840  xc -131072  limit
+  //   x7 65535, x8 10241   acc -2147491844  xc -131073  saturates
+  // Quiet sets give xc_5 = -401. With T = 0 and W = 1.0 on four sets, d and
+  // the result of channel 5 stay in range.
+  task automatic sat_corrected();
+    localparam int TARGET = 5;
+    sample_set_t high_limit;
+    sample_set_t high_over;
+    sample_set_t low_limit;
+    sample_set_t low_over;
+    sample_set_t quiet;
+    sample_set_t pixel_sets [MAX_SETS];
+
+    start_saturation_run(4);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 5), 16'h7FFF);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 6), 16'h0004);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 7), 16'h8000);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 8), 16'hFFFC);
+    open_saturation_run();
+
+    quiet_set(quiet);
+    high_limit    = quiet;
+    high_limit[5] = 16'd65535;
+    high_limit[6] = 16'd22527;
+    high_limit[7] = 16'd0;
+    high_limit[8] = 16'd0;
+    high_over     = high_limit;
+    high_over[6]  = 16'd22528;
+    low_limit     = quiet;
+    low_limit[5]  = 16'd0;
+    low_limit[6]  = 16'd0;
+    low_limit[7]  = 16'd65535;
+    low_limit[8]  = 16'd10240;
+    low_over      = low_limit;
+    low_over[8]   = 16'd10241;
+
+    check(crosstalk_unlimited(table_set.coef[active_page], high_limit, TARGET) == 131071
+          && crosstalk_unlimited(table_set.coef[active_page], high_over, TARGET) == 131072
+          && crosstalk_unlimited(table_set.coef[active_page], low_limit, TARGET) == -131072
+          && crosstalk_unlimited(table_set.coef[active_page], low_over, TARGET) == -131073
+          && crosstalk_unlimited(table_set.coef[active_page], quiet, TARGET) == -401,
+          "bench: worked values of xc_5");
+
+    phase("xc_5 over each limit in the last and the first set, and exactly at it");
+    loud_pixel(pixel_sets, -1, quiet);
+    stream_pixel(1'b1, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 3, high_over);
+    stream_pixel(1'b0, pixel_sets, 1'b1);
+    loud_pixel(pixel_sets, -1, quiet);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 3, high_limit);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 0, low_over);
+    stream_pixel(1'b0, pixel_sets, 1'b1);
+    loud_pixel(pixel_sets, -1, quiet);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 0, low_limit);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, -1, quiet);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    run_saturation_plan(TARGET);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Saturation case: sat_difference
+  // --------------------------------------------------------------------------
+
+  // Row 11 of the matrix holds 1.0, 1.0, -1.0 and -1.0 on inputs 11 to 14, so
+  // xc_11 = x11 + x12 - x13 - x14 exactly and stays within +-131070. The
+  // templates of channel 11 are 3 in set 1 and -2 in set 2, 0 elsewhere.
+  //   x11 x12 65535 65534, set 2   xc  131069  d  131071  limit
+  //   x11 x12 65535 65535, set 2   xc  131070  d  131072  saturates
+  //   x11 x12 65535 65535, set 0   xc  131070  d  131070  in range
+  //   x13 x14 65535 65534, set 1   xc -131069  d -131072  limit
+  //   x13 x14 65535 65535, set 1   xc -131070  d -131073  saturates
+  // Quiet sets give xc_11 = -400, and W = 1.0 on four sets keeps the result
+  // in range.
+  task automatic sat_difference();
+    localparam int TARGET = 11;
+    sample_set_t high_limit;
+    sample_set_t high_over;
+    sample_set_t low_limit;
+    sample_set_t low_over;
+    sample_set_t quiet;
+    sample_set_t pixel_sets [MAX_SETS];
+    int          xc;
+
+    start_saturation_run(4);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 11), 16'h4000);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 12), 16'h4000);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 13), 16'hC000);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 14), 16'hC000);
+    table_word(TABLE_TEMPLATE + 15'(TARGET * MAX_SETS + 1), 16'd3);
+    table_word(TABLE_TEMPLATE + 15'(TARGET * MAX_SETS + 2), -16'sd2);
+    open_saturation_run();
+
+    quiet_set(quiet);
+    high_limit     = quiet;
+    high_limit[11] = 16'd65535;
+    high_limit[12] = 16'd65534;
+    high_limit[13] = 16'd0;
+    high_limit[14] = 16'd0;
+    high_over      = high_limit;
+    high_over[12]  = 16'd65535;
+    low_limit      = quiet;
+    low_limit[11]  = 16'd0;
+    low_limit[12]  = 16'd0;
+    low_limit[13]  = 16'd65535;
+    low_limit[14]  = 16'd65534;
+    low_over       = low_limit;
+    low_over[14]   = 16'd65535;
+
+    xc = crosstalk_channel(table_set.coef[active_page], high_limit, TARGET);
+    check(xc == 131069 && !saturates(crosstalk_unlimited(table_set.coef[active_page], high_over, TARGET), XC_BITS)
+          && difference_unlimited(xc, table_set.template_word[TARGET][2]) == 131071
+          && difference_unlimited(xc + 1, table_set.template_word[TARGET][2]) == 131072
+          && difference_unlimited(xc + 1, table_set.template_word[TARGET][0]) == 131070,
+          "bench: worked values of d_11, high");
+    xc = crosstalk_channel(table_set.coef[active_page], low_limit, TARGET);
+    check(xc == -131069 && !saturates(crosstalk_unlimited(table_set.coef[active_page], low_over, TARGET), XC_BITS)
+          && difference_unlimited(xc, table_set.template_word[TARGET][1]) == -131072
+          && difference_unlimited(xc - 1, table_set.template_word[TARGET][1]) == -131073,
+          "bench: worked values of d_11, low");
+
+    phase("d_11 over each limit through its template, exactly at it, and in range without the template");
+    loud_pixel(pixel_sets, -1, quiet);
+    stream_pixel(1'b1, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 2, high_over);
+    stream_pixel(1'b0, pixel_sets, 1'b1);
+    loud_pixel(pixel_sets, -1, quiet);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 2, high_limit);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 0, high_over);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 1, low_over);
+    stream_pixel(1'b0, pixel_sets, 1'b1);
+    loud_pixel(pixel_sets, -1, quiet);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, 1, low_limit);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    loud_pixel(pixel_sets, -1, quiet);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    run_saturation_plan(TARGET);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Saturation case: sat_result
+  // --------------------------------------------------------------------------
+
+  // Sets whose d_3 = x3 + x4 - x5 - x6 takes the given value, within +-131070
+  function automatic void difference_set(output sample_set_t samples, input int value);
+    int magnitude;
+    quiet_set(samples);
+    magnitude = value < 0 ? -value : value;
+    samples[3] = 16'd0;
+    samples[4] = 16'd0;
+    samples[5] = 16'd0;
+    samples[6] = 16'd0;
+    samples[value < 0 ? 5 : 3] = sample_t'(magnitude > 65535 ? 65535 : magnitude);
+    samples[value < 0 ? 6 : 4] = sample_t'(magnitude > 65535 ? magnitude - 65535 : 0);
+  endfunction
+
+  // d_3 is bulk in sets 0 to 31, rest in set 32 and last in the pixel's last set
+  function automatic void result_pixel(output sample_set_t pixel_sets [MAX_SETS],
+                                       input int bulk, input int rest, input int last);
+    for (int p = 0; p < MAX_SETS; p++)
+      difference_set(pixel_sets[p], p < 32 ? bulk : (p == 32 ? rest : (p == frames.sets_per_pixel - 1 ? last : 0)));
+  endfunction
+
+  // A result of 24 bits needs more than 32 sets, so the case uses 34, and
+  // its tables load in about 0.8 ms less than those of 64 sets. Row 3 of the
+  // matrix is as in sat_difference, so xc_3 = d_3 = x3 + x4 - x5 - x6 (T = 0)
+  // and neither saturates. W[3][p] is -2.0 for p up to 32 and 1.0 for
+  // p = 33, so A_3 = -32768 S + 16384 d_33 with S the sum of d_3 over sets 0
+  // to 32, and the result is exactly -2 S + d_33.
+  //   S -4194303 (32 x -131070 - 63), d_33  1   result  8388607  limit
+  //   S -4194303,                     d_33  2   result  8388608  saturates
+  //   S  4194304 (32 x  131070 + 64), d_33  0   result -8388608  limit
+  //   S  4194304,                     d_33 -1   result -8388609  saturates
+  // Quiet pixels give 26000. The other channels sum 34 samples at W = 1.0,
+  // at most 2228190.
+  task automatic sat_result();
+    localparam int TARGET = 3;
+    localparam int SETS   = 34;
+    sample_set_t pixel_sets [MAX_SETS];
+    int          value;
+    bit          saturated;
+
+    start_saturation_run(SETS);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 4), 16'h4000);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 5), 16'hC000);
+    table_word(TABLE_COEF + 15'(TARGET * CHANNELS + 6), 16'hC000);
+    spi_tx.delete();
+    for (int p = 0; p < SETS; p++)
+      spi_tx.push_back(p < SETS - 1 ? 16'h8000 : 16'h4000);
+    burst_write(TABLE_WEIGHT + 15'(TARGET * MAX_SETS));
+    foreach (spi_tx[p])
+      void'(table_set.write(TABLE_WEIGHT + 15'(TARGET * MAX_SETS + p), spi_tx[p], !active_page));
+    open_saturation_run();
+
+    phase("result_3 over each limit after rounding, and exactly at it, in 34-set pixels");
+    quiet_pixel(pixel_sets);
+    model_pixel(pixel_sets, TARGET, value, saturated);
+    check(value == 26000 && !saturated, $sformatf("bench: quiet result_3 %0d", value));
+    stream_pixel(1'b1, pixel_sets, 1'b0);
+
+    result_pixel(pixel_sets, -131070, -63, 2);
+    model_pixel(pixel_sets, TARGET, value, saturated);
+    check(value == 8388607 && saturated, $sformatf("bench: result_3 over the high limit %0d", value));
+    stream_pixel(1'b0, pixel_sets, 1'b1);
+
+    quiet_pixel(pixel_sets);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+
+    result_pixel(pixel_sets, -131070, -63, 1);
+    model_pixel(pixel_sets, TARGET, value, saturated);
+    check(value == 8388607 && !saturated, $sformatf("bench: result_3 at the high limit %0d", value));
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+
+    result_pixel(pixel_sets, 131070, 64, -1);
+    model_pixel(pixel_sets, TARGET, value, saturated);
+    check(value == -8388608 && saturated, $sformatf("bench: result_3 over the low limit %0d", value));
+    stream_pixel(1'b0, pixel_sets, 1'b1);
+
+    quiet_pixel(pixel_sets);
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+
+    result_pixel(pixel_sets, 131070, 64, 0);
+    model_pixel(pixel_sets, TARGET, value, saturated);
+    check(value == -8388608 && !saturated, $sformatf("bench: result_3 at the low limit %0d", value));
+    stream_pixel(1'b0, pixel_sets, 1'b0);
+    run_saturation_plan(TARGET);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Run: saturation
+  // --------------------------------------------------------------------------
+
+  // Three cases in sequence: xc, d and the result over and at their limits,
+  // each on its own channel and tables.
+  task automatic run_saturation();
+    sat_corrected();
+    sat_difference();
+    sat_result();
+  endtask
+
   // --------------------------------------------------------------------------
   // Top sequence
   // --------------------------------------------------------------------------
@@ -1955,6 +2573,7 @@ module ternion_tb;
       "spi":         run_spi();
       "strobes":     run_strobes();
       "test_mode":   run_test_mode();
+      "saturation":  run_saturation();
       "model":       ;
       default:       fail($sformatf("no run named %s", test_name));
     endcase

Testbench of the monitor run end at the last set of its last overscan pixel: a pause, a frame end, ACQ_EN at 0 and a frame strobe, timed at irq and in STATUS (interface section 6.4, review finding M1).
Applied by make to a copy of tb/ in build/eco/src (make eco-source), with the model of eco/m1_monitor_end.patch, whose pixel_done and acquisition_stopped it calls.

diff --git a/tb/ternion_tb.sv b/tb/ternion_tb.sv
index f5c00e4..7cc93d0 100644
--- a/tb/ternion_tb.sv
+++ b/tb/ternion_tb.sv
@@ -317,8 +317,11 @@ module ternion_tb;
       if (monitor_on && mon.pixel_start(frames.pixel_line_start))
         monitor_ended = 1'b1;
     end
-    if (outcome == FRAME_DONE)
+    if (outcome == FRAME_DONE) begin
       expect_pixel();
+      if (monitor_on && mon.pixel_done(frames.last_overscan()))
+        monitor_ended = 1'b1;
+    end
   endfunction
 
   // High byte and strobes after the rising edge, low byte after the falling edge.
@@ -1736,14 +1739,17 @@ module ternion_tb;
   // Run: monitor
   // --------------------------------------------------------------------------
 
-  task automatic expect_mon_sums(string what);
+  // With overscan the model's lag 0 sum cannot be 0, which shows that the
+  // model took samples.
+  task automatic expect_mon_sums(string what, bit overscan = 1'b1);
     spi_transfer(1'b1, TABLE_MON_SUM, 4 * LAGS);
     check(spi_rx.size() == 4 * LAGS, $sformatf("%s: sum read length %0d", what, spi_rx.size()));
     for (int i = 0; i < spi_rx.size(); i++)
       if (spi_rx[i] !== mon.read_word(i))
         fail($sformatf("%s: MON_SUM word %0d (lag %0d) reads %04h, model %04h", what, i, i / 4,
                        spi_rx[i], mon.read_word(i)));
-    check(mon.sum[0] != 0, $sformatf("bench: %s: no sample reached the model's monitor", what));
+    check((mon.sum[0] != 0) == overscan,
+          $sformatf("bench: %s: the model's lag 0 sum is %0d", what, mon.sum[0]));
   endtask
 
   task automatic run_monitor();
@@ -1801,54 +1807,52 @@ module ternion_tb;
   // Monitor end
   // --------------------------------------------------------------------------
 
-  // The 64-cycle count runs from a sample's low byte at the pins to the rise
-  // of irq, less the minimum input path, which bounds from above the time
-  // from that sample leaving the FIFO to irq. The 24-cycle count runs from
-  // the adc_clk edge that captures a sample, which the pins show. irq may
-  // follow FLAGS by two cycles, which both limits at the pin allow for.
-  localparam int MONITOR_END_CYCLES       = 64;
-  localparam int MONITOR_FOLLOWING_CYCLES = 24;
-  localparam int IRQ_CYCLES               = 2;
-
-  int monitor_end_max       = 0;
-  int monitor_following_max = 0;
-
-  // One monitor run of the given lines on a frame of one line more, timed at
-  // the irq pin against the last sample of the last overscan pixel and the
-  // adc_clk edge that captures the last sample of the set after it. Without
-  // a gap the bus runs at its full rate and the end is also checked against
-  // the overscan pixel. With a gap the bus pauses after the last overscan
-  // pixel and the run must wait for the next set. The 16 cycles from that
-  // set leaving the FIFO are not checked at the pin, because its samples may
-  // wait between the pins and the FIFO's output for longer than the minimum
-  // input path, by an amount the pins do not show. The tables are those
-  // already on the active page.
-  task automatic monitor_end_case(int line_length, int overscan_first, int overscan_last, int lines, int gap);
-    localparam int SETS = 4;
-    int      last_pixel;
-    longint  base;
-    longint  last_words;
-    longint  next_words;
-    realtime last_time;
-    realtime capture_time;
-    realtime irq_time;
-    logic    irq_at_last;
-    logic    irq_at_next;
-    int      end_cycles;
-    int      following_cycles;
-    logic [15:0] value;
-
+  // Bounds on MON_DONE in core cycles, each counted from its own event. A
+  // count from a sample leaving the input FIFO is taken from that sample's
+  // low byte at the pins less the minimum input path, which bounds the FIFO
+  // time from above. A count from the adc_clk edge that completes a sample
+  // and one from the last SPI bit of a write are exact at the pins. irq may
+  // follow FLAGS by two cycles, which every limit at the pin allows for.
+  localparam int MONITOR_FIFO_CYCLES    = 56;
+  localparam int MONITOR_CAPTURE_CYCLES = 64;
+  localparam int MONITOR_STOP_CYCLES    = 64;
+  localparam int MONITOR_LINE_CYCLES    = 16;
+  localparam int IRQ_CYCLES             = 2;
+
+  localparam int MONITOR_SETS    = 4;
+  localparam int MONITOR_CHANNEL = 9;
+
+  // A frame strobe that leaves the FIFO at most this many cycles after the
+  // pixel before it still ends the run with that pixel's last set.
+  localparam int MONITOR_STROBE_CYCLES = 11 + MONITOR_CHANNEL;
+
+  // How a run ends: with the last set of its last overscan pixel, after a
+  // write of 0 to ACQ_EN, or with the first set of the following line.
+  typedef enum int {
+    END_LAST_SET,
+    END_STOPPED,
+    END_NEXT_LINE
+  } monitor_end_t;
+
+  int monitor_end_max     = 0;
+  int monitor_capture_max = 0;
+  int monitor_stop_max    = 0;
+  int monitor_line_max    = 0;
+
+  // Leaves acquisition enabled, the frame position unknown and a run of the
+  // given lines started, with MON_DONE unmasked.
+  task automatic begin_monitor_run(int line_length, int overscan_first, int overscan_last, int lines);
     if (acquiring) begin
       wait_adc_sent();
       wait_results();
       set_acquisition(1'b0);
     end
-    configure(SETS, line_length, overscan_first, overscan_last);
+    configure(MONITOR_SETS, line_length, overscan_first, overscan_last);
     set_acquisition(1'b1);
     reg_write(REG_IRQ_MASK, 16'd1 << FLAG_MON_DONE);
-    reg_write(REG_MON_CHANNEL, 16'd9);
+    reg_write(REG_MON_CHANNEL, 16'(MONITOR_CHANNEL));
     reg_write(REG_MON_LINES, 16'(lines));
-    mon.channel = 9;
+    mon.channel = MONITOR_CHANNEL;
     mon.lines   = lines;
     expect_flags(16'h0000, "before the monitor run");
     reg_write(REG_COMMAND, COMMAND_MON_START);
@@ -1857,31 +1861,57 @@ module ternion_tb;
     monitor_ended = 1'b0;
     wait_cycles(20);
     check(irq === 1'b0, "irq before the monitor run ends");
+  endtask
 
-    // The run starts with the frame's first pixel, so its last overscan
-    // pixel is column overscan_last of line lines-1.
+  // After the stream: the model's run has ended, MON_RUNNING is clear,
+  // MON_DONE is set and the sums are the model's.
+  task automatic close_monitor_run(string what, bit overscan = 1'b1);
+    logic [15:0] value;
     wait_adc_sent();
-    base       = adc_sent;
-    last_pixel = (lines - 1) * line_length + overscan_last;
-    last_words = (last_pixel + 1) * SETS * CHANNELS;
-    next_words = last_words + longint'(gap + CHANNELS);
-    for (int pixel = 0; pixel < (lines + 1) * line_length; pixel++) begin
-      push_pixel(pixel == 0, SETS);
-      if (pixel == last_pixel)
-        push_gap(gap);
-    end
+    wait_results();
+    check(monitor_ended, $sformatf("bench: %s: the model's run did not end", what));
+    monitor_on = 1'b0;
+    reg_read(REG_STATUS, value);
+    check(!value[STATUS_MON_RUNNING], $sformatf("%s: STATUS %04h after the monitor run", what, value));
+    expect_flags(16'd1 << FLAG_MON_DONE, what);
+    wait_cycles(4);
+    check(irq === 1'b0, $sformatf("%s: irq after clearing MON_DONE", what));
+    expect_mon_sums(what, overscan);
+    expect_flags(16'h0000, {what, ": sums read"});
+  endtask
 
+  // Times MON_DONE against the bound of the way the run ends. last_word is
+  // the count of bus words sent once the sample that the bound names is at
+  // the pins: the last sample of the last overscan set, or of the first set
+  // of the following line. With stop_ns above 0 ACQ_EN is written to 0 so
+  // that its last SPI bit comes stop_ns after the adc_clk edge that
+  // completes that sample. STATUS is read so that the register is sampled
+  // only after the bound, and must show the run over.
+  //
+  // The FIFO time of the following line's set is bounded by the pins only
+  // from below, so its 16 cycles are printed but cannot be checked there.
+  // For that rule STATUS is sampled before the set is complete instead, and
+  // must show the run still waiting for it.
+  task automatic time_monitor_end(longint last_word, monitor_end_t rule, real stop_ns, string what);
+    realtime low_time;
+    realtime capture_time;
+    realtime irq_time;
+    realtime stop_time;
+    realtime reference;
+    realtime deadline;
+    logic    irq_at_low;
+    logic [15:0] status;
+    int      cycles;
+    int      capture_cycles;
+
+    stop_time = 0.0;
     fork
       begin
-        wait (adc_sent >= base + last_words);
-        last_time   = $realtime;
-        irq_at_last = irq;
-      end
-      begin
-        wait (adc_sent >= base + next_words);
+        wait (adc_sent >= last_word);
+        low_time   = $realtime;
+        irq_at_low = irq;
         @(posedge adc_clk);
         capture_time = $realtime;
-        irq_at_next  = irq;
       end
       begin
         fork
@@ -1890,57 +1920,208 @@ module ternion_tb;
         join_any
         irq_time = $realtime;
       end
+      begin
+        realtime anchor;
+        realtime read_start;
+        int      ahead;
+
+        // The sample's completing edge is CHANNELS adc_clk periods after
+        // that of the sample a set before it, which leaves time to start
+        // SPI transactions ahead of it.
+        ahead = CHANNELS * (stop_ns > 0.0 || rule == END_NEXT_LINE ? 6 : 1);
+        wait (adc_sent >= last_word - ahead);
+        @(posedge adc_clk);
+        anchor = $realtime + ahead * adc_period;
+        if (stop_ns > 0.0) begin
+          if (anchor + stop_ns - (0.5 + 31.0) * spi_period > $realtime)
+            wait_ns(anchor + stop_ns - (0.5 + 31.0) * spi_period - $realtime);
+          set_acquisition(1'b0);
+          stop_time = spi_word_time.size() > 0 ? spi_word_time[0] : $realtime;
+          if (monitor_on && mon.acquisition_stopped())
+            monitor_ended = 1'b1;
+        end
+        case (rule)
+          END_STOPPED: begin
+            deadline = anchor + MIN_INPUT_PATH_CYCLES * clk_period;
+            if (stop_time > deadline)
+              deadline = stop_time;
+            deadline += MONITOR_STOP_CYCLES * clk_period;
+            read_start = deadline - (0.5 + 15.0) * spi_period;
+          end
+          END_NEXT_LINE: read_start = anchor - (0.5 + 24.0) * spi_period;
+          default: begin
+            deadline   = anchor + MONITOR_CAPTURE_CYCLES * clk_period;
+            read_start = deadline - (0.5 + 15.0) * spi_period;
+          end
+        endcase
+        if (read_start > $realtime)
+          wait_ns(read_start - $realtime);
+        reg_read(REG_STATUS, status);
+      end
     join
 
-    end_cycles = $rtoi($ceil((irq_time - last_time) / clk_period)) - MIN_INPUT_PATH_CYCLES;
-    following_cycles = $rtoi($ceil((irq_time - capture_time) / clk_period));
-    $display("overscan %0d to %0d of %0d, %0d lines, gap %0d: irq %0d cycles after the last overscan sample,",
-             overscan_first, overscan_last, line_length, lines, gap, end_cycles);
-    $display("  %0d after the capture of the set that follows", following_cycles);
-    check(irq === 1'b1, "MON_DONE never reached irq");
-    check(irq_at_last === 1'b0, "monitor run ended before its last overscan pixel was complete");
-    check(irq_at_next === 1'b0, "monitor run ended before the set after its last overscan pixel arrived");
-    if (gap == 0) begin
-      check(end_cycles <= MONITOR_END_CYCLES + IRQ_CYCLES,
-            $sformatf("irq rose %0d cycles after the last overscan sample left the FIFO, limit %0d",
-                      end_cycles, MONITOR_END_CYCLES + IRQ_CYCLES));
-      if (end_cycles > monitor_end_max)
-        monitor_end_max = end_cycles;
+    check(irq === 1'b1, $sformatf("%s: MON_DONE never reached irq", what));
+    check(irq_at_low === 1'b0, $sformatf("%s: the run ended before its last sample reached the pins", what));
+    if (rule == END_NEXT_LINE)
+      check(status[STATUS_MON_RUNNING],
+            $sformatf("%s: STATUS %04h before the following line's set, MON_RUNNING clear", what, status));
+    else
+      check(!status[STATUS_MON_RUNNING],
+            $sformatf("%s: STATUS %04h sampled after the bound, MON_RUNNING still set", what, status));
+
+    cycles         = $rtoi($ceil((irq_time - low_time) / clk_period)) - MIN_INPUT_PATH_CYCLES;
+    capture_cycles = $rtoi($ceil((irq_time - capture_time) / clk_period));
+    case (rule)
+      END_LAST_SET: begin
+        $display("  irq %0d cycles after the last overscan sample left the FIFO, %0d after its capture",
+                 cycles, capture_cycles);
+        check(cycles <= MONITOR_FIFO_CYCLES + IRQ_CYCLES,
+              $sformatf("%s: irq rose %0d cycles after the last overscan sample left the FIFO, limit %0d",
+                        what, cycles, MONITOR_FIFO_CYCLES + IRQ_CYCLES));
+        check(capture_cycles <= MONITOR_CAPTURE_CYCLES + IRQ_CYCLES,
+              $sformatf("%s: irq rose %0d cycles after the capture of the last overscan sample, limit %0d",
+                        what, capture_cycles, MONITOR_CAPTURE_CYCLES + IRQ_CYCLES));
+        if (cycles > monitor_end_max)
+          monitor_end_max = cycles;
+        if (capture_cycles > monitor_capture_max)
+          monitor_capture_max = capture_cycles;
+      end
+      END_STOPPED: begin
+        reference = low_time + MIN_INPUT_PATH_CYCLES * clk_period;
+        if (stop_time > reference)
+          reference = stop_time;
+        cycles = $rtoi($ceil((irq_time - reference) / clk_period));
+        $display("  irq %0d cycles after the write of ACQ_EN or the last sample, whichever is later", cycles);
+        check(stop_time > 0.0, $sformatf("bench: %s: ACQ_EN was not written", what));
+        check(cycles <= MONITOR_STOP_CYCLES + IRQ_CYCLES,
+              $sformatf("%s: irq rose %0d cycles after the write of ACQ_EN, limit %0d",
+                        what, cycles, MONITOR_STOP_CYCLES + IRQ_CYCLES));
+        if (cycles > monitor_stop_max)
+          monitor_stop_max = cycles;
+      end
+      default: begin
+        $display("  irq at most %0d cycles after the first set of the following line left the FIFO (bound %0d)",
+                 cycles, MONITOR_LINE_CYCLES);
+        if (cycles > monitor_line_max)
+          monitor_line_max = cycles;
+      end
+    endcase
+  endtask
+
+  // A run that reaches the last overscan column of its last line. The frame
+  // goes on for one more line, or with frame_end it ends at that pixel and
+  // a new frame follows. The bus pauses for gap words after the pixel.
+  task automatic monitor_end_case(int line_length, int overscan_first, int overscan_last, int lines, int gap,
+                                  bit frame_end);
+    string  what;
+    int     last_pixel;
+    int     frame_pixels;
+    longint last_word;
+
+    what = $sformatf("overscan %0d to %0d of %0d, %0d lines, gap %0d%s", overscan_first, overscan_last,
+                     line_length, lines, gap, frame_end ? ", end of frame" : "");
+    $display("%s", what);
+    begin_monitor_run(line_length, overscan_first, overscan_last, lines);
+    wait_adc_sent();
+    last_pixel   = (lines - 1) * line_length + overscan_last;
+    frame_pixels = frame_end ? lines * line_length : (lines + 1) * line_length;
+    last_word    = 0;
+    for (int pixel = 0; pixel < frame_pixels; pixel++) begin
+      push_pixel(pixel == 0, MONITOR_SETS);
+      if (pixel == last_pixel) begin
+        last_word = adc_pushed;
+        push_gap(gap);
+      end
     end
-    check(following_cycles <= MONITOR_FOLLOWING_CYCLES + IRQ_CYCLES,
-          $sformatf("irq rose %0d cycles after the capture of the set that follows, limit %0d",
-                    following_cycles, MONITOR_FOLLOWING_CYCLES + IRQ_CYCLES));
-    if (following_cycles > monitor_following_max)
-      monitor_following_max = following_cycles;
+    if (frame_end)
+      for (int pixel = 0; pixel < line_length; pixel++)
+        push_pixel(pixel == 0, MONITOR_SETS);
+    time_monitor_end(last_word, END_LAST_SET, 0.0, what);
+    close_monitor_run(what);
+  endtask
 
+  // The host writes 0 to ACQ_EN while the bus pauses after the overscan
+  // pixel in column stop_column of the run's last line. Its last SPI bit
+  // comes stop_ns after that pixel's last sample, which is early enough for
+  // the pixel to finish. Acquisition resumes for the next case.
+  task automatic monitor_stop_case(int line_length, int overscan_first, int overscan_last, int lines,
+                                   int stop_column, real stop_ns);
+    string  what;
+    longint last_word;
+
+    what = $sformatf("overscan %0d to %0d of %0d, %0d lines, ACQ_EN cleared %0.0f ns after column %0d",
+                     overscan_first, overscan_last, line_length, lines, stop_ns, stop_column);
+    $display("%s", what);
+    begin_monitor_run(line_length, overscan_first, overscan_last, lines);
     wait_adc_sent();
-    wait_results();
-    check(monitor_ended, "bench: monitor run did not end in the stream");
-    monitor_on = 1'b0;
-    reg_read(REG_STATUS, value);
-    check(!value[STATUS_MON_RUNNING], $sformatf("STATUS %04h after the monitor run", value));
-    expect_flags(16'd1 << FLAG_MON_DONE, "monitor end");
-    wait_cycles(4);
-    check(irq === 1'b0, "irq after clearing MON_DONE");
-    spi_transfer(1'b1, TABLE_MON_SUM, 4 * LAGS);
-    check(spi_rx.size() == 4 * LAGS, "sum read length");
-    for (int i = 0; i < spi_rx.size(); i++)
-      if (spi_rx[i] !== mon.read_word(i))
-        fail($sformatf("MON_SUM word %0d (lag %0d) reads %04h, model %04h", i, i / 4,
-                       spi_rx[i], mon.read_word(i)));
-    expect_flags(16'h0000, "monitor sums");
+    for (int pixel = 0; pixel <= (lines - 1) * line_length + stop_column; pixel++)
+      push_pixel(pixel == 0, MONITOR_SETS);
+    last_word = adc_pushed;
+    time_monitor_end(last_word, stop_column == overscan_last ? END_LAST_SET : END_STOPPED, stop_ns, what);
+    close_monitor_run(what);
+    set_acquisition(1'b1);
+  endtask
+
+  // A frame strobe cuts the run's last line after column cut_column, with
+  // gap words between that pixel and the strobe. An overscan pixel there
+  // ends the run with its last set when the strobe leaves the FIFO within
+  // the strobe bound. The bench judges that from the bus spacing, so a gap
+  // within a cycle of the bound, which the synchronizer could move either
+  // way, is not used. After a longer gap, or after a column outside the
+  // overscan, the run ends with the first set of the new frame.
+  task automatic monitor_strobe_case(int line_length, int overscan_first, int overscan_last, int lines,
+                                     int cut_column, int gap);
+    string        what;
+    longint       last_word;
+    monitor_end_t rule;
+    real          spacing;
+
+    what = $sformatf("overscan %0d to %0d of %0d, %0d lines, frame strobe after column %0d, gap %0d",
+                     overscan_first, overscan_last, line_length, lines, cut_column, gap);
+    $display("%s", what);
+    begin_monitor_run(line_length, overscan_first, overscan_last, lines);
+    wait_adc_sent();
+    for (int pixel = 0; pixel <= (lines - 1) * line_length + cut_column; pixel++)
+      push_pixel(pixel == 0, MONITOR_SETS);
+    last_word = adc_pushed;
+    push_gap(gap);
+    for (int pixel = 0; pixel < line_length; pixel++)
+      push_pixel(pixel == 0, MONITOR_SETS);
+    spacing = real'(gap + 1) * adc_period / clk_period;
+    check(spacing < MONITOR_STROBE_CYCLES - 1 || spacing > MONITOR_STROBE_CYCLES + 1,
+          $sformatf("bench: a gap of %0d words lies at the strobe bound", gap));
+    if (spacing < MONITOR_STROBE_CYCLES && cut_column >= overscan_first && cut_column <= overscan_last) begin
+      rule = END_LAST_SET;
+    end else begin
+      rule      = END_NEXT_LINE;
+      last_word = last_word + longint'(gap + CHANNELS);
+    end
+    time_monitor_end(last_word, rule, 0.0, what);
+    close_monitor_run(what, cut_column >= overscan_first);
   endtask
 
   task automatic monitor_end_cases();
-    phase("full rate, overscan in the middle of the line: the next set belongs to the same line");
-    monitor_end_case(8, 2, 3, 2, 0);
-    phase("full rate, overscan at the end of the line: the next set starts the following line");
-    monitor_end_case(8, 6, 7, 1, 0);
-    phase("bus paused after the last overscan pixel: the run ends with the next set");
-    monitor_end_case(8, 2, 3, 1, 200);
-    monitor_end_case(8, 6, 7, 2, 200);
+    phase("run end at full rate: the next set belongs to the same line, or starts the next line or frame");
+    monitor_end_case(8, 2, 3, 2, 0, 1'b0);
+    monitor_end_case(8, 6, 7, 1, 0, 1'b0);
+    monitor_end_case(8, 6, 7, 2, 0, 1'b1);
+    phase("bus paused after the last overscan pixel, in the middle of a line and at the end of a frame");
+    monitor_end_case(8, 2, 3, 1, 200, 1'b0);
+    monitor_end_case(8, 6, 7, 2, 200, 1'b1);
+    phase("ACQ_EN cleared after the last overscan pixel, and after an earlier one");
+    monitor_stop_case(8, 5, 7, 1, 7, 150.0);
+    monitor_stop_case(8, 5, 7, 2, 5, 150.0);
+    monitor_stop_case(8, 5, 7, 1, 5, 600.0);
+    monitor_stop_case(8, 5, 7, 1, 6, 3000.0);
+    phase("last line cut short by a frame strobe");
+    monitor_strobe_case(8, 5, 7, 1, 6, 0);
+    monitor_strobe_case(8, 5, 7, 2, 6, 3);
+    monitor_strobe_case(8, 5, 7, 2, 5, 200);
+    monitor_strobe_case(8, 5, 7, 1, 3, 0);
     $display("FIGURE monitor_end_cycles %0d", monitor_end_max);
-    $display("FIGURE monitor_end_following_cycles %0d", monitor_following_max);
+    $display("FIGURE monitor_end_capture_cycles %0d", monitor_capture_max);
+    $display("FIGURE monitor_stop_cycles %0d", monitor_stop_max);
+    $display("FIGURE monitor_line_cycles %0d", monitor_line_max);
   endtask
 
   // --------------------------------------------------------------------------

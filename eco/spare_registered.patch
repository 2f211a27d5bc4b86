# ============================================================================
# spare_registered.patch : clearable FIFO and monitor overflow flags
# ============================================================================
#
# FIFO_OVERFLOW and MON_OVERFLOW were set by levels that hold until the data
# path reset and the next MON_START, so a write of 1 was undone in the next
# cycle and irq stayed asserted. Each flag is now set on the rise of its
# level, which two registers on the free-running clock hold, as BIST_DONE
# already is. The saturation run then clears both flags while their levels
# hold (task run_flag_levels).

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -402,7 +402,10 @@
   // ================================================================ flags and interrupt
   logic                  mon_read_refused;
   logic                  bist_done_seen;
+  logic                  fifo_overflow_seen;
+  logic                  mon_overflow_seen;
   logic [FLAG_COUNT-1:0] flag_set;
+  logic [FLAG_COUNT-1:0] flag_rise;
   logic [FLAG_COUNT-1:0] flag_clear;
   logic [FLAG_COUNT-1:0] flags;
 
@@ -425,6 +428,16 @@
     flag_set[FLAG_BIST_DONE]      = bist_done & ~bist_done_seen;
   end
 
+  // The FIFO over-run holds until the data path reset and the monitor
+  // overflow until the next MON_START, so each of their flags takes only
+  // the rise of its level, or the level would set it again right after the
+  // host clears it. The gate's enable still follows the levels.
+  always_comb begin
+    flag_rise                     = flag_set;
+    flag_rise[FLAG_FIFO_OVERFLOW] = fifo_overflow & ~fifo_overflow_seen;
+    flag_rise[FLAG_MON_OVERFLOW]  = mon_overflow & ~mon_overflow_seen;
+  end
+
   assign flag_clear = write_flags ? bus_wdata[FLAG_COUNT-1:0] : '0;
 
   // flag clock
@@ -446,11 +459,22 @@
       flags          <= '0;
       bist_done_seen <= 1'b0;
     end else begin
-      flags          <= (flags & ~flag_clear) | flag_set;
+      flags          <= (flags & ~flag_clear) | flag_rise;
       bist_done_seen <= bist_done;
     end
   end
 
+  // The levels one cycle late, on the free-running clock.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fifo_overflow_seen <= 1'b0;
+      mon_overflow_seen  <= 1'b0;
+    end else begin
+      fifo_overflow_seen <= fifo_overflow;
+      mon_overflow_seen  <= mon_overflow;
+    end
+  end
+
   // irq stays on the free clock, so that the tree can hang its register
   // ahead of the others for the pin's output budget.
   always_ff @(posedge clk or negedge rst_n) begin
--- a/tb/ternion_tb.sv
+++ b/tb/ternion_tb.sv
@@ -3213,12 +3213,153 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: flag_levels
+  // --------------------------------------------------------------------------
+
+  // FIFO_OVERFLOW and MON_OVERFLOW come from levels that hold until the data
+  // path reset and the next MON_START. Each flag must still clear at a write
+  // of 1, and irq with it.
+  localparam int LEVEL_SETS    = 4;
+  localparam int LEVEL_COLUMNS = 256;
+  localparam int LEVEL_LINES   = 9;
+  localparam int LEVEL_CHANNEL = 3;
+
+  // The strobes run's over-run, which leaves the input FIFO's level set
+  task automatic input_overrun();
+    real core_period;
+    output_ignore = 1'b1;
+    acquiring     = 1'b0;
+    if (with_delays) begin
+      core_period = clk_period;
+      clk_period  = OVERRUN_CLK_NS;
+    end else begin
+      adc_period = ADC_OVERRUN_NS;
+    end
+    push_pixel(1'b1, 16);
+    wait_adc_sent();
+    if (with_delays)
+      clk_period = core_period;
+    else
+      adc_period = ADC_PERIOD_NS;
+    wait_cycles(400);
+  endtask
+
+  task automatic clear_level_flag(int flag, string what);
+    logic [15:0] value;
+    reg_read(REG_FLAGS, value);
+    check(value[flag] && irq === 1'b1, $sformatf("%s: FLAGS %04h and irq %b before the clear", what, value, irq));
+    reg_write(REG_FLAGS, 16'd1 << flag);
+    wait_cycles(IRQ_CYCLES + 2);
+    reg_read(REG_FLAGS, value);
+    check(!value[flag], $sformatf("%s: FLAGS %04h after a write of 1 to bit %0d", what, value, flag));
+    check(irq === 1'b0, $sformatf("%s: irq %b after the clear", what, irq));
+  endtask
+
+  // Diagonal coefficients near 2.0 and the lowest template, so that every
+  // full-scale sample gives a saturated difference of 131071.
+  task automatic load_level_tables();
+    bit shadow;
+    shadow = !active_page;
+    spi_tx.delete();
+    for (int c = 0; c < CHANNELS; c++)
+      for (int k = 0; k < CHANNELS; k++)
+        spi_tx.push_back(c == k ? 16'h7FFF : 16'h0000);
+    burst_write(TABLE_COEF);
+    foreach (spi_tx[i])
+      void'(table_set.write(TABLE_COEF + 15'(i), spi_tx[i], shadow));
+    for (int c = 0; c < CHANNELS; c++) begin
+      logic [14:0] base;
+      spi_tx.delete();
+      for (int p = 0; p < LEVEL_SETS; p++)
+        spi_tx.push_back(16'h8000);
+      base = TABLE_TEMPLATE + 15'(c * MAX_SETS);
+      burst_write(base);
+      foreach (spi_tx[i])
+        void'(table_set.write(base + 15'(i), spi_tx[i], 1'b0));
+      for (int p = 0; p < LEVEL_SETS; p++)
+        spi_tx[p] = 16'h4000;
+      base = TABLE_WEIGHT + 15'(c * MAX_SETS);
+      burst_write(base);
+      foreach (spi_tx[i])
+        void'(table_set.write(base + 15'(i), spi_tx[i], shadow));
+    end
+  endtask
+
+  function automatic void push_full_scale_pixel(bit frame);
+    for (int p = 0; p < LEVEL_SETS; p++)
+      for (int c = 0; c < CHANNELS; c++)
+        push_word(16'hFFFF, frame && p == 0 && c == 0, p == 0 && c == 0);
+  endfunction
+
+  task automatic run_flag_levels();
+    logic [15:0] value;
+
+    prepare(LEVEL_SETS, 8, 6, 7, 1'b0);
+    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_FIFO_OVERFLOW);
+    for (int round = 1; round <= 2; round++) begin
+      phase(round == 1 ? "input over-run, and FIFO_OVERFLOW cleared while the FIFO holds its over-run"
+                       : "a second over-run after the soft reset sets FIFO_OVERFLOW again");
+      input_overrun();
+      clear_level_flag(FLAG_FIFO_OVERFLOW, $sformatf("over-run %0d", round));
+      acquiring = 1'b1;
+      soft_reset_on();
+      soft_reset_off(1'b1);
+      reg_write(REG_FLAGS, FLAGS_ALL);
+    end
+    push_gap(4);
+    push_pixel(1'b1, 4);
+    push_pixel(1'b0, 4);
+    wait_adc_sent();
+    wait_results();
+    expect_flags(16'h0000, "pixels after the over-runs");
+
+    phase("a monitor run of full-scale overscan pixels saturates its sums");
+    set_acquisition(1'b0);
+    configure(LEVEL_SETS, LEVEL_COLUMNS, 0, LEVEL_COLUMNS - 1);
+    load_level_tables();
+    swap_now();
+    set_acquisition(1'b1);
+    reg_write(REG_IRQ_MASK, 16'd1 << FLAG_MON_OVERFLOW);
+    reg_write(REG_MON_CHANNEL, 16'(LEVEL_CHANNEL));
+    reg_write(REG_MON_LINES, 16'(LEVEL_LINES));
+    mon.channel = LEVEL_CHANNEL;
+    mon.lines   = LEVEL_LINES;
+    expect_flags(16'h0000, "before the saturating run");
+    reg_write(REG_COMMAND, COMMAND_MON_START);
+    mon.start();
+    monitor_on    = 1'b1;
+    monitor_ended = 1'b0;
+    for (int pixel = 0; pixel < LEVEL_LINES * LEVEL_COLUMNS; pixel++)
+      push_full_scale_pixel(pixel == 0);
+    wait_adc_sent();
+    wait_results();
+    check(monitor_ended, "bench: the saturating run did not end in the stream");
+    check(mon.overflow, "bench: the model's sums did not saturate");
+    monitor_on = 1'b0;
+    reg_read(REG_STATUS, value);
+    check(!value[STATUS_MON_RUNNING], $sformatf("STATUS %04h after the saturating run", value));
+    clear_level_flag(FLAG_MON_OVERFLOW, "saturating run");
+    expect_mon_sums("saturating run");
+    expect_flags(16'd1 << FLAG_MON_DONE, "saturating run");
+
+    phase("MON_START clears the monitor's overflow, and MON_OVERFLOW stays clear");
+    reg_write(REG_COMMAND, COMMAND_MON_START);
+    wait_cycles(20);
+    expect_flags(16'h0000, "after the next MON_START");
+    check(irq === 1'b0, "irq after the next MON_START");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Top sequence
   // --------------------------------------------------------------------------
 
   initial begin
     real value;
     void'($value$plusargs("test=%s", test_name));
+    // The saturation run also streams about 3.8 ms of samples for the
+    // flag levels.
+    if (test_name == "saturation")
+      watchdog_us = 8000.0;
     void'($value$plusargs("seed=%d", seed));
     if ($value$plusargs("adc_ns=%f", value))
       adc_period = value;
@@ -3267,7 +3408,12 @@
       "spi":         run_spi();
       "strobes":     run_strobes();
       "test_mode":   run_test_mode();
-      "saturation":  run_saturation();
+      "saturation":  begin
+        run_saturation();
+        pulse_reset();
+        wait_armed();
+        run_flag_levels();
+      end
       "model":       ;
       default:       fail($sformatf("no run named %s", test_name));
     endcase

Monitor run end at the last set of its last overscan pixel (interface section 6.4, review finding M1).
Applied by make to a copy of rtl/ in build/eco/src (make eco-source).

diff --git a/model/ternion_model.sv b/model/ternion_model.sv
index 0710a75..0f0055e 100644
--- a/model/ternion_model.sv
+++ b/model/ternion_model.sv
@@ -305,6 +305,11 @@ package ternion_model;
       return at_column >= overscan_first && at_column <= overscan_last;
     endfunction
 
+    // The framed pixel is overscan and no later column of its line is.
+    function bit last_overscan();
+      return pixel_overscan && (pixel_column == overscan_last || pixel_column == line_length - 1);
+    endfunction
+
     // One sample from the bus. The caller reads the pixel_* members after FRAME_DONE.
     function frame_event_t push(sample_t sample, bit frame, bit pixel, bit page);
       frame_event_t outcome;
@@ -437,6 +442,8 @@ package ternion_model;
     endfunction
 
     // Called at every pixel start; returns 1 when the run ends at this pixel.
+    // A run whose last line holds no overscan pixel, or was cut short by a
+    // frame strobe, can end here.
     function bit pixel_start(bit line_start);
       if (!line_start)
         return 1'b0;
@@ -456,6 +463,25 @@ package ternion_model;
       return 1'b0;
     endfunction
 
+    // Called when a pixel is complete, after its values were fed; returns 1
+    // when the run ends with this pixel, the last overscan pixel of its last
+    // line.
+    function bit pixel_done(bit last_overscan);
+      if (!running || lines_seen != lines || !last_overscan)
+        return 1'b0;
+      running = 1'b0;
+      return 1'b1;
+    endfunction
+
+    // Called when ACQ_EN is cleared; returns 1 when that ends the run, which
+    // it does in the run's last line.
+    function bit acquisition_stopped();
+      if (!running || lines_seen != lines)
+        return 1'b0;
+      running = 1'b0;
+      return 1'b1;
+    endfunction
+
     // One difference value of the monitored channel from an overscan pixel.
     function void feed(int difference, int line);
       if (!running)
diff --git a/rtl/noise_monitor.sv b/rtl/noise_monitor.sv
index b3e2509..c513d4d 100644
--- a/rtl/noise_monitor.sv
+++ b/rtl/noise_monitor.sv
@@ -15,6 +15,8 @@ module noise_monitor
   // verilator lint_off UNUSEDSIGNAL
   input  set_tag_t          mon_tag,
   // verilator lint_on UNUSEDSIGNAL
+  input  logic              following_overscan,
+  input  logic              acquisition_idle,
 
   input  logic [3:0]        monitor_channel,
   input  logic [15:0]       monitor_lines,
@@ -52,6 +54,7 @@ module noise_monitor
   logic        line_begin;
   logic        last_line;
   logic        run_over;
+  logic        run_end;
   logic        counting;
   logic        sample_accept;
   logic        history_clear;
@@ -60,8 +63,11 @@ module noise_monitor
 
   // ---------------------------------------------------------------- events
   // A line begins with channel 0 of the first set of its column 0 pixel.
-  // The run ends at the next line begin, or earlier at the first set after
-  // the last line's overscan run.
+  // In the last line the run ends at the next line begin, at a set after
+  // the overscan run, at the last set of an overscan pixel that no overscan
+  // pixel of the line follows, or once acquisition is off and the data path
+  // idle. The sample of that last set is still taken, in the cycle that
+  // leaves ACCUMULATE, so run_end must stay out of counting.
   assign line_begin    = mon_valid && (mon_channel == 4'd0) && mon_tag.first
                       && (mon_tag.line_start || mon_tag.frame_start);
   assign last_line     = line_count >= monitor_lines;
@@ -69,6 +75,9 @@ module noise_monitor
                       && (line_begin || (run_seen && mon_valid && !mon_tag.overscan));
   assign counting      = ((state == WAIT_LINE) && line_begin) || ((state == ACCUMULATE) && !run_over);
   assign sample_accept = counting && mon_valid && (mon_channel == monitor_channel) && mon_tag.overscan;
+  assign run_end       = run_over
+                      || (last_line && sample_accept && mon_tag.last && !following_overscan)
+                      || (last_line && acquisition_idle);
   assign history_clear = fresh_line || line_begin;
   assign clear_sums    = (state == IDLE) && start;
   assign line_step     = counting && line_begin;
@@ -113,7 +122,7 @@ module noise_monitor
           end
         end
         ACCUMULATE: begin
-          if (run_over) begin
+          if (run_end) begin
             state <= DRAIN;
           end
         end
diff --git a/rtl/ternion_core.sv b/rtl/ternion_core.sv
index 8ba248b..02c075b 100644
--- a/rtl/ternion_core.sv
+++ b/rtl/ternion_core.sv
@@ -156,6 +156,8 @@ module ternion_core
   logic        set_retire;
   logic        set_retire_page;
   logic        strobe_error;
+  logic        following_overscan;
+  logic        acquisition_idle;
   logic        xtalk_busy;
   logic        weighting_busy;
   logic        out_busy;
@@ -534,40 +536,41 @@ module ternion_core
   set_tag_t                    mon_tag;
 
   xtalk_array u_xtalk_array (
-    .clk            (clk),
-    .rst_n          (rst_dp_n),
-    .test_enable    (scan_en),
-    .fifo_valid     (fifo_valid),
-    .fifo_data      (fifo_data),
-    .fifo_ready     (fifo_ready),
-    .acq_enable     (acq_enable),
-    .bist_running   (bist_running),
-    .sets_per_pixel (sets_per_pixel),
-    .line_length    (line_length),
-    .overscan_first (overscan_first),
-    .overscan_last  (overscan_last),
-    .pixel_start    (pixel_start),
-    .page_in        (pixel_page),
-    .set_start      (set_start),
-    .set_start_page (set_start_page),
-    .coef_men       (coef_men),
-    .coef_wen       (coef_wen),
-    .coef_ren       (coef_ren),
-    .coef_addr      (coef_addr),
-    .coef_din       (coef_din),
-    .coef_bm        (coef_bm),
-    .coef_rdata     (coef_rdata),
-    .coef_wr_valid  (coef_wr_valid),
-    .coef_wr_addr   (coef_wr_addr),
-    .coef_wr_data   (coef_wr_data),
-    .coef_wr_page   (coef_wr_page),
-    .coef_wr_done   (coef_wr_done),
-    .hold_valid     (hold_valid),
-    .hold_data      (hold_data),
-    .hold_saturated (hold_saturated),
-    .hold_tag       (hold_tag),
-    .strobe_error   (strobe_error),
-    .busy           (xtalk_busy)
+    .clk                (clk),
+    .rst_n              (rst_dp_n),
+    .test_enable        (scan_en),
+    .fifo_valid         (fifo_valid),
+    .fifo_data          (fifo_data),
+    .fifo_ready         (fifo_ready),
+    .acq_enable         (acq_enable),
+    .bist_running       (bist_running),
+    .sets_per_pixel     (sets_per_pixel),
+    .line_length        (line_length),
+    .overscan_first     (overscan_first),
+    .overscan_last      (overscan_last),
+    .pixel_start        (pixel_start),
+    .page_in            (pixel_page),
+    .set_start          (set_start),
+    .set_start_page     (set_start_page),
+    .coef_men           (coef_men),
+    .coef_wen           (coef_wen),
+    .coef_ren           (coef_ren),
+    .coef_addr          (coef_addr),
+    .coef_din           (coef_din),
+    .coef_bm            (coef_bm),
+    .coef_rdata         (coef_rdata),
+    .coef_wr_valid      (coef_wr_valid),
+    .coef_wr_addr       (coef_wr_addr),
+    .coef_wr_data       (coef_wr_data),
+    .coef_wr_page       (coef_wr_page),
+    .coef_wr_done       (coef_wr_done),
+    .hold_valid         (hold_valid),
+    .hold_data          (hold_data),
+    .hold_saturated     (hold_saturated),
+    .hold_tag           (hold_tag),
+    .strobe_error       (strobe_error),
+    .following_overscan (following_overscan),
+    .busy               (xtalk_busy)
   );
 
   weighting u_weighting (
@@ -616,24 +619,28 @@ module ternion_core
     .set_retire_page    (set_retire_page)
   );
 
+  assign acquisition_idle = !acq_enable && !xtalk_busy && !weighting_busy;
+
   noise_monitor u_noise_monitor (
-    .clk             (clk),
-    .rst_n           (rst_dp_n),
-    .test_enable     (scan_en),
-    .mon_valid       (mon_valid),
-    .mon_channel     (mon_channel),
-    .mon_value       (mon_value),
-    .mon_tag         (mon_tag),
-    .monitor_channel (monitor_channel),
-    .monitor_lines   (monitor_lines),
-    .start           (mon_start),
-    .running         (mon_running),
-    .done            (mon_done),
-    .refused         (mon_refused),
-    .overflow        (mon_overflow),
-    .read_index      (mon_read_index),
-    .read_request    (mon_read_request),
-    .read_data       (mon_read_data)
+    .clk                (clk),
+    .rst_n              (rst_dp_n),
+    .test_enable        (scan_en),
+    .mon_valid          (mon_valid),
+    .mon_channel        (mon_channel),
+    .mon_value          (mon_value),
+    .mon_tag            (mon_tag),
+    .following_overscan (following_overscan),
+    .acquisition_idle   (acquisition_idle),
+    .monitor_channel    (monitor_channel),
+    .monitor_lines      (monitor_lines),
+    .start              (mon_start),
+    .running            (mon_running),
+    .done               (mon_done),
+    .refused            (mon_refused),
+    .overflow           (mon_overflow),
+    .read_index         (mon_read_index),
+    .read_request       (mon_read_request),
+    .read_data          (mon_read_data)
   );
 
   out_tx u_out_tx (
diff --git a/rtl/xtalk_array.sv b/rtl/xtalk_array.sv
index 671427a..5b25f04 100644
--- a/rtl/xtalk_array.sv
+++ b/rtl/xtalk_array.sv
@@ -45,6 +45,7 @@ module xtalk_array
   output set_tag_t                    hold_tag,
 
   output logic                        strobe_error,
+  output logic                        following_overscan,
   output logic                        busy
 );
 
@@ -148,6 +149,7 @@ module xtalk_array
   logic        pixel_clk;
   logic [11:0] column;
   logic [11:0] column_next;
+  logic        column_line_start;
   logic        pixel_frame;
   logic        pixel_line_start;
   logic        pixel_overscan;
@@ -174,7 +176,8 @@ module xtalk_array
     end
   end
 
-  assign column_overscan = positioned && column_next >= overscan_first && column_next <= overscan_last;
+  assign column_overscan   = positioned && column_next >= overscan_first && column_next <= overscan_last;
+  assign column_line_start = positioned && column_next == '0;
 
   clock_gate u_gate_pixel (
     .clk         (array_clk),
@@ -197,12 +200,20 @@ module xtalk_array
       column               <= column_next;
       pixel_page           <= page_in;
       pixel_frame          <= strobe_frame;
-      pixel_line_start     <= positioned && column_next == '0;
+      pixel_line_start     <= column_line_start;
       pixel_overscan       <= column_overscan;
       pixel_overscan_first <= column_overscan && column_next == overscan_first;
     end
   end
 
+  // ---------------------------------------------------------------- next pixel
+  // The monitor reads this with the last set of an overscan pixel, 11 or
+  // more cycles after that pixel's last sample was popped. A pixel begun by
+  // then is the next one, otherwise the next one takes column_next. Column 0
+  // belongs to a new line, so it never counts.
+  assign following_overscan = in_pixel ? pixel_overscan && !pixel_line_start
+                                       : column_overscan && !column_line_start;
+
   // ================================================================ set tag
   // The pixel fields repeat in every set of the pixel. The tag is taken when
   // the set completes and waits there until the sums reach the hold buffer.

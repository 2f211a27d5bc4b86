Result saturation flag SAT in bit 6 of byte 0 (interface section 3.1 and 6.3).
Applied by make to a copy of rtl/ in build/eco/src (make eco-source).

diff --git a/rtl/out_tx.sv b/rtl/out_tx.sv
index b8a0e42..57f49f3 100644
--- a/rtl/out_tx.sv
+++ b/rtl/out_tx.sv
@@ -13,6 +13,7 @@ module out_tx
   input  logic                   result_valid,
   input  logic [3:0]             result_channel,
   input  logic [RESULT_BITS-1:0] result_value,
+  input  logic                   result_saturated,
   input  logic                   result_frame_start,
   input  logic                   result_line_start,
 
@@ -26,6 +27,7 @@ module out_tx
   localparam int DEPTH = 16;
 
   typedef struct packed {
+    logic                   saturated;
     logic                   frame_start;
     logic                   line_start;
     logic [3:0]             channel;
@@ -50,7 +52,8 @@ module out_tx
   logic [DEPTH-1:0]   entry_clk;
 
   assign push     = result_valid && !queue_full;
-  assign incoming = '{frame_start: result_frame_start,
+  assign incoming = '{saturated:   result_saturated,
+                      frame_start: result_frame_start,
                       line_start:  result_line_start,
                       channel:     result_channel,
                       value:       result_value};
@@ -113,7 +116,7 @@ module out_tx
       out_valid  <= 1'b1;
       byte_index <= byte_index + 2'd1;
       case (byte_index)
-        2'd0:    out_data <= {2'b00, head.frame_start, head.line_start, head.channel};
+        2'd0:    out_data <= {1'b0, head.saturated, head.frame_start, head.line_start, head.channel};
         2'd1:    out_data <= head.value[23:16];
         2'd2:    out_data <= head.value[15:8];
         default: out_data <= head.value[7:0];
diff --git a/rtl/ternion_core.sv b/rtl/ternion_core.sv
index 1180835..623decc 100644
--- a/rtl/ternion_core.sv
+++ b/rtl/ternion_core.sv
@@ -509,11 +509,13 @@ module ternion_core
   // ------------------------------------------------------------------------
   logic                        hold_valid;
   logic [CHANNELS*XC_BITS-1:0] hold_data;
+  logic [CHANNELS-1:0]         hold_saturated;
   set_tag_t                    hold_tag;
 
   logic                        result_valid;
   logic [3:0]                  result_channel;
   logic [RESULT_BITS-1:0]      result_value;
+  logic                        result_saturated;
   logic                        result_frame_start;
   logic                        result_line_start;
 
@@ -553,6 +555,7 @@ module ternion_core
     .coef_wr_done   (coef_wr_done),
     .hold_valid     (hold_valid),
     .hold_data      (hold_data),
+    .hold_saturated (hold_saturated),
     .hold_tag       (hold_tag),
     .strobe_error   (strobe_error),
     .busy           (xtalk_busy)
@@ -564,6 +567,7 @@ module ternion_core
     .test_enable        (scan_en),
     .hold_valid         (hold_valid),
     .hold_data          (hold_data),
+    .hold_saturated     (hold_saturated),
     .hold_tag           (hold_tag),
     .tmpl_men           (tmpl_men),
     .tmpl_wen           (tmpl_wen),
@@ -591,6 +595,7 @@ module ternion_core
     .result_valid       (result_valid),
     .result_channel     (result_channel),
     .result_value       (result_value),
+    .result_saturated   (result_saturated),
     .result_frame_start (result_frame_start),
     .result_line_start  (result_line_start),
     .mon_valid          (mon_valid),
@@ -629,6 +634,7 @@ module ternion_core
     .result_valid       (result_valid),
     .result_channel     (result_channel),
     .result_value       (result_value),
+    .result_saturated   (result_saturated),
     .result_frame_start (result_frame_start),
     .result_line_start  (result_line_start),
     .overflow           (out_overflow),
diff --git a/rtl/weighting.sv b/rtl/weighting.sv
index 555f923..41efc82 100644
--- a/rtl/weighting.sv
+++ b/rtl/weighting.sv
@@ -11,6 +11,7 @@ module weighting
 
   input  logic                        hold_valid,
   input  logic [CHANNELS*XC_BITS-1:0] hold_data,
+  input  logic [CHANNELS-1:0]         hold_saturated,
   input  set_tag_t                    hold_tag,
 
   output logic [1:0]                  tmpl_men,
@@ -43,6 +44,7 @@ module weighting
   output logic                        result_valid,
   output logic [3:0]                  result_channel,
   output logic [RESULT_BITS-1:0]      result_value,
+  output logic                        result_saturated,
   output logic                        result_frame_start,
   output logic                        result_line_start,
 
@@ -310,10 +312,13 @@ module weighting
   // ==========================================================================
 
   // ---------------------------------------------------------------- stage 2: channel value
+  // A saturation flag travels beside the value from here to the result.
   logic signed [XC_BITS-1:0] xc;
+  logic                      xc_saturated;
 
   always_ff @(posedge clk) begin
-    xc <= hold_data[stage_channel[2]*XC_BITS +: XC_BITS];
+    xc           <= hold_data[stage_channel[2]*XC_BITS +: XC_BITS];
+    xc_saturated <= hold_saturated[stage_channel[2]];
   end
 
   // ---------------------------------------------------------------- stage 3: subtract
@@ -324,14 +329,18 @@ module weighting
   logic signed [D_BITS-1:0] difference_next;
   logic signed [D_BITS-1:0] difference;
   logic signed [15:0]       weight;
+  logic                     difference_out_of_range;
+  logic                     difference_saturated;
 
   assign template_value  = stage_channel[3][3] ? tmpl_rdata[1] : tmpl_rdata[0];
   assign weight_word     = tag.page ? wgt_rdata[1] : wgt_rdata[0];
   assign weight_value    = stage_channel[3][0] ? weight_word[31:16] : weight_word[15:0];
   assign difference_full = (XC_BITS+1)'(xc) - (XC_BITS+1)'(template_value);
 
+  assign difference_out_of_range = difference_full[XC_BITS] != difference_full[XC_BITS-1];
+
   always_comb begin
-    if (difference_full[XC_BITS] != difference_full[XC_BITS-1]) begin
+    if (difference_out_of_range) begin
       difference_next = difference_full[XC_BITS] ? {1'b1, {(D_BITS-1){1'b0}}} : {1'b0, {(D_BITS-1){1'b1}}};
     end else begin
       difference_next = difference_full[D_BITS-1:0];
@@ -339,24 +348,29 @@ module weighting
   end
 
   always_ff @(posedge clk) begin
-    difference <= difference_next;
-    weight     <= weight_value;
+    difference           <= difference_next;
+    weight               <= weight_value;
+    difference_saturated <= xc_saturated | difference_out_of_range;
   end
 
   // ---------------------------------------------------------------- stage 4: partial products
   logic signed [D_BITS+8:0] product_low;
   logic signed [D_BITS+7:0] product_high;
+  logic                     partial_saturated;
 
   always_ff @(posedge clk) begin
-    product_low  <= difference * $signed({1'b0, weight[7:0]});
-    product_high <= difference * $signed(weight[15:8]);
+    product_low       <= difference * $signed({1'b0, weight[7:0]});
+    product_high      <= difference * $signed(weight[15:8]);
+    partial_saturated <= difference_saturated;
   end
 
   // ---------------------------------------------------------------- stage 5: product
   logic signed [D_BITS+15:0] product;
+  logic                      product_saturated;
 
   always_ff @(posedge clk) begin
-    product <= ((D_BITS+16)'(product_high) <<< 8) + (D_BITS+16)'(product_low);
+    product           <= ((D_BITS+16)'(product_high) <<< 8) + (D_BITS+16)'(product_low);
+    product_saturated <= partial_saturated;
   end
 
   // ---------------------------------------------------------------- stage 6: accumulate
@@ -368,10 +382,16 @@ module weighting
   logic [CHANNELS-1:0]              accumulator_clk;
   logic                             last_clk;
   logic [PIXEL_ACC_BITS-FRAC_BITS-1:0] last_sum;
+  logic [CHANNELS-1:0]              pixel_saturated;
+  logic                             pixel_saturated_next;
+  logic                             last_saturated;
 
   assign accumulator_base = tag.first ? PIXEL_ACC_BITS'(1 << (FRAC_BITS - 1)) : accumulator[stage_channel[6]];
   assign accumulator_sum  = accumulator_base + PIXEL_ACC_BITS'(product);
 
+  // The pixel's first set clears the flag, as it does the sum.
+  assign pixel_saturated_next = (!tag.first && pixel_saturated[stage_channel[6]]) || product_saturated;
+
   for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_accumulator
     clock_gate u_gate (
       .clk         (clk),
@@ -381,12 +401,15 @@ module weighting
     );
 
     logic signed [PIXEL_ACC_BITS-1:0] value;
+    logic                             saturated;
 
     always_ff @(posedge accumulator_clk[channel]) begin
-      value <= accumulator_sum;
+      value     <= accumulator_sum;
+      saturated <= pixel_saturated_next;
     end
 
-    assign accumulator[channel] = value;
+    assign accumulator[channel]     = value;
+    assign pixel_saturated[channel] = saturated;
   end
 
   clock_gate u_last_gate (
@@ -397,15 +420,19 @@ module weighting
   );
 
   always_ff @(posedge last_clk) begin
-    last_sum <= accumulator_sum[PIXEL_ACC_BITS-1:FRAC_BITS];
+    last_sum       <= accumulator_sum[PIXEL_ACC_BITS-1:FRAC_BITS];
+    last_saturated <= pixel_saturated_next;
   end
 
   // ---------------------------------------------------------------- stage 7: round and limit
   logic [RESULT_BITS-1:0] result_next;
+  logic                   result_out_of_range;
+
+  assign result_out_of_range = (last_sum[PIXEL_ACC_BITS-FRAC_BITS-1:RESULT_BITS-1] != '0)
+                            && (last_sum[PIXEL_ACC_BITS-FRAC_BITS-1:RESULT_BITS-1] != '1);
 
   always_comb begin
-    if ((last_sum[PIXEL_ACC_BITS-FRAC_BITS-1:RESULT_BITS-1] != '0)
-        && (last_sum[PIXEL_ACC_BITS-FRAC_BITS-1:RESULT_BITS-1] != '1)) begin
+    if (result_out_of_range) begin
       result_next = last_sum[PIXEL_ACC_BITS-FRAC_BITS-1] ? {1'b1, {(RESULT_BITS-1){1'b0}}} : {1'b0, {(RESULT_BITS-1){1'b1}}};
     end else begin
       result_next = last_sum[RESULT_BITS-1:0];
@@ -413,7 +440,8 @@ module weighting
   end
 
   always_ff @(posedge clk) begin
-    result_value <= result_next;
+    result_value     <= result_next;
+    result_saturated <= last_saturated | result_out_of_range;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/xtalk_array.sv b/rtl/xtalk_array.sv
index 84c5478..8088a61 100644
--- a/rtl/xtalk_array.sv
+++ b/rtl/xtalk_array.sv
@@ -41,6 +41,7 @@ module xtalk_array
 
   output logic                        hold_valid,
   output logic [CHANNELS*XC_BITS-1:0] hold_data,
+  output logic [CHANNELS-1:0]         hold_saturated,
   output set_tag_t                    hold_tag,
 
   output logic                        strobe_error,
@@ -314,21 +315,25 @@ module xtalk_array
   // ================================================================ lanes
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [1:0][XC_BITS-1:0] lane_hold;
+    logic [1:0]              lane_saturated;
 
     xtalk_lane u_lane (
-      .clk          (clk),
-      .rst_n        (rst_n),
-      .test_enable  (test_enable),
-      .sample       (broadcast_sample),
-      .sample_valid (broadcast_valid),
-      .sample_first (broadcast_first),
-      .sample_last  (broadcast_last),
-      .coef         (coef_rdata[lane*COEF_BITS +: COEF_BITS]),
-      .hold         (lane_hold)
+      .clk            (clk),
+      .rst_n          (rst_n),
+      .test_enable    (test_enable),
+      .sample         (broadcast_sample),
+      .sample_valid   (broadcast_valid),
+      .sample_first   (broadcast_first),
+      .sample_last    (broadcast_last),
+      .coef           (coef_rdata[lane*COEF_BITS +: COEF_BITS]),
+      .hold           (lane_hold),
+      .hold_saturated (lane_saturated)
     );
 
     assign hold_data[lane*XC_BITS +: XC_BITS]         = lane_hold[0];
     assign hold_data[(lane+LANES)*XC_BITS +: XC_BITS] = lane_hold[1];
+    assign hold_saturated[lane]                       = lane_saturated[0];
+    assign hold_saturated[lane+LANES]                 = lane_saturated[1];
   end
 
   // ================================================================ hold handshake
diff --git a/rtl/xtalk_lane.sv b/rtl/xtalk_lane.sv
index ae8374f..355d509 100644
--- a/rtl/xtalk_lane.sv
+++ b/rtl/xtalk_lane.sv
@@ -16,7 +16,8 @@ module xtalk_lane
 
   input  logic [COEF_BITS-1:0]        coef,
 
-  output logic [1:0][XC_BITS-1:0]     hold
+  output logic [1:0][XC_BITS-1:0]     hold,
+  output logic [1:0]                  hold_saturated
 );
 
   localparam int PARTIAL_BITS = 24;
@@ -99,6 +100,7 @@ module xtalk_lane
   // (acc >>> 14) + acc[13]. The sum of 16 products stays below 2^35 - 2^13,
   // so the increment cannot overflow.
   logic [1:0][XC_BITS-1:0] rounded;
+  logic [1:0]              out_of_range;
 
   for (genvar half = 0; half < 2; half++) begin : g_half
     logic                         acc_clk;
@@ -122,6 +124,7 @@ module xtalk_lane
 
     assign shifted  = accumulator[ACC_BITS-1:FRAC_BITS] + ROUND_BITS'(accumulator[FRAC_BITS-1]);
     assign in_range = shifted[ROUND_BITS-1:XC_BITS-1] == '0 || shifted[ROUND_BITS-1:XC_BITS-1] == '1;
+    assign out_of_range[half] = !in_range;
 
     always_comb begin
       if (in_range) begin
@@ -147,7 +150,8 @@ module xtalk_lane
   );
 
   always_ff @(posedge hold_clk) begin
-    hold <= rounded;
+    hold           <= rounded;
+    hold_saturated <= out_of_range;
   end
 
 endmodule

// ============================================================================
// weighting.sv : template subtraction, weight multiply and pixel sums
// ============================================================================

module weighting
  import ternion_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        hold_valid,
  input  logic [CHANNELS*XC_BITS-1:0] hold_data,
  input  logic [CHANNELS-1:0]         hold_saturated,
  input  set_tag_t                    hold_tag,

  output logic [1:0]                  tmpl_men,
  output logic [1:0]                  tmpl_wen,
  output logic [1:0]                  tmpl_ren,
  output logic [1:0][8:0]             tmpl_addr,
  output logic [1:0][15:0]            tmpl_din,
  output logic [1:0][15:0]            tmpl_bm,
  input  logic [1:0][15:0]            tmpl_rdata,

  output logic [1:0]                  wgt_men,
  output logic [1:0]                  wgt_wen,
  output logic [1:0]                  wgt_ren,
  output logic [1:0][8:0]             wgt_addr,
  output logic [1:0][31:0]            wgt_din,
  output logic [1:0][31:0]            wgt_bm,
  input  logic [1:0][31:0]            wgt_rdata,

  input  logic                        tmpl_wr_valid,
  input  logic [9:0]                  tmpl_wr_addr,
  input  logic [15:0]                 tmpl_wr_data,
  output logic                        tmpl_wr_done,

  input  logic                        wgt_wr_valid,
  input  logic [9:0]                  wgt_wr_addr,
  input  logic [15:0]                 wgt_wr_data,
  input  logic                        wgt_wr_page,
  output logic                        wgt_wr_done,

  output logic                        result_valid,
  output logic [3:0]                  result_channel,
  output logic [RESULT_BITS-1:0]      result_value,
  output logic                        result_saturated,
  output logic                        result_frame_start,
  output logic                        result_line_start,

  output logic                        mon_valid,
  output logic [3:0]                  mon_channel,
  output logic [D_BITS-1:0]           mon_value,
  output set_tag_t                    mon_tag,

  output logic                        busy,
  output logic                        set_retire,
  output logic                        set_retire_page
);

  localparam int LAST_STAGE = 7;

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  // The unit clock runs while a set is in flight or arriving, while a table
  // write is requested or pending, and in reset. Every register on it, and
  // every gate behind it, changes only in those cycles.
  logic                unit_clk;
  logic                unit_enable;
  logic                reset_done;
  logic                issue_active;
  logic [LAST_STAGE:1] stage_valid;
  logic                result_stage_valid;
  logic                template_pending;
  logic                weight_pending;

  assign unit_enable = !reset_done || hold_valid || issue_active || (|stage_valid) || result_stage_valid
                    || tmpl_wr_valid || template_pending || tmpl_wr_done
                    || wgt_wr_valid || weight_pending || wgt_wr_done;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Set sequencing
  // ==========================================================================

  // ---------------------------------------------------------------- set tag
  set_tag_t tag;
  logic     tag_clk;

  clock_gate u_tag_gate (
    .clk         (unit_clk),
    .enable      (hold_valid),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= hold_tag;
    end
  end

  // ---------------------------------------------------------------- read issue
  // Channel 0 is read in the hold_valid cycle itself, from the incoming tag.
  logic [3:0] issue_count;
  logic       read_request;
  logic [3:0] read_channel;
  logic [5:0] read_pos;
  logic       read_page;

  assign read_request = hold_valid | issue_active;
  assign read_channel = issue_active ? issue_count : 4'd0;
  assign read_pos     = issue_active ? tag.pos : hold_tag.pos;
  assign read_page    = issue_active ? tag.page : hold_tag.page;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_count  <= 4'd0;
    end else if (issue_active) begin
      issue_count <= issue_count + 4'd1;
      if (issue_count == 4'd15) begin
        issue_active <= 1'b0;
      end
    end else if (hold_valid) begin
      issue_active <= 1'b1;
      issue_count  <= 4'd1;
    end
  end

  // ---------------------------------------------------------------- pipeline control
  // result_stage_valid keeps the unit clock on for the edge at which
  // result_channel takes the empty slot behind the last channel of a set.
  logic [3:0] stage_channel [1:LAST_STAGE];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid        <= '0;
      result_stage_valid <= 1'b0;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        stage_channel[stage] <= 4'd0;
      end
    end else begin
      stage_valid        <= {stage_valid[LAST_STAGE-1:1], read_request};
      result_stage_valid <= stage_valid[LAST_STAGE];
      stage_channel[1]   <= read_channel;
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        stage_channel[stage] <= stage_channel[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------- set retire
  // Pulses once the last weight read of the set has reached the macro pins, so
  // any write to that page that follows reaches the macro after the read.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_retire      <= 1'b0;
      set_retire_page <= 1'b0;
    end else begin
      set_retire      <= read_request && (read_channel == 4'd15);
      set_retire_page <= read_page;
    end
  end

  assign busy = hold_valid | issue_active | (|stage_valid) | result_valid;

  // ==========================================================================
  // Table writes
  // ==========================================================================

  // ---------------------------------------------------------------- template request
  // A request is taken once and answered by one done pulse. The valid input
  // may be a pulse or a level held until done, since nothing is taken while
  // done is high.
  logic        template_accept;
  logic        template_issue;
  logic        template_write_clk;
  logic [9:0]  template_write_addr;
  logic [15:0] template_write_data;

  assign template_accept = tmpl_wr_valid & ~template_pending & ~tmpl_wr_done;
  assign template_issue  = template_pending & ~read_request;

  clock_gate u_template_write_gate (
    .clk         (unit_clk),
    .enable      (template_accept),
    .test_enable (test_enable),
    .gated_clk   (template_write_clk)
  );

  always_ff @(posedge template_write_clk) begin
    template_write_addr <= tmpl_wr_addr;
    template_write_data <= tmpl_wr_data;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      template_pending <= 1'b0;
      tmpl_wr_done     <= 1'b0;
    end else begin
      tmpl_wr_done <= template_issue;
      if (template_accept) begin
        template_pending <= 1'b1;
      end else if (template_issue) begin
        template_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- weight request
  logic        weight_accept;
  logic        weight_issue;
  logic        weight_write_clk;
  logic [9:0]  weight_write_addr;
  logic [15:0] weight_write_data;
  logic        weight_write_page;

  assign weight_accept = wgt_wr_valid & ~weight_pending & ~wgt_wr_done;
  assign weight_issue  = weight_pending & ~(read_request & (read_page == weight_write_page));

  clock_gate u_weight_write_gate (
    .clk         (unit_clk),
    .enable      (weight_accept),
    .test_enable (test_enable),
    .gated_clk   (weight_write_clk)
  );

  always_ff @(posedge weight_write_clk) begin
    weight_write_addr <= wgt_wr_addr;
    weight_write_data <= wgt_wr_data;
    weight_write_page <= wgt_wr_page;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_pending <= 1'b0;
      wgt_wr_done    <= 1'b0;
    end else begin
      wgt_wr_done <= weight_issue;
      if (weight_accept) begin
        weight_pending <= 1'b1;
      end else if (weight_issue) begin
        weight_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  // ---------------------------------------------------------------- templates
  // Both template macros share one address register, because a template write
  // waits for a cycle in which neither macro is read.
  logic [8:0] template_addr;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_men <= 2'b00;
      tmpl_wen <= 2'b00;
      tmpl_ren <= 2'b00;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        tmpl_ren[macro] <= read_request && (read_channel[3] == 1'(macro));
        tmpl_wen[macro] <= template_issue && (template_write_addr[9] == 1'(macro));
        tmpl_men[macro] <= (read_request && (read_channel[3] == 1'(macro)))
                        || (template_issue && (template_write_addr[9] == 1'(macro)));
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_request) begin
      template_addr <= {read_pos, read_channel[2:0]};
    end else begin
      template_addr <= {template_write_addr[5:0], template_write_addr[8:6]};
    end
  end

  // The request registers hold the data through the write cycle, since no new
  // request is taken while the done pulse is high.
  for (genvar macro = 0; macro < 2; macro++) begin : g_template_port
    assign tmpl_addr[macro] = template_addr;
    assign tmpl_din[macro]  = template_write_data;
    assign tmpl_bm[macro]   = 16'hFFFF;
  end

  // ---------------------------------------------------------------- weights
  // A word holds the weights of an even and an odd channel. Only the even
  // channel reads it, and the odd one takes the word that the read capture
  // register still holds, since the macro is not read in between.
  logic [1:0][8:0] weight_addr;
  logic [1:0]      weight_write_here;
  logic [1:0]      weight_read_here;

  for (genvar macro = 0; macro < 2; macro++) begin : g_weight_select
    assign weight_write_here[macro] = weight_issue && (weight_write_page == 1'(macro));
    assign weight_read_here[macro]  = read_request && !read_channel[0] && (read_page == 1'(macro));
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_men <= 2'b00;
      wgt_wen <= 2'b00;
      wgt_ren <= 2'b00;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        wgt_ren[macro] <= weight_read_here[macro];
        wgt_wen[macro] <= weight_write_here[macro];
        wgt_men[macro] <= weight_read_here[macro] || weight_write_here[macro];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (weight_write_here[macro]) begin
        weight_addr[macro] <= {weight_write_addr[5:0], weight_write_addr[9:7]};
      end else begin
        weight_addr[macro] <= {read_pos, read_channel[3:1]};
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_weight_port
    assign wgt_addr[macro] = weight_addr[macro];
    assign wgt_din[macro]  = {weight_write_data, weight_write_data};
    assign wgt_bm[macro]   = weight_write_addr[6] ? 32'hFFFF_0000 : 32'h0000_FFFF;
  end

  // ==========================================================================
  // Data path
  // ==========================================================================

  // ---------------------------------------------------------------- stage 2: channel value
  // A saturation flag travels beside the value from here to the result.
  logic signed [XC_BITS-1:0] xc;
  logic                      xc_saturated;
  logic                      channel_clk;

  clock_gate u_channel_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    xc           <= hold_data[stage_channel[2]*XC_BITS +: XC_BITS];
    xc_saturated <= hold_saturated[stage_channel[2]];
  end

  // ---------------------------------------------------------------- stage 3: subtract
  logic signed [15:0]       template_value;
  logic        [31:0]       weight_word;
  logic signed [15:0]       weight_value;
  logic signed [XC_BITS:0]  difference_full;
  logic signed [D_BITS-1:0] difference_next;
  logic signed [D_BITS-1:0] difference;
  logic signed [15:0]       weight;
  logic                     difference_out_of_range;
  logic                     difference_saturated;
  logic                     subtract_clk;

  assign template_value  = stage_channel[3][3] ? tmpl_rdata[1] : tmpl_rdata[0];
  assign weight_word     = tag.page ? wgt_rdata[1] : wgt_rdata[0];
  assign weight_value    = stage_channel[3][0] ? weight_word[31:16] : weight_word[15:0];
  assign difference_full = (XC_BITS+1)'(xc) - (XC_BITS+1)'(template_value);

  assign difference_out_of_range = difference_full[XC_BITS] != difference_full[XC_BITS-1];

  always_comb begin
    if (difference_out_of_range) begin
      difference_next = difference_full[XC_BITS] ? {1'b1, {(D_BITS-1){1'b0}}} : {1'b0, {(D_BITS-1){1'b1}}};
    end else begin
      difference_next = difference_full[D_BITS-1:0];
    end
  end

  clock_gate u_subtract_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    difference           <= difference_next;
    weight               <= weight_value;
    difference_saturated <= xc_saturated | difference_out_of_range;
  end

  // ---------------------------------------------------------------- stage 4: partial products
  logic signed [D_BITS+8:0] product_low;
  logic signed [D_BITS+7:0] product_high;
  logic                     partial_saturated;
  logic                     partial_clk;

  clock_gate u_partial_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[4]),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    product_low       <= difference * $signed({1'b0, weight[7:0]});
    product_high      <= difference * $signed(weight[15:8]);
    partial_saturated <= difference_saturated;
  end

  // ---------------------------------------------------------------- stage 5: product
  logic signed [D_BITS+15:0] product;
  logic                      product_saturated;
  logic                      product_clk;

  clock_gate u_product_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[5]),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product           <= ((D_BITS+16)'(product_high) <<< 8) + (D_BITS+16)'(product_low);
    product_saturated <= partial_saturated;
  end

  // ---------------------------------------------------------------- stage 6: accumulate
  // The first set of a pixel loads the rounding offset 2^13 with its product,
  // so the result is the sum shifted right by 14 with no adder after the last set.
  logic signed [PIXEL_ACC_BITS-1:0] accumulator [CHANNELS];
  logic signed [PIXEL_ACC_BITS-1:0] accumulator_base;
  logic signed [PIXEL_ACC_BITS-1:0] accumulator_sum;
  logic [CHANNELS-1:0]              accumulator_clk;
  logic                             last_clk;
  logic [PIXEL_ACC_BITS-FRAC_BITS-1:0] last_sum;
  logic [CHANNELS-1:0]              pixel_saturated;
  logic                             pixel_saturated_next;
  logic                             last_saturated;

  assign accumulator_base = tag.first ? PIXEL_ACC_BITS'(1 << (FRAC_BITS - 1)) : accumulator[stage_channel[6]];
  assign accumulator_sum  = accumulator_base + PIXEL_ACC_BITS'(product);

  // The pixel's first set clears the flag, as it does the sum.
  assign pixel_saturated_next = (!tag.first && pixel_saturated[stage_channel[6]]) || product_saturated;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_accumulator
    clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (stage_valid[6] && (stage_channel[6] == channel)),
      .test_enable (test_enable),
      .gated_clk   (accumulator_clk[channel])
    );

    logic signed [PIXEL_ACC_BITS-1:0] value;
    logic                             saturated;

    always_ff @(posedge accumulator_clk[channel]) begin
      value     <= accumulator_sum;
      saturated <= pixel_saturated_next;
    end

    assign accumulator[channel]     = value;
    assign pixel_saturated[channel] = saturated;
  end

  clock_gate u_last_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[6] && tag.last),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_sum       <= accumulator_sum[PIXEL_ACC_BITS-1:FRAC_BITS];
    last_saturated <= pixel_saturated_next;
  end

  // ---------------------------------------------------------------- stage 7: round and limit
  logic [RESULT_BITS-1:0] result_next;
  logic                   result_out_of_range;
  logic                   result_clk;

  assign result_out_of_range = (last_sum[PIXEL_ACC_BITS-FRAC_BITS-1:RESULT_BITS-1] != '0)
                            && (last_sum[PIXEL_ACC_BITS-FRAC_BITS-1:RESULT_BITS-1] != '1);

  always_comb begin
    if (result_out_of_range) begin
      result_next = last_sum[PIXEL_ACC_BITS-FRAC_BITS-1] ? {1'b1, {(RESULT_BITS-1){1'b0}}} : {1'b0, {(RESULT_BITS-1){1'b1}}};
    end else begin
      result_next = last_sum[RESULT_BITS-1:0];
    end
  end

  // last_sum loads only for the last set of a pixel, and the result registers
  // take it at the next edge, the one that raises result_valid.
  clock_gate u_result_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[LAST_STAGE] && tag.last),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_value     <= result_next;
    result_saturated <= last_saturated | result_out_of_range;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid       <= 1'b0;
      result_channel     <= 4'd0;
      result_frame_start <= 1'b0;
      result_line_start  <= 1'b0;
    end else begin
      result_valid       <= stage_valid[LAST_STAGE] && tag.last;
      result_channel     <= stage_channel[LAST_STAGE];
      result_frame_start <= tag.frame_start;
      result_line_start  <= tag.line_start;
    end
  end

  // ---------------------------------------------------------------- monitor feed
  assign mon_valid   = stage_valid[4];
  assign mon_channel = stage_channel[4];
  assign mon_value   = difference;
  assign mon_tag     = tag;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Registers hold any value before the first reset, so nothing is judged
  // until a clock edge has found rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // verilator lint_off SYNCASYNCNET

  // A new set may only arrive once the previous one has left the pipeline,
  // because the tag register serves the whole set.
  a_set_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      hold_valid |-> !issue_active && (stage_valid == '0) && !result_valid);

  a_template_no_collision : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !((|tmpl_wen) && (|tmpl_ren)));

  a_weight_no_collision : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(|(wgt_wen & wgt_ren)));

  // The idle address and page registers follow hold_tag, which the array
  // loads only at the edge that raises hold_valid, so they hold while the
  // unit clock is stopped.
  a_tag_with_valid : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !$stable(hold_tag) |-> hold_valid);

  // unit clock stopped only where it would load what is held
  a_unit_clock_idle : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !unit_enable |-> (stage_channel[1] === read_channel)
                    && (result_channel === stage_channel[LAST_STAGE])
                    && (result_frame_start === tag.frame_start)
                    && (result_line_start === tag.line_start)
                    && (set_retire_page === read_page)
                    && (template_addr === {template_write_addr[5:0], template_write_addr[8:6]})
                    && (weight_addr[0] === {read_pos, read_channel[3:1]})
                    && (weight_addr[1] === {read_pos, read_channel[3:1]}));

  // verilator lint_on SYNCASYNCNET

endmodule

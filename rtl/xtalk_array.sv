// ============================================================================
// xtalk_array.sv : sample sequencer, coefficient port and crosstalk lanes
// ============================================================================

module xtalk_array
  import ternion_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        fifo_valid,
  input  logic [FIFO_BITS-1:0]        fifo_data,
  output logic                        fifo_ready,

  input  logic                        acq_enable,
  input  logic                        bist_running,
  input  logic [6:0]                  sets_per_pixel,
  input  logic [11:0]                 line_length,
  input  logic [11:0]                 overscan_first,
  input  logic [11:0]                 overscan_last,

  output logic                        pixel_start,
  input  logic                        page_in,
  output logic                        set_start,
  output logic                        set_start_page,

  output logic                        coef_men,
  output logic                        coef_wen,
  output logic                        coef_ren,
  output logic [5:0]                  coef_addr,
  output logic [LANES*COEF_BITS-1:0]  coef_din,
  output logic [LANES*COEF_BITS-1:0]  coef_bm,
  input  logic [LANES*COEF_BITS-1:0]  coef_rdata,

  input  logic                        coef_wr_valid,
  input  logic [7:0]                  coef_wr_addr,
  input  logic [COEF_BITS-1:0]        coef_wr_data,
  input  logic                        coef_wr_page,
  output logic                        coef_wr_done,

  output logic                        hold_valid,
  output logic [CHANNELS*XC_BITS-1:0] hold_data,
  output logic [CHANNELS-1:0]         hold_saturated,
  output set_tag_t                    hold_tag,

  output logic                        strobe_error,
  output logic                        busy
);

  // Stages count edges from the one that pops a sample. Half 0 is read at
  // edge 0 and summed at edge 4, half 1 is read at edge 1 and summed at edge 5,
  // and the hold buffer loads at edge 6.
  localparam int HOLD_STAGE = 6;

  // ================================================================ unit clock
  // The registers of the array and of its lanes run on array_clk, which the
  // unit gate below the hold handshake opens while a set is in flight.
  logic array_clk;

  // ================================================================ sequencer
  logic       pop_ready;
  logic       pop;
  logic       acquiring;
  logic       take;
  logic       strobe_pixel;
  logic       strobe_frame;
  logic       pixel_begin;
  logic       accept;
  logic       commit;
  logic       last_set;

  logic       in_pixel;
  logic [3:0] sample_index;
  logic [5:0] set_index;
  logic       pixel_page;

  logic [3:0] read_index;
  logic       read_page;

  // The FIFO may be popped in every other cycle at most, because each sample
  // holds the broadcast register for both halves.
  assign fifo_ready   = pop_ready;
  assign pop          = fifo_valid & pop_ready;
  assign acquiring    = acq_enable & ~bist_running;
  assign take         = pop & acquiring;
  assign strobe_pixel = fifo_data[SAMPLE_BITS];
  assign strobe_frame = fifo_data[SAMPLE_BITS+1];

  // A pixel strobe always starts a pixel. Other samples count only inside a
  // pixel, so the gap after the last set and anything before the first strobe
  // are dropped.
  assign pixel_begin = take & strobe_pixel;
  assign accept      = pixel_begin | (take & in_pixel);
  assign read_index  = pixel_begin ? 4'd0 : sample_index;
  assign read_page   = pixel_begin ? page_in : pixel_page;
  assign commit      = accept & (read_index == 4'd15);
  assign last_set    = {1'b0, set_index} == sets_per_pixel - 7'd1;
  assign pixel_start = pixel_begin;

  // The FIFO is drained while acquisition is off as well, so pop_ready
  // toggles in most cycles and stays on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_ready <= 1'b0;
    end else begin
      pop_ready <= ~pop;
    end
  end

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pixel     <= 1'b0;
      sample_index <= '0;
      set_index    <= '0;
      strobe_error <= 1'b0;
    end else begin
      // A frame strobe without a pixel strobe is flagged, and its sample is
      // taken as an ordinary one.
      strobe_error <= (take & strobe_frame & ~strobe_pixel) | (pixel_begin & in_pixel);
      if (!acquiring) begin
        in_pixel     <= 1'b0;
        sample_index <= '0;
        set_index    <= '0;
      end else if (pixel_begin) begin
        in_pixel     <= 1'b1;
        sample_index <= 4'd1;
        set_index    <= '0;
      end else if (accept) begin
        sample_index <= sample_index + 4'd1;
        if (commit) begin
          if (last_set) begin
            in_pixel  <= 1'b0;
            set_index <= '0;
          end else begin
            set_index <= set_index + 6'd1;
          end
        end
      end
    end
  end

  // ================================================================ line position
  // Positions count from the first frame strobe taken since reset or since
  // acquisition resumed. Before it no pixel carries line_start or overscan.
  logic        have_frame;
  logic        positioned;
  logic        pixel_clk;
  logic [11:0] column;
  logic [11:0] column_next;
  logic        column_line_start;
  logic        pixel_frame;
  logic        pixel_line_start;
  logic        pixel_overscan;
  logic        pixel_last_overscan;
  logic        column_overscan;

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_frame <= 1'b0;
    end else if (!acquiring) begin
      have_frame <= 1'b0;
    end else if (pixel_begin && strobe_frame) begin
      have_frame <= 1'b1;
    end
  end

  assign positioned = have_frame | strobe_frame;

  always_comb begin
    if (strobe_frame || column >= line_length - 12'd1) begin
      column_next = '0;
    end else begin
      column_next = column + 12'd1;
    end
  end

  assign column_overscan   = positioned && column_next >= overscan_first && column_next <= overscan_last;
  assign column_line_start = positioned && column_next == '0;

  clock_gate u_gate_pixel (
    .clk         (array_clk),
    .enable      (pixel_begin),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  // Every pixel strobe counts as a column, dropped pixels included, since
  // the column is a position on the sensor.
  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      column               <= '0;
      pixel_page           <= 1'b0;
      pixel_frame          <= 1'b0;
      pixel_line_start     <= 1'b0;
      pixel_overscan       <= 1'b0;
      pixel_last_overscan  <= 1'b0;
    end else begin
      column               <= column_next;
      pixel_page           <= page_in;
      pixel_frame          <= strobe_frame;
      pixel_line_start     <= column_line_start;
      pixel_overscan       <= column_overscan;
      pixel_last_overscan  <= column_overscan && (column_next == overscan_last || column_next == line_length - 12'd1);
    end
  end

  // ================================================================ set tag
  // The pixel fields repeat in every set of the pixel. The tag is taken when
  // the set completes and waits there until the sums reach the hold buffer.
  logic     tag_clk;
  set_tag_t commit_tag;

  clock_gate u_gate_tag (
    .clk         (array_clk),
    .enable      (commit),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_tag <= '0;
    end else begin
      commit_tag.pos            <= set_index;
      commit_tag.first          <= set_index == '0;
      commit_tag.last           <= last_set;
      commit_tag.page           <= pixel_page;
      commit_tag.frame_start    <= pixel_frame;
      commit_tag.line_start     <= pixel_line_start;
      commit_tag.overscan       <= pixel_overscan;
      commit_tag.last_overscan  <= pixel_last_overscan;
    end
  end

  // A set is reported to page tracking only once it is complete, so that a
  // broken set, which never retires, is never counted. Its reads use the
  // page of the running pixel, which cannot become the shadow page before
  // the next pixel strobe ends the set.
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_start <= 1'b0;
    end else begin
      set_start <= commit;
    end
  end

  assign set_start_page = commit_tag.page;

  // ================================================================ coefficient port
  // Half 0 is read in the pop cycle itself, from the sequencer state and the
  // strobe bit, and half 1 in the next cycle. A table write takes any other
  // cycle, so the array never waits for it. No write is taken in reset or in
  // the first cycle after it.
  logic       reset_done;
  logic       read_second;
  logic [4:0] second_word;
  logic       write_go;

  assign write_go = coef_wr_valid & reset_done & ~coef_wr_done & ~bist_running & ~accept & ~read_second;

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done   <= 1'b0;
      read_second  <= 1'b0;
      second_word  <= '0;
      coef_wr_done <= 1'b0;
    end else begin
      reset_done   <= 1'b1;
      read_second  <= accept;
      coef_wr_done <= write_go;
      if (accept) begin
        second_word <= {read_page, read_index};
      end
    end
  end

  assign coef_men = accept | read_second | write_go;
  assign coef_ren = accept | read_second;
  assign coef_wen = write_go;

  always_comb begin
    if (accept) begin
      coef_addr = {read_page, read_index, 1'b0};
    end else if (read_second) begin
      coef_addr = {second_word, 1'b1};
    end else begin
      coef_addr = {coef_wr_page, coef_wr_addr[3:0], coef_wr_addr[7]};
    end
  end

  // Channel c sits in lane c mod 8 of word {page, k, c / 8}.
  assign coef_din = {LANES{coef_wr_data}};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    assign coef_bm[lane*COEF_BITS +: COEF_BITS] = {COEF_BITS{coef_wr_addr[6:4] == 3'(lane)}};
  end

  // ================================================================ broadcast
  logic                   broadcast_clk;
  logic [SAMPLE_BITS-1:0] broadcast_sample;
  logic                   broadcast_valid;
  logic                   broadcast_first;
  logic                   broadcast_last;

  clock_gate u_gate_broadcast (
    .clk         (array_clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_sample <= fifo_data[SAMPLE_BITS-1:0];
  end

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      broadcast_last  <= 1'b0;
    end else begin
      broadcast_valid <= accept;
      broadcast_first <= accept & (read_index == 4'd0);
      broadcast_last  <= commit;
    end
  end

  // ================================================================ lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][XC_BITS-1:0] lane_hold;
    logic [1:0]              lane_saturated;

    xtalk_lane u_lane (
      .clk            (array_clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .sample         (broadcast_sample),
      .sample_valid   (broadcast_valid),
      .sample_first   (broadcast_first),
      .sample_last    (broadcast_last),
      .coef           (coef_rdata[lane*COEF_BITS +: COEF_BITS]),
      .hold           (lane_hold),
      .hold_saturated (lane_saturated)
    );

    assign hold_data[lane*XC_BITS +: XC_BITS]         = lane_hold[0];
    assign hold_data[(lane+LANES)*XC_BITS +: XC_BITS] = lane_hold[1];
    assign hold_saturated[lane]                       = lane_saturated[0];
    assign hold_saturated[lane+LANES]                 = lane_saturated[1];
  end

  // ================================================================ hold handshake
  // These shadow the lanes' stage registers: valid_stage[n] and
  // commit_stage[n] are set n edges after the pop.
  logic [HOLD_STAGE-1:1] valid_stage;
  logic [HOLD_STAGE-1:1] commit_stage;
  logic                  hold_tag_clk;

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage  <= '0;
      commit_stage <= '0;
      hold_valid   <= 1'b0;
    end else begin
      valid_stage  <= {valid_stage[HOLD_STAGE-2:1], broadcast_valid};
      commit_stage <= {commit_stage[HOLD_STAGE-2:1], broadcast_last};
      hold_valid   <= commit_stage[HOLD_STAGE-1];
    end
  end

  clock_gate u_gate_hold_tag (
    .clk         (array_clk),
    .enable      (commit_stage[HOLD_STAGE-1]),
    .test_enable (test_enable),
    .gated_clk   (hold_tag_clk)
  );

  always_ff @(posedge hold_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_tag <= '0;
    end else begin
      hold_tag <= commit_tag;
    end
  end

  assign busy = (in_pixel && sample_index != 4'd0) | broadcast_valid | (|valid_stage) | hold_valid;

  // ================================================================ unit clock gate
  // A sample offered during acquisition, a write or a set in the pipeline
  // opens the gate, and so does a pixel or frame left behind when
  // acquisition stops, for the clear. A pop outside acquisition changes
  // only pop_ready. The position counters are zero whenever in_pixel is
  // low (a_idle_position).
  logic array_enable;
  logic set_in_flight;
  logic clear_pending;

  assign set_in_flight = (fifo_valid & acquiring) | strobe_error | broadcast_valid | (|valid_stage) | hold_valid;
  assign clear_pending = ~acquiring & (in_pixel | have_frame);
  assign array_enable  = set_in_flight | clear_pending | coef_wr_valid | coef_wr_done | ~reset_done;

  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (test_enable),
    .gated_clk   (array_clk)
  );

  // ================================================================ checks
  // Registers hold any value before the first reset, so nothing is judged
  // until a clock edge has found rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Lint counts disable iff as a synchronous use of the reset, so it is waived.
  // verilator lint_off SYNCASYNCNET

  a_port_shared : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(coef_wen && coef_ren));

  a_pop_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      pop |=> !pop);

  a_write_done_once : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      coef_wr_done |-> !write_go);

  a_idle_position : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !in_pixel |-> sample_index == 4'd0 && set_index == 6'd0);

  // The lanes' first multiplier stage takes every word read two edges
  // earlier, and loads at no other edge.
  a_read_used : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $past(rst_n) |-> (valid_stage[1] || valid_stage[2]) == $past(coef_ren, 2));

  // verilator lint_on SYNCASYNCNET

endmodule

// ============================================================================
// monitor_held_check.sv : registered monitor run-end terms against their sources
// ============================================================================

package monitor_held;

  // --------------------------------------------------------------------------
  // Read kinds
  // --------------------------------------------------------------------------

  typedef enum int {
    FOLLOWING_PIXEL,
    FOLLOWING_LINE,
    FOLLOWING_FRAME,
    FOLLOWING_STOP,
    FOLLOWING_SOFT_RESET,
    IDLE_RUNNING,
    IDLE_STOP,
    IDLE_SOFT_RESET,
    IDLE_END,
    STROBE_MOVED,
    STOP_MOVED,
    IDLE_LATE,
    KINDS
  } kind_t;

  localparam string KIND_NAMES [KINDS] = '{
    "following_pixel",
    "following_line",
    "following_frame",
    "following_stop",
    "following_soft_reset",
    "idle_running",
    "idle_stop",
    "idle_soft_reset",
    "idle_end",
    "strobe_moved",
    "stop_moved",
    "idle_late"
  };

  int    reads [KINDS];
  int    failures = 0;
  string first_message = "";

  int    read_delay_min   = 0;
  int    read_delay_max   = 0;
  int    strobe_ended_max = 0;

  function automatic void count(kind_t kind);
    reads[kind]++;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_message = message;
    if (failures <= 12)
      $display("[%0.3f ns] CHECK FAILED: held term: %s", $realtime, message);
  endfunction

  // Kinds that the cases of a run must reach. An ACQ_EN write in the moved
  // cycle is counted but not required, because no case aims at it.
  function automatic bit required(string test_name, kind_t kind);
    case (test_name)
      "monitor":     return kind != STOP_MOVED;
      "resets_data": return kind inside {FOLLOWING_LINE, FOLLOWING_SOFT_RESET, IDLE_RUNNING, IDLE_SOFT_RESET};
      default:       return 1'b0;
    endcase
  endfunction

  // Prints the counts and returns the failures of the run. A run that needs
  // no read prints nothing.
  function automatic int report(string test_name);
    bit needed;
    needed = 1'b0;
    for (int kind = 0; kind < KINDS; kind++)
      needed |= required(test_name, kind_t'(kind));
    if (!needed)
      return failures;
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("FIGURE monitor_held_%s %0d", KIND_NAMES[kind], reads[kind]);
      if (reads[kind] == 0 && required(test_name, kind_t'(kind)))
        fail($sformatf("no %s read in run %s", KIND_NAMES[kind], test_name));
    end
    $display("FIGURE monitor_held_read_delay_min %0d", read_delay_min);
    $display("FIGURE monitor_held_read_delay_max %0d", read_delay_max);
    $display("FIGURE monitor_held_strobe_ended_max %0d", strobe_ended_max);
    return failures;
  endfunction

  class held_report extends bench_inner::inner_check;
    virtual function int finish(string test_name);
      return report(test_name);
    endfunction

    virtual function string first_failure();
      return {"held term: ", first_message};
    endfunction
  endclass

endpackage

// ============================================================================
// Checker
// ============================================================================

module monitor_held_check (
  input logic       clk,
  input logic       rst_n,
  input logic       soft_reset,

  input logic [1:0] state,
  input logic       last_line,
  input logic       sample_accept,
  input logic       tag_last,
  input logic       line_begin,
  input logic       run_over,
  input logic       run_end,
  input logic       following_held,
  input logic       following_overscan,
  input logic       idle_held,
  input logic       acquisition_idle,

  input logic       acquiring,
  input logic       in_pixel,
  input logic       fifo_valid,
  input logic       strobe_pixel,
  input logic       strobe_frame,
  input logic       commit,
  input logic       last_set,
  input logic       pixel_frame,
  input logic       pixel_line_start,
  input logic       column_line_start,
  input logic [3:0] monitor_channel
);
  import monitor_held::*;

  localparam logic [1:0] ACCUMULATE = 2'd2;

  // Interface section 6.4: a frame strobe at the FIFO head at most this
  // many cycles plus MON_CHANNEL after the pixel's last sample ends the run
  // with that pixel's last set.
  localparam int STROBE_BOUND = 10;

  initial begin
    held_report entry;
    entry = new();
    bench_inner::inner_checks.push_back(entry);
  end

  // ---------------------------------------------------------------- reads
  logic following_read;
  logic idle_read;
  logic frame_at_head;
  logic idle_end;

  assign idle_read      = state == ACCUMULATE && last_line;
  assign following_read = idle_read && sample_accept && tag_last;
  assign frame_at_head  = fifo_valid && strobe_pixel && strobe_frame;
  assign idle_end       = idle_read && idle_held && !run_over && !(following_read && !following_held);

  // ---------------------------------------------------------------- history
  // Values are taken at the falling edge, where every input has settled on
  // what the next rising edge will use.
  longint unsigned cycle          = 0;
  longint unsigned last_pop_cycle = 0;
  longint unsigned head_cycle     = 0;
  logic            frame_at_head_before;
  logic            idle_before;
  logic [1:0]      acquiring_before;
  bit              after_soft_reset;
  bit              frame_end_due;
  bit              stop_end_due;
  bit              idle_end_due;

  always @(negedge clk) begin
    cycle <= cycle + 1;

    if (soft_reset) begin
      after_soft_reset <= 1'b1;
      frame_end_due    <= 1'b0;
      stop_end_due     <= 1'b0;
      idle_end_due     <= 1'b0;
    end else if (rst_n) begin
      if (commit && last_set)
        last_pop_cycle <= cycle;
      if (frame_at_head && !frame_at_head_before)
        head_cycle <= cycle;

      if (idle_end_due && idle_read)
        a_idle_late_end : assert (run_end)
          else fail("the run did not end on idle_held a cycle after acquisition went idle");
      idle_end_due <= 1'b0;

      if (following_read) begin
        int read_delay;
        int head_delay;
        bit strobe_ahead;

        read_delay   = int'(cycle - last_pop_cycle);
        head_delay   = int'((frame_at_head_before || in_pixel ? head_cycle : cycle) - last_pop_cycle);
        strobe_ahead = in_pixel ? pixel_frame : frame_at_head;
        if (read_delay_min == 0 || read_delay < read_delay_min)
          read_delay_min = read_delay;
        if (read_delay > read_delay_max)
          read_delay_max = read_delay;

        if (following_held !== following_overscan && following_held && !in_pixel
            && frame_at_head && !frame_at_head_before) begin
          $display("[%0.3f ns] held term: frame strobe at the FIFO head in the read cycle, %0d cycles after the last sample; the run goes on to the new frame",
                   $realtime, read_delay);
          count(STROBE_MOVED);
          a_moved_strobe_open : assert (!run_end)
            else fail("the run ended at a read whose frame strobe reached the FIFO head in the read cycle");
          frame_end_due <= 1'b1;
        end else if (following_held !== following_overscan && following_held && !acquiring && |acquiring_before) begin
          $display("[%0.3f ns] held term: ACQ_EN cleared in the read cycle, %0d cycles after the last sample; the run ends once idle",
                   $realtime, read_delay);
          count(STOP_MOVED);
          stop_end_due <= 1'b1;
        end else begin
          a_following_held : assert (following_held === following_overscan)
            else fail($sformatf("following_held %b, following_overscan %b at the last set's read, %0d cycles after the last sample",
                                following_held, following_overscan, read_delay));
          if (!acquiring)
            count(FOLLOWING_STOP);
          else if (strobe_ahead)
            count(FOLLOWING_FRAME);
          else if (in_pixel ? pixel_line_start : column_line_start)
            count(FOLLOWING_LINE);
          else
            count(FOLLOWING_PIXEL);
          if (after_soft_reset)
            count(FOLLOWING_SOFT_RESET);
        end

        // A frame strobe at the head within the bound ends the run with this
        // set. The run also ends after the line's last overscan column
        // whenever the strobe comes, so the figure is the latest strobe
        // seen at an end and not a bound.
        if (acquiring && strobe_ahead && head_delay <= STROBE_BOUND + int'(monitor_channel))
          a_strobe_bound : assert (run_end)
            else fail($sformatf("a frame strobe at the FIFO head %0d cycles after the last sample, bound %0d, did not end the run",
                                head_delay, STROBE_BOUND + int'(monitor_channel)));
        if (acquiring && strobe_ahead && run_end && head_delay > strobe_ended_max)
          strobe_ended_max = head_delay;
      end

      if (idle_read) begin
        if (idle_held !== acquisition_idle && !idle_held && !idle_before) begin
          count(IDLE_LATE);
          idle_end_due <= 1'b1;
        end else begin
          a_idle_held : assert (idle_held === acquisition_idle)
            else fail($sformatf("idle_held %b, acquisition_idle %b in the last line", idle_held, acquisition_idle));
          count(acquiring ? IDLE_RUNNING : IDLE_STOP);
          if (after_soft_reset)
            count(IDLE_SOFT_RESET);
        end
      end

      if (idle_end) begin
        a_idle_not_stale : assert (acquisition_idle)
          else fail("the run ended on idle_held while acquisition was no longer idle");
        count(IDLE_END);
      end

      if (run_end) begin
        if (frame_end_due)
          a_moved_strobe_end : assert (run_over && line_begin)
            else fail("after a frame strobe in the moved cycle the run did not end with the new frame's first set");
        if (stop_end_due)
          a_moved_stop_end : assert (idle_end)
            else fail("after ACQ_EN cleared in the moved cycle the run did not end on idle_held");
        frame_end_due    <= 1'b0;
        stop_end_due     <= 1'b0;
        after_soft_reset <= 1'b0;
      end
    end

    frame_at_head_before <= frame_at_head;
    idle_before          <= acquisition_idle;
    acquiring_before     <= {acquiring_before[0], acquiring};
  end

endmodule

bind ternion_core monitor_held_check u_monitor_held_check (
  .clk                (clk),
  .rst_n              (rst_dp_n),
  .soft_reset         (soft_reset),
  .state              (u_noise_monitor.state),
  .last_line          (u_noise_monitor.last_line),
  .sample_accept      (u_noise_monitor.sample_accept),
  .tag_last           (u_noise_monitor.mon_tag.last),
  .line_begin         (u_noise_monitor.line_begin),
  .run_over           (u_noise_monitor.run_over),
  .run_end            (u_noise_monitor.run_end),
  .following_held     (u_noise_monitor.following_held),
  .following_overscan (u_noise_monitor.following_overscan),
  .idle_held          (u_noise_monitor.idle_held),
  .acquisition_idle   (u_noise_monitor.acquisition_idle),
  .acquiring          (u_xtalk_array.acquiring),
  .in_pixel           (u_xtalk_array.in_pixel),
  .fifo_valid         (u_xtalk_array.fifo_valid),
  .strobe_pixel       (u_xtalk_array.strobe_pixel),
  .strobe_frame       (u_xtalk_array.strobe_frame),
  .commit             (u_xtalk_array.commit),
  .last_set           (u_xtalk_array.last_set),
  .pixel_frame        (u_xtalk_array.pixel_frame),
  .pixel_line_start   (u_xtalk_array.pixel_line_start),
  .column_line_start  (u_xtalk_array.column_line_start),
  .monitor_channel    (u_noise_monitor.monitor_channel)
);

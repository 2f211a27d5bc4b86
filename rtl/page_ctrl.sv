// ============================================================================
// page_ctrl.sv : active and shadow table page, swap at pixel start
// ============================================================================

module page_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic dp_rst_n,
  input  logic test_enable,

  input  logic acq_enable,
  input  logic bist_running,
  input  logic datapath_idle,
  input  logic write_busy,
  input  logic swap_request,

  input  logic pixel_start,
  input  logic set_start,
  input  logic set_start_page,
  input  logic set_retire,
  input  logic set_retire_page,

  output logic active_page,
  output logic pixel_page,
  output logic swap_pending,
  output logic swap_refused,
  output logic shadow_write_allowed
);

  // The pipeline holds at most three sets, so three bits per page leave room.
  localparam int COUNT_BITS = 3;

  // ---------------------------------------------------------------- sets in flight per page
  logic [1:0]                 started;
  logic [1:0]                 retired;
  logic [1:0][COUNT_BITS-1:0] inflight;

  assign started = {set_start & set_start_page, set_start & ~set_start_page};
  assign retired = {set_retire & set_retire_page, set_retire & ~set_retire_page};

  // ---------------------------------------------------------------- page clock
  // The counts move only with a set event and the swap bits only around a request
  logic page_enable;
  logic page_clk;

  assign page_enable = set_start | set_retire | swap_request | swap_pending | swap_refused;

  clock_gate u_page_gate (
    .clk         (clk),
    .enable      (page_enable),
    .test_enable (test_enable),
    .gated_clk   (page_clk)
  );

  // Cleared with the data path, because a soft reset drops the sets without retiring them
  always_ff @(posedge page_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      inflight <= '0;
    end else begin
      for (int page = 0; page < 2; page++) begin
        if (started[page] && !retired[page]) begin
          inflight[page] <= inflight[page] + 1'b1;
        end else if (retired[page] && !started[page]) begin
          inflight[page] <= inflight[page] - 1'b1;
        end
      end
    end
  end

  assign shadow_write_allowed = inflight[~active_page] == '0;

  // ---------------------------------------------------------------- swap
  logic nothing_in_flight;
  logic swap_at_once;
  logic swap_ready;
  logic swap_now;

  assign nothing_in_flight = inflight == '0;
  assign swap_at_once      = ~acq_enable & datapath_idle & nothing_in_flight;

  // A swap waits while a table write is buffered, so that the write lands on the page it was accepted for
  assign swap_ready = swap_pending & ~write_busy;
  assign swap_now   = swap_ready & (pixel_start | swap_at_once);

  // Page that a pixel starting in this cycle takes, already the new one when the swap happens now
  assign pixel_page = active_page ^ swap_ready;

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_page  <= 1'b0;
      swap_pending <= 1'b0;
      swap_refused <= 1'b0;
    end else begin
      swap_refused <= swap_request & (swap_pending | bist_running);
      if (swap_now) begin
        active_page  <= ~active_page;
        swap_pending <= 1'b0;
      end else if (swap_request && !bist_running) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- checks
  // Registers hold any value before the first reset, so nothing is judged
  // until a clock edge has found dp_rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Lint counts disable iff as a synchronous use of the reset, so it is waived.
  // verilator lint_off SYNCASYNCNET

  for (genvar page = 0; page < 2; page++) begin : g_check
    a_no_underflow : assert property (@(posedge clk) disable iff (!dp_rst_n || !reset_seen)
      !(retired[page] && !started[page] && inflight[page] == '0));
    a_no_overflow : assert property (@(posedge clk) disable iff (!dp_rst_n || !reset_seen)
      !(started[page] && !retired[page] && inflight[page] == '1));
  end

  // verilator lint_on SYNCASYNCNET

endmodule

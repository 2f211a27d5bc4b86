// ============================================================================
// input_fifo.sv : asynchronous sample FIFO from adc_clk to clk
// ============================================================================

module input_fifo
  import ternion_pkg::*;
(
  input  logic                 test_enable,

  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_valid,
  input  logic [FIFO_BITS-1:0] wr_data,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_ready,
  output logic                 rd_valid,
  output logic [FIFO_BITS-1:0] rd_data,
  output logic                 overflow
);

  // Both sides must be in reset together, or the pointers disagree after the
  // release. rst_n clears both at once. A soft reset clears wr_rst_n as soon as
  // it is asserted and rd_rst_n at the next clk edge. In that one cycle the
  // read side can still take an entry, which is intact, and it uses only the
  // second synchronizer stage, which still holds the old write pointer. The
  // soft reset is then held for at least 1 us, far longer than either release
  // (one clk edge, two adc_clk edges), so there is always an interval in which
  // both pointers and all synchronizer stages are zero. Whichever side leaves
  // reset first sees zero from the other side, which is the true value. This
  // holds with adc_clk stopped too, since the asynchronous clear alone keeps
  // the write side in reset. The overflow toggle and its acknowledge are
  // cleared the same way, and the overflow pulse, like the pointer, is formed
  // from the second synchronizer stage alone, so the soft reset sends none.

  localparam int DEPTH      = 16;
  localparam int INDEX_BITS = 4;
  localparam int PTR_BITS   = INDEX_BITS + 1;

  logic [FIFO_BITS-1:0] entry [DEPTH];

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic [PTR_BITS-1:0] wr_gray_at_rd;

  // ================================================================ write side

  logic                full;
  logic                push;
  logic [PTR_BITS-1:0] wr_bin_next;

  assign full        = wr_gray == {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_at_wr[PTR_BITS-3:0]};
  assign push        = wr_valid & ~full;
  assign wr_bin_next = wr_bin + PTR_BITS'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // lost samples, reported by toggle
  // A new toggle waits until the read side has acknowledged the last one, so
  // that no change is missed while clk is stopped. Samples lost meanwhile are
  // reported by the next toggle.
  logic lost;
  logic lost_toggle;
  logic lost_waiting;
  logic lost_ack;
  logic lost_ack_at_wr;
  logic report_free;

  assign lost        = wr_valid & full;
  assign report_free = lost_toggle == lost_ack_at_wr;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      lost_toggle  <= 1'b0;
      lost_waiting <= 1'b0;
    end else if (report_free && (lost || lost_waiting)) begin
      lost_toggle  <= ~lost_toggle;
      lost_waiting <= 1'b0;
    end else if (lost) begin
      lost_waiting <= 1'b1;
    end
  end

  // storage rows, one clock gate each
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic                 row_clk;
    logic [FIFO_BITS-1:0] row_data;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && wr_bin[INDEX_BITS-1:0] == INDEX_BITS'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= wr_data;
    end

    assign entry[row] = row_data;
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_sync_rd_ptr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  sync_2ff #(.WIDTH(1)) u_sync_lost_ack (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (lost_ack),
    .q     (lost_ack_at_wr)
  );

  // ================================================================ read side

  logic                empty;
  logic                load;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic                lost_toggle_at_rd;
  logic                out_clk;

  sync_2ff #(.WIDTH(PTR_BITS)) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  sync_2ff #(.WIDTH(1)) u_sync_overflow (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (lost_toggle),
    .q     (lost_toggle_at_rd)
  );

  // output register, refilled whenever it is empty or being taken
  assign empty       = rd_gray == wr_gray_at_rd;
  assign load        = ~empty & (~rd_valid | rd_ready);
  assign rd_bin_next = rd_bin + PTR_BITS'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (load) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      if (load) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // one overflow pulse per toggle
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      lost_ack <= 1'b0;
      overflow <= 1'b0;
    end else begin
      lost_ack <= lost_toggle_at_rd;
      overflow <= lost_toggle_at_rd ^ lost_ack;
    end
  end

  clock_gate u_gate_out (
    .clk         (rd_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  // The entry was written at the edge that advanced the write pointer, two
  // synchronizer stages ago, so it is stable when read across the crossing.
  always_ff @(posedge out_clk) begin
    rd_data <= entry[rd_bin[INDEX_BITS-1:0]];
  end

endmodule

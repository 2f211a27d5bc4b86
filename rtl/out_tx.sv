// ============================================================================
// out_tx.sv : result queue and byte-wide output registers
// ============================================================================

module out_tx
  import ternion_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_half,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   result_valid,
  input  logic [3:0]             result_channel,
  input  logic [RESULT_BITS-1:0] result_value,
  input  logic                   result_saturated,
  input  logic                   result_frame_start,
  input  logic                   result_line_start,

  output logic                   overflow,
  output logic                   busy,

  output logic [7:0]             out_data,
  output logic                   out_valid
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic                   saturated;
    logic                   frame_start;
    logic                   line_start;
    logic [3:0]             channel;
    logic [RESULT_BITS-1:0] value;
  } entry_t;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic       queue_empty;
  logic       queue_full;

  assign queue_empty = (write_pointer == read_pointer);
  assign queue_full  = (write_pointer[4] != read_pointer[4]) && (write_pointer[3:0] == read_pointer[3:0]);

  // ==========================================================================
  // Write side (clk)
  // ==========================================================================

  entry_t             entry [DEPTH];
  entry_t             incoming;
  logic               push;
  logic [DEPTH-1:0]   entry_clk;

  assign push     = result_valid && !queue_full;
  assign incoming = '{saturated:   result_saturated,
                      frame_start: result_frame_start,
                      line_start:  result_line_start,
                      channel:     result_channel,
                      value:       result_value};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[3:0] == slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    entry_t value;

    always_ff @(posedge entry_clk[slot]) begin
      value <= incoming;
    end

    assign entry[slot] = value;
  end

  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (result_valid | overflow),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      overflow      <= 1'b0;
    end else begin
      overflow <= result_valid && queue_full;
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Read side (clk_half)
  // ==========================================================================

  // clk_half is clk divided by two, and each of its rising edges is a rising
  // edge of clk, so both sides are timed as one synchronous design and no
  // synchronizer is needed. An entry and the write pointer step that exposes
  // it are loaded at the same clk edge, so the entry has settled before the
  // next clk_half edge can see it. The entry is then read in place for all
  // four bytes and freed only after the last one is loaded (the read pointer
  // steps at that edge), and the write side never loads an occupied entry,
  // because a full queue drops the result instead of wrapping.
  entry_t     head;
  logic [1:0] byte_index;
  logic       sending;

  assign head    = entry[read_pointer[3:0]];
  assign sending = (byte_index != 2'd0) || !queue_empty;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      byte_index   <= 2'd0;
      out_data     <= 8'd0;
      out_valid    <= 1'b0;
    end else if (sending) begin
      out_valid  <= 1'b1;
      byte_index <= byte_index + 2'd1;
      case (byte_index)
        2'd0:    out_data <= {1'b0, head.saturated, head.frame_start, head.line_start, head.channel};
        2'd1:    out_data <= head.value[23:16];
        2'd2:    out_data <= head.value[15:8];
        default: out_data <= head.value[7:0];
      endcase
      if (byte_index == 2'd3) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end else begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end
  end

  assign busy = !queue_empty || out_valid;

endmodule

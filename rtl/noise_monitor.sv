// ============================================================================
// noise_monitor.sv : lag 0 to 15 autocorrelation sums over overscan
// ============================================================================

module noise_monitor
  import ternion_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              mon_valid,
  input  logic [3:0]        mon_channel,
  input  logic [D_BITS-1:0] mon_value,
  // verilator lint_off UNUSEDSIGNAL
  input  set_tag_t          mon_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              acquisition_idle,

  input  logic [3:0]        monitor_channel,
  input  logic [15:0]       monitor_lines,
  input  logic              start,

  output logic              running,
  output logic              done,
  output logic              refused,
  output logic              overflow,

  input  logic [5:0]        read_index,
  input  logic              read_request,
  output logic [15:0]       read_data
);

  localparam int PRODUCT_BITS = 2 * D_BITS;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LINE,
    ACCUMULATE,
    DRAIN
  } state_t;

  // ==========================================================================
  // Run control
  // ==========================================================================

  state_t      state;
  logic [15:0] line_count;
  logic        fresh_line;
  logic        run_seen;
  logic        engine_busy;

  logic        line_begin;
  logic        last_line;
  logic        run_over;
  logic        run_end;
  logic        idle_held;
  logic        counting;
  logic        sample_accept;
  logic        history_clear;
  logic        clear_sums;
  logic        line_step;

  // ---------------------------------------------------------------- events
  // A line begins with channel 0 of the first set of its column 0 pixel.
  // In the last line the run ends at the next line begin, at a set after
  // the overscan run, at the last set of a pixel tagged last_overscan, or
  // once acquisition is off and the data path idle. The sample of that last
  // set is still taken, in the cycle that leaves ACCUMULATE, so run_end must
  // stay out of counting.
  assign line_begin    = mon_valid && (mon_channel == 4'd0) && mon_tag.first
                      && (mon_tag.line_start || mon_tag.frame_start);
  assign last_line     = line_count >= monitor_lines;
  assign run_over      = (state == ACCUMULATE) && last_line
                      && (line_begin || (run_seen && mon_valid && !mon_tag.overscan));
  assign counting      = ((state == WAIT_LINE) && line_begin) || ((state == ACCUMULATE) && !run_over);
  assign sample_accept = counting && mon_valid && (mon_channel == monitor_channel) && mon_tag.overscan;
  assign run_end       = run_over
                      || (last_line && sample_accept && mon_tag.last && mon_tag.last_overscan)
                      || (last_line && idle_held);
  assign history_clear = fresh_line || line_begin;
  assign clear_sums    = (state == IDLE) && start;
  assign line_step     = counting && line_begin;

  // ---------------------------------------------------------------- idle term
  // The idle term comes from three units far from the monitor, so it is
  // taken one cycle early on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_held <= 1'b0;
    end else begin
      idle_held <= acquisition_idle;
    end
  end

  // ---------------------------------------------------------------- unit clock
  // Out of a run only done, refused, the line flags and read_data change.
  // done, refused and overflow each open the gate for the cycle that ends
  // their pulse. The gate stays open in reset, so that the pipeline registers without a
  // reset still settle on the cleared sums and engine.
  logic unit_enable;
  logic unit_clk;

  // verilator lint_off SYNCASYNCNET
  assign unit_enable = running || start || done || refused || overflow || engine_busy
                    || line_begin || read_request || !rst_n;
  // verilator lint_on SYNCASYNCNET

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------- state
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      done    <= 1'b0;
      refused <= 1'b0;
    end else begin
      done    <= 1'b0;
      refused <= start && (state != IDLE);
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_LINE;
          end
        end
        WAIT_LINE: begin
          if (line_begin) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (run_end) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!engine_busy) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign running = (state != IDLE);

  // ---------------------------------------------------------------- line bookkeeping
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (unit_clk),
    .enable      (line_step),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 16'd0;
    end else if (state == WAIT_LINE) begin
      line_count <= 16'd1;
    end else begin
      line_count <= line_count + 16'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_line <= 1'b0;
      run_seen   <= 1'b0;
    end else begin
      if (sample_accept) begin
        fresh_line <= 1'b0;
      end else if (line_begin) begin
        fresh_line <= 1'b1;
      end
      if (line_begin) begin
        run_seen <= sample_accept;
      end else if (sample_accept) begin
        run_seen <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sample history
  // ==========================================================================

  // history[0] is the newest sample and history[k] the one k samples before.
  // The first sample of a line clears the rest, so products with a cleared
  // entry add zero and only pairs within one run count.
  logic signed [D_BITS-1:0] history [MON_LAGS];
  logic                     history_clk;

  clock_gate u_history_gate (
    .clk         (unit_clk),
    .enable      (sample_accept),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= mon_value;
    for (int lag = 1; lag < MON_LAGS; lag++) begin
      history[lag] <= history_clear ? '0 : history[lag-1];
    end
  end

  // ==========================================================================
  // Multiply-accumulate engine, one lag per cycle
  // ==========================================================================

  // ---------------------------------------------------------------- lag sequence
  logic       engine_active;
  logic [3:0] engine_lag;
  logic [3:1] lag_valid;
  logic [3:0] lag_index [1:3];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_lag    <= 4'd0;
    end else if (sample_accept) begin
      engine_active <= 1'b1;
      engine_lag    <= 4'd0;
    end else if (engine_active) begin
      engine_lag <= engine_lag + 4'd1;
      if (engine_lag == 4'd15) begin
        engine_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= '0;
      for (int stage = 1; stage <= 3; stage++) begin
        lag_index[stage] <= 4'd0;
      end
    end else begin
      lag_valid    <= {lag_valid[2:1], engine_active};
      lag_index[1] <= engine_lag;
      lag_index[2] <= lag_index[1];
      lag_index[3] <= lag_index[2];
    end
  end

  assign engine_busy = engine_active | (|lag_valid);

  // ---------------------------------------------------------------- stage 1: operand
  logic signed [D_BITS-1:0] operand;

  always_ff @(posedge unit_clk) begin
    operand <= history[engine_lag];
  end

  // ---------------------------------------------------------------- stage 2: partial products
  logic signed [D_BITS+9:0] product_low;
  logic signed [D_BITS+8:0] product_high;

  always_ff @(posedge unit_clk) begin
    product_low  <= history[0] * $signed({1'b0, operand[8:0]});
    product_high <= history[0] * $signed(operand[D_BITS-1:9]);
  end

  // ---------------------------------------------------------------- stage 3: product and sum read
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [MON_SUM_BITS-1:0] sums [MON_LAGS];
  logic signed [MON_SUM_BITS-1:0] sum_read;

  always_ff @(posedge unit_clk) begin
    product  <= (PRODUCT_BITS'(product_high) <<< 9) + PRODUCT_BITS'(product_low);
    sum_read <= sums[lag_index[2]];
  end

  // ---------------------------------------------------------------- stage 4: saturating add
  logic signed [MON_SUM_BITS:0]   sum_total;
  logic                           sum_over;
  logic signed [MON_SUM_BITS-1:0] sum_next;
  logic [MON_LAGS-1:0]            sum_clk;

  assign sum_total = (MON_SUM_BITS+1)'(sum_read) + (MON_SUM_BITS+1)'(product);
  assign sum_over  = sum_total[MON_SUM_BITS] != sum_total[MON_SUM_BITS-1];

  always_comb begin
    if (clear_sums) begin
      sum_next = '0;
    end else if (sum_over) begin
      sum_next = sum_total[MON_SUM_BITS] ? {1'b1, {(MON_SUM_BITS-1){1'b0}}} : {1'b0, {(MON_SUM_BITS-1){1'b1}}};
    end else begin
      sum_next = sum_total[MON_SUM_BITS-1:0];
    end
  end

  for (genvar lag = 0; lag < MON_LAGS; lag++) begin : g_sum
    clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (clear_sums || (lag_valid[3] && (lag_index[3] == lag))),
      .test_enable (test_enable),
      .gated_clk   (sum_clk[lag])
    );

    logic signed [MON_SUM_BITS-1:0] value;

    always_ff @(posedge sum_clk[lag] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sum_next;
      end
    end

    assign sums[lag] = value;
  end

  // one overflow pulse per saturating addition
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= lag_valid[3] && sum_over && !clear_sums;
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  // read_data follows read_index after one clock
  logic [MON_SUM_BITS-1:0] read_sum;

  assign read_sum = sums[read_index[5:2]];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'd0;
    end else if (running) begin
      read_data <= 16'd0;
    end else begin
      case (read_index[1:0])
        2'd0:    read_data <= read_sum[15:0];
        2'd1:    read_data <= read_sum[31:16];
        2'd2:    read_data <= read_sum[47:32];
        default: read_data <= 16'd0;
      endcase
    end
  end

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

  // The history must stay still while the engine reads it. Samples of one
  // channel arrive once a set, at least 32 cycles apart.
  a_sample_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      sample_accept |-> !engine_busy);

  a_clear_when_idle : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      clear_sums |-> !engine_busy);

  // While the unit gate is closed, every register already holds the value
  // that the free clock would load into it. The compares are four-state, so
  // that a register without reset, still unknown after power-up, matches
  // the unknown that the free clock would load.
  logic [15:0] read_expected;

  always_comb begin
    read_expected = 16'd0;
    if (!running) begin
      case (read_index[1:0])
        2'd0:    read_expected = read_sum[15:0];
        2'd1:    read_expected = read_sum[31:16];
        2'd2:    read_expected = read_sum[47:32];
        default: read_expected = 16'd0;
      endcase
    end
  end

  a_unit_gate_pipeline : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !unit_enable |-> operand === history[engine_lag]
                    && product_low === history[0] * $signed({1'b0, operand[8:0]})
                    && product_high === history[0] * $signed(operand[D_BITS-1:9])
                    && product === (PRODUCT_BITS'(product_high) <<< 9) + PRODUCT_BITS'(product_low)
                    && sum_read === sums[lag_index[2]]);

  a_unit_gate_control : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !unit_enable |-> lag_valid === {lag_valid[2:1], engine_active}
                    && lag_index[1] === engine_lag
                    && lag_index[2] === lag_index[1]
                    && lag_index[3] === lag_index[2]
                    && !engine_active
                    && !sample_accept
                    && !clear_sums
                    && read_data === read_expected);

  // verilator lint_on SYNCASYNCNET

endmodule

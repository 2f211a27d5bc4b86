// ============================================================================
// monitor_run_seen.sv : noise monitor against a copy without run_seen reset
// ============================================================================

// The copy's run_seen takes any value (free_reset) while rst_n is low. That
// covers a register that keeps its value through a reset as well as one
// that loads on every edge of the open unit gate, as the flop does with its
// reset pin stuck inactive. Ports that the two modules share are connected
// by name, so only this port list follows the RTL.
module monitor_run_seen
  import ternion_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              test_enable,

  input logic              mon_valid,
  input logic [3:0]        mon_channel,
  input logic [D_BITS-1:0] mon_value,
  input set_tag_t          mon_tag,
  input logic              following_overscan,
  input logic              acquisition_idle,

  input logic [3:0]        monitor_channel,
  input logic [15:0]       monitor_lines,
  input logic              start,

  input logic [5:0]        read_index,
  input logic              read_request,

  input logic              free_reset
);

  typedef struct packed {
    logic        running;
    logic        done;
    logic        refused;
    logic        overflow;
    logic [15:0] read_data;
  } monitor_outputs_t;

  monitor_outputs_t design_out;
  monitor_outputs_t mutant_out;

  // ---------------------------------------------------------------- design and copy
  noise_monitor u_design (
    .*,
    .running   (design_out.running),
    .done      (design_out.done),
    .refused   (design_out.refused),
    .overflow  (design_out.overflow),
    .read_data (design_out.read_data)
  );

  noise_monitor_mutant u_mutant (
    .*,
    .running   (mutant_out.running),
    .done      (mutant_out.done),
    .refused   (mutant_out.refused),
    .overflow  (mutant_out.overflow),
    .read_data (mutant_out.read_data)
  );

  // ---------------------------------------------------------------- environment
  // Only that the proof starts in reset, as the chip does. Every input,
  // test_enable included, is free in every cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------- properties
  // The last assertion is the invariant that carries the proof, since run_seen
  // is read only in ACCUMULATE.
  always_comb begin
    a_running       : assert (design_out.running   == mutant_out.running);
    a_done          : assert (design_out.done      == mutant_out.done);
    a_refused       : assert (design_out.refused   == mutant_out.refused);
    a_overflow      : assert (design_out.overflow  == mutant_out.overflow);
    a_read_data     : assert (design_out.read_data == mutant_out.read_data);
    a_run_seen_read : assert (u_design.run_seen_read == u_mutant.run_seen_read);
  end

  // ---------------------------------------------------------------- reachability
  // The covers stay in function mode, since test_enable alone opens the sum
  // gates and loads the sums.
  logic test_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (test_enable) begin
      test_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (started && rst_n && !design_out.running && u_design.run_seen != u_mutant.run_seen);
    cover (started && u_design.run_over && u_design.run_seen_read && !u_design.line_begin);
    cover (started && !test_seen && !test_enable && !design_out.running && design_out.read_data != 16'd0);
  end
endmodule

// ============================================================================
// array_gate_props.sv : unit clock gate of the crosstalk array
// ============================================================================

module array_gate_props
  import ternion_pkg::*;
#(
  parameter int HOLD_STAGE = 6
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  array_enable,

  input logic                  in_pixel,
  input logic [3:0]            sample_index,
  input logic [5:0]            set_index,
  input logic                  strobe_error,
  input logic                  have_frame,
  input logic                  set_start,
  input logic                  reset_done,
  input logic                  read_second,
  input logic [4:0]            second_word,
  input logic                  coef_wr_done,
  input logic                  broadcast_valid,
  input logic                  broadcast_first,
  input logic                  broadcast_last,
  input logic [HOLD_STAGE-1:1] valid_stage,
  input logic [HOLD_STAGE-1:1] commit_stage,
  input logic                  hold_valid,

  input logic                  pixel_begin,
  input logic                  commit,
  input logic                  accept
);

  // ---------------------------------------------------------------- reset
  // The proof starts in reset, as the chip does at power-up
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------- history
  logic                  past_valid = 1'b0;
  logic                  past_rst_n;
  logic                  past_array_enable;
  logic                  past_in_pixel;
  logic [3:0]            past_sample_index;
  logic [5:0]            past_set_index;
  logic                  past_strobe_error;
  logic                  past_have_frame;
  logic                  past_set_start;
  logic                  past_reset_done;
  logic                  past_read_second;
  logic [4:0]            past_second_word;
  logic                  past_coef_wr_done;
  logic                  past_broadcast_valid;
  logic                  past_broadcast_first;
  logic                  past_broadcast_last;
  logic [HOLD_STAGE-1:1] past_valid_stage;
  logic [HOLD_STAGE-1:1] past_commit_stage;
  logic                  past_hold_valid;

  always_ff @(posedge clk) begin
    past_valid           <= 1'b1;
    past_rst_n           <= rst_n;
    past_array_enable    <= array_enable;
    past_in_pixel        <= in_pixel;
    past_sample_index    <= sample_index;
    past_set_index       <= set_index;
    past_strobe_error    <= strobe_error;
    past_have_frame      <= have_frame;
    past_set_start       <= set_start;
    past_reset_done      <= reset_done;
    past_read_second     <= read_second;
    past_second_word     <= second_word;
    past_coef_wr_done    <= coef_wr_done;
    past_broadcast_valid <= broadcast_valid;
    past_broadcast_first <= broadcast_first;
    past_broadcast_last  <= broadcast_last;
    past_valid_stage     <= valid_stage;
    past_commit_stage    <= commit_stage;
    past_hold_valid      <= hold_valid;
  end

  logic checked;
  logic closed;

  assign checked = past_valid && past_rst_n && rst_n;
  assign closed  = checked && !past_array_enable;

  // ---------------------------------------------------------------- registers on array_clk
  // The proof clocks the array in every cycle, as if its gate were open. An
  // edge at which the gate would be closed must then leave every register
  // on array_clk unchanged.
  always_comb begin
    if (closed) begin
      a_hold_in_pixel        : assert (in_pixel == past_in_pixel);
      a_hold_sample_index    : assert (sample_index == past_sample_index);
      a_hold_set_index       : assert (set_index == past_set_index);
      a_hold_strobe_error    : assert (strobe_error == past_strobe_error);
      a_hold_have_frame      : assert (have_frame == past_have_frame);
      a_hold_set_start       : assert (set_start == past_set_start);
      a_hold_reset_done      : assert (reset_done == past_reset_done);
      a_hold_read_second     : assert (read_second == past_read_second);
      a_hold_second_word     : assert (second_word == past_second_word);
      a_hold_coef_wr_done    : assert (coef_wr_done == past_coef_wr_done);
      a_hold_broadcast_valid : assert (broadcast_valid == past_broadcast_valid);
      a_hold_broadcast_first : assert (broadcast_first == past_broadcast_first);
      a_hold_broadcast_last  : assert (broadcast_last == past_broadcast_last);
      a_hold_valid_stage     : assert (valid_stage == past_valid_stage);
      a_hold_commit_stage    : assert (commit_stage == past_commit_stage);
      a_hold_hold_valid      : assert (hold_valid == past_hold_valid);
    end
  end

  // ---------------------------------------------------------------- gates below array_clk
  // The stand-in opens these gates as well, so their registers are not
  // compared. Each gate's own enable must be low whenever the unit gate is
  // closed instead, which leaves nothing for the unit gate to stop. This
  // argument holds only while no enable and no term of array_enable reads a
  // register behind these gates, as the stand-in loads them at every edge.
  always_comb begin
    if (checked && !array_enable) begin
      a_closed_gate_pixel     : assert (!pixel_begin);
      a_closed_gate_tag       : assert (!commit);
      a_closed_gate_broadcast : assert (!accept);
      a_closed_gate_hold_tag  : assert (!commit_stage[HOLD_STAGE-1]);
    end
  end

  // The lanes' stage enable holds every other enable of the lane as a term
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    always_comb begin
      if (checked && !array_enable) begin
        a_closed_stage_gate : assert (!xtalk_array.g_lane[lane].u_lane.stage_enable);
      end
    end
  end

  // ---------------------------------------------------------------- reachability
  // The gate closes inside a pixel, as a sample leaves the last stage, and
  // the stage gates close under an open unit gate
  always_comb begin
    cover (checked && !array_enable && in_pixel && sample_index != 4'd0);
    cover (checked && !array_enable && past_valid_stage[HOLD_STAGE-1]);
    cover (checked && array_enable && !xtalk_array.g_lane[0].u_lane.stage_enable && coef_wr_done);
  end

endmodule

bind xtalk_array array_gate_props #(.HOLD_STAGE(HOLD_STAGE)) u_array_gate_props (.*);

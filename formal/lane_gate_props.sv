// ============================================================================
// lane_gate_props.sv : stage clock gate of a crosstalk lane
// ============================================================================

module lane_gate_props (
  input logic       clk,
  input logic       rst_n,
  input logic       stage_enable,
  input logic [5:1] stage_valid,
  input logic [4:1] stage_first,
  input logic [5:1] stage_last
);

  // ---------------------------------------------------------------- history
  logic       past_valid = 1'b0;
  logic       past_rst_n;
  logic       past_stage_enable;
  logic [5:1] past_stage_valid;
  logic [4:1] past_stage_first;
  logic [5:1] past_stage_last;

  always_ff @(posedge clk) begin
    past_valid        <= 1'b1;
    past_rst_n        <= rst_n;
    past_stage_enable <= stage_enable;
    past_stage_valid  <= stage_valid;
    past_stage_first  <= stage_first;
    past_stage_last   <= stage_last;
  end

  logic checked;

  assign checked = past_valid && past_rst_n && rst_n;

  // ---------------------------------------------------------------- stage registers
  always_comb begin
    if (checked && !past_stage_enable) begin
      a_hold_stage_valid : assert (stage_valid == past_stage_valid);
      a_hold_stage_first : assert (stage_first == past_stage_first);
      a_hold_stage_last  : assert (stage_last == past_stage_last);
    end
  end

  // ---------------------------------------------------------------- reachability
  // The gate closes as a sample leaves stage 5
  always_comb begin
    cover (checked && past_stage_valid[5] && !stage_enable);
  end

endmodule

bind xtalk_lane lane_gate_props u_stage_gate_props (.*);

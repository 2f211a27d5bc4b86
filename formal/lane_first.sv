// ============================================================================
// lane_first.sv : lane stage flags with and without the first-flag reset
// ============================================================================

// The stage registers of xtalk_lane, on the clock of its stage gate, against
// a copy whose stage_first is never reset. The accumulator of half h takes
// acc_base only when stage_valid[3+h] is set, so the lanes agree when
// stage_first & stage_valid agree at stages 3 and 4.
module lane_first (
  input logic clk,
  input logic rst_n,
  input logic sample_valid,
  input logic sample_first,
  input logic hold_in_reset
);
  logic [5:1] stage_valid;
  logic [4:1] stage_first;
  logic [4:1] mutant_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], sample_valid};
      stage_first <= {stage_first[3:1], sample_first};
    end
  end

  // With no reset the flags shift on every clk edge; a free input lets a
  // reset also pass without any edge, as with clk stopped.
  always_ff @(posedge clk) begin
    if (rst_n || !hold_in_reset)
      mutant_first <= {mutant_first[3:1], sample_first};
  end

  // Environment: only that the proof starts in reset, as the chip does.
  logic [2:0] edges_since_release;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n)
      edges_since_release <= '0;
    else if (edges_since_release != 3'd7)
      edges_since_release <= edges_since_release + 3'd1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
    cover (started && rst_n && mutant_first != stage_first && edges_since_release == 3'd2);
    cover (started && rst_n && stage_valid[3] && stage_first[3] && mutant_first[3]);
    if (started) begin
      assert ((stage_first[3] & stage_valid[3]) == (mutant_first[3] & stage_valid[3]));
      assert ((stage_first[4] & stage_valid[4]) == (mutant_first[4] & stage_valid[4]));
    end
  end
endmodule

// ============================================================================
// sram_bist_check.sv : March C- operations at a macro's BIST port
// ============================================================================

// Every access of a March C- run is one operation: a read, or a write of a
// solid background with every bit enabled.
module sram_bist_check #(
  parameter int DATA_BITS = 16
) (
  input wire                 clk,
  input wire                 bist_en,
  input wire                 bist_men,
  input wire                 bist_wen,
  input wire                 bist_ren,
  input wire [DATA_BITS-1:0] bist_din,
  input wire [DATA_BITS-1:0] bist_bm
);

  // The collar's registers hold any value until the chip's reset, which the
  // macro does not see. A run is therefore judged only when A_BIST_EN was
  // low for QUIET_EDGES clock edges before it rose, far longer than the
  // power-up of any testbench.
  localparam int QUIET_EDGES = 64;

  // Errors past the first few add nothing, so they are counted silently.
  localparam int ERRORS_SHOWN = 4;

  int quiet_edges = 0;
  bit judged      = 1'b0;
  int errors      = 0;
  bit wrong_kind;
  bit mixed_word;

  always @(posedge clk) begin
    if (bist_en === 1'b1) begin
      if (quiet_edges == QUIET_EDGES)
        judged = 1'b1;
      quiet_edges = 0;
    end else begin
      judged = 1'b0;
      if (bist_en !== 1'b0)
        quiet_edges = 0;
      else if (quiet_edges < QUIET_EDGES)
        quiet_edges++;
    end

    if (judged && bist_men !== 1'b0) begin
      wrong_kind = $isunknown({bist_men, bist_wen, bist_ren}) || bist_wen == bist_ren;
      mixed_word = !wrong_kind && bist_wen && (bist_bm !== '1 || (bist_din !== '0 && bist_din !== '1));
      if ((wrong_kind || mixed_word) && errors < ERRORS_SHOWN) begin
        if (wrong_kind)
          $error("%m: BIST access with A_BIST_MEN %b, A_BIST_WEN %b and A_BIST_REN %b is not one read or one write",
                 bist_men, bist_wen, bist_ren);
        else
          $error("%m: BIST write of %h under mask %h is not a solid background", bist_din, bist_bm);
      end
      if (wrong_kind || mixed_word)
        errors++;
    end
  end

endmodule

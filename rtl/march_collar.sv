// ============================================================================
// march_collar.sv : March C- sequencer and comparator for one macro
// ============================================================================

module march_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 start,
  output logic                 done,
  output logic                 fail,
  output logic                 functional_block,

  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  output logic [DATA_BITS-1:0] bist_bm,
  input  logic [DATA_BITS-1:0] rdata
);

  // March C- elements, one operation per cycle:
  //   0 up w0 | 1 up r0 w1 | 2 up r1 w0 | 3 down r0 w1 | 4 down r1 w0 | 5 down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FIRST_DOWN   = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ENTER,
    MARCH,
    LEAVE,
    EXIT,
    DRAIN
  } phase_t;

  // ================================================================ clock gate
  // The collar is idle except during a test, so its whole clock is gated.
  logic collar_clk;

  phase_t phase;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start || phase != IDLE),
    .test_enable (test_enable),
    .gated_clk   (collar_clk)
  );

  // ================================================================ sequencer
  logic [1:0]           prepare_count;
  logic [2:0]           element;
  logic                 second;
  logic [ADDR_BITS-1:0] address;

  phase_t               phase_next;
  logic [1:0]           prepare_count_next;
  logic [2:0]           element_next;
  logic                 second_next;
  logic [ADDR_BITS-1:0] address_next;

  logic                 down;
  logic                 two_ops;
  logic                 last_address;

  assign down         = element >= FIRST_DOWN;
  assign two_ops      = element != 3'd0 && element != LAST_ELEMENT;
  assign last_address = down ? address == '0 : address == '1;

  always_comb begin
    phase_next         = phase;
    prepare_count_next = prepare_count;
    element_next       = element;
    second_next        = second;
    address_next       = address;

    case (phase)
      IDLE: begin
        if (start) begin
          phase_next         = PREPARE;
          prepare_count_next = '0;
          element_next       = '0;
          second_next        = 1'b0;
          address_next       = '0;
        end
      end

      // three cycles for the units to take their own men low
      PREPARE: begin
        if (prepare_count == 2'd2) begin
          phase_next = ENTER;
        end else begin
          prepare_count_next = prepare_count + 2'd1;
        end
      end

      ENTER: begin
        phase_next = MARCH;
      end

      MARCH: begin
        if (two_ops && !second) begin
          second_next = 1'b1;
        end else begin
          second_next = 1'b0;
          if (!last_address) begin
            address_next = down ? address - 1'b1 : address + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            phase_next = LEAVE;
          end else begin
            element_next = element + 3'd1;
            address_next = (element + 3'd1 >= FIRST_DOWN) ? '1 : '0;
          end
        end
      end

      LEAVE: begin
        phase_next = EXIT;
      end

      EXIT: begin
        phase_next = DRAIN;
      end

      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // ---------------------------------------------------------------- next operation
  logic write_next;
  logic data_next;

  assign write_next = element_next == 3'd0 || second_next;
  assign data_next  = second_next ? (element_next == 3'd1 || element_next == 3'd3)
                                  : (element_next == 3'd2 || element_next == 3'd4);

  // ---------------------------------------------------------------- registers
  logic data_bit;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      prepare_count    <= '0;
      element          <= '0;
      second           <= 1'b0;
      address          <= '0;
      bist_en          <= 1'b0;
      bist_men         <= 1'b0;
      bist_wen         <= 1'b0;
      bist_ren         <= 1'b0;
      data_bit         <= 1'b0;
      functional_block <= 1'b0;
    end else begin
      phase            <= phase_next;
      prepare_count    <= prepare_count_next;
      element          <= element_next;
      second           <= second_next;
      address          <= address_next;
      bist_en          <= phase_next == ENTER || phase_next == MARCH || phase_next == LEAVE;
      bist_men         <= phase_next == MARCH;
      bist_wen         <= phase_next == MARCH && write_next;
      bist_ren         <= phase_next == MARCH && !write_next;
      data_bit         <= phase_next == MARCH && data_next;
      functional_block <= (phase_next == PREPARE && prepare_count_next == 2'd2) || phase_next == ENTER ||
                          phase_next == MARCH || phase_next == LEAVE || phase_next == EXIT;
    end
  end

  assign bist_addr = address;
  assign bist_din  = {DATA_BITS{data_bit}};
  assign bist_bm   = '1;

  // ================================================================ compare
  // A read sampled at edge E reaches the capture register at E+1, so the
  // expected bit is delayed two stages, mismatch is registered at E+2 and
  // folded into fail at E+3.
  logic check_1;
  logic check_2;
  logic expect_1;
  logic expect_2;
  logic mismatch;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1  <= 1'b0;
      check_2  <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      mismatch <= 1'b0;
      fail     <= 1'b0;
      done     <= 1'b0;
    end else begin
      check_1  <= bist_men && bist_ren;
      check_2  <= check_1;
      expect_1 <= data_bit;
      expect_2 <= expect_1;
      mismatch <= check_2 && rdata != {DATA_BITS{expect_2}};

      if (phase == IDLE && start) begin
        fail <= 1'b0;
        done <= 1'b0;
      end else begin
        if (mismatch) begin
          fail <= 1'b1;
        end
        if (phase == DRAIN) begin
          done <= 1'b1;
        end
      end
    end
  end

  // ================================================================ checks
  // Registers hold any value before the first reset, so nothing is judged
  // until a clock edge has found rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Lint counts disable iff as a synchronous use of the reset, so it is waived.
  // verilator lint_off SYNCASYNCNET

  // macro datasheet: no access in the cycle before or after an A_BIST_EN edge
  a_enable_edge_quiet : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      $changed(bist_en) |-> !bist_men && !$past(bist_men)
  );

  a_block_covers_enable : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      $changed(bist_en) |-> functional_block && $past(functional_block)
  );

  // verilator lint_on SYNCASYNCNET

endmodule

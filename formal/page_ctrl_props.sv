// ============================================================================
// page_ctrl_props.sv : page swap properties and their environment
// ============================================================================

module page_ctrl_props #(
  parameter int COUNT_BITS = 3
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       dp_rst_n,
  input logic                       acq_enable,
  input logic                       bist_running,
  input logic                       datapath_idle,
  input logic                       write_busy,
  input logic                       swap_request,
  input logic                       pixel_start,
  input logic                       set_start,
  input logic                       set_start_page,
  input logic                       set_retire,
  input logic                       set_retire_page,
  input logic                       active_page,
  input logic                       pixel_page,
  input logic                       swap_pending,
  input logic                       swap_refused,
  input logic                       shadow_write_allowed,
  input logic [1:0][COUNT_BITS-1:0] inflight,
  input logic                       page_enable
);

  // The array reports a set at most every 32 cycles and the weighting unit retires it a
  // few tens of cycles later, so the pipeline never holds more than three. Six leaves
  // margin and keeps every counter clear of its wrap.
  localparam int QUEUE_DEPTH = 6;

  // Free choices of the environment. They are undriven nets, because the synthesis
  // front end gives an undriven variable a constant value.
  (* anyseq *) wire table_load;
  (* anyseq *) wire table_done;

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

  // The data-path reset is derived from the register reset and is low whenever it is
  always_comb begin
    assume (rst_n || !dp_rst_n);
  end

  // Units held in the data-path reset send no events
  always_comb begin
    if (!dp_rst_n) begin
      assume (!pixel_start && !set_start && !set_retire);
    end
  end

  // ---------------------------------------------------------------- pixels
  // A pixel is open from its strobe until acquisition is disabled or the data path resets.
  logic pixel_open;
  logic pixel_taken_page;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pixel_open       <= 1'b0;
      pixel_taken_page <= 1'b0;
    end else if (pixel_start) begin
      pixel_open       <= 1'b1;
      pixel_taken_page <= pixel_page;
    end else if (!acq_enable) begin
      pixel_open <= 1'b0;
    end
  end

  // The array accepts a pixel strobe only while acquisition is enabled and BIST is idle
  always_comb begin
    if (pixel_start) begin
      assume (acq_enable && !bist_running);
    end
  end

  // The array reports a set in the cycle after its last sample, which it takes only inside
  // an open pixel, and tags every set of a pixel with the page sampled at the pixel strobe.
  // Acquisition may already be off in the reporting cycle.
  always_comb begin
    if (set_start) begin
      assume (pixel_open);
      assume (set_start_page == pixel_taken_page);
    end
  end

  // ---------------------------------------------------------------- sets in flight
  // Array, hold buffer and weighting form one in-order pipeline, so the sets in flight are
  // a queue of page tags, oldest at entry 0.
  logic [QUEUE_DEPTH-1:0]     queue_page;
  logic [COUNT_BITS-1:0]      queue_count;
  logic [QUEUE_DEPTH-1:0]     queue_live;
  logic [QUEUE_DEPTH-1:0]     popped_page;
  logic [COUNT_BITS-1:0]      popped_count;
  logic [1:0][COUNT_BITS-1:0] model_inflight;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_live[entry] = entry < queue_count;
    end
  end

  always_comb begin
    model_inflight = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_live[entry]) begin
        model_inflight[queue_page[entry]] = model_inflight[queue_page[entry]] + 1'b1;
      end
    end
  end

  assign popped_page  = set_retire ? queue_page >> 1 : queue_page;
  assign popped_count = queue_count - set_retire;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      queue_page  <= '0;
      queue_count <= '0;
    end else begin
      queue_page  <= popped_page;
      queue_count <= popped_count;
      if (set_start) begin
        queue_page[popped_count] <= set_start_page;
        queue_count              <= popped_count + 1'b1;
      end
    end
  end

  // Bound of the pipeline depth
  always_comb begin
    if (set_start) begin
      assume (queue_count < QUEUE_DEPTH);
    end
  end

  // The weighting unit retires only sets that the array started, oldest first, with the
  // tag they carry
  always_comb begin
    if (set_retire) begin
      assume (queue_count != '0);
      assume (set_retire_page == queue_page[0]);
    end
  end

  // ---------------------------------------------------------------- table write buffer
  // The buffer takes a word, waits for shadow_write_allowed, fixes the shadow page and then
  // holds the write until the target unit reports it done. The memory may be written in any
  // cycle of that last state.
  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_WAIT,
    TABLE_SEND
  } table_state_t;

  table_state_t table_state;
  logic         table_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_page  <= 1'b0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_load) begin
            table_state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (shadow_write_allowed) begin
            table_state <= TABLE_SEND;
            table_page  <= ~active_page;
          end
        end
        default: begin
          if (table_done) begin
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  // The register file reports its buffer busy from the word's arrival until done
  always_comb begin
    assume (write_busy == (table_state != TABLE_IDLE));
  end

  // ---------------------------------------------------------------- history
  logic                       past_valid = 1'b0;
  logic                       past_rst_n;
  logic                       past_active_page;
  logic                       past_swap_pending;
  logic                       past_write_busy;
  logic                       past_pixel_start;
  logic                       past_idle_swap;
  logic                       past_swap_request;
  logic                       past_bist_running;
  logic                       past_dp_rst_n;
  logic                       past_page_enable;
  logic [1:0][COUNT_BITS-1:0] past_inflight;
  logic                       past_swap_refused;

  always_ff @(posedge clk) begin
    past_valid        <= 1'b1;
    past_rst_n        <= rst_n;
    past_active_page  <= active_page;
    past_swap_pending <= swap_pending;
    past_write_busy   <= write_busy;
    past_pixel_start  <= pixel_start;
    past_idle_swap    <= !acq_enable && datapath_idle && queue_count == '0;
    past_swap_request <= swap_request;
    past_bist_running <= bist_running;
    past_dp_rst_n     <= dp_rst_n;
    past_page_enable  <= page_enable;
    past_inflight     <= inflight;
    past_swap_refused <= swap_refused;
  end

  logic checked;
  logic swapped;

  assign checked = past_valid && past_rst_n && rst_n;
  assign swapped = checked && active_page != past_active_page;

  // ---------------------------------------------------------------- properties
  // A set never changes page: while a pixel is open the active page stays the page that
  // the pixel took at its strobe, so every set of the pixel starts on the active page.
  always_comb begin
    if (rst_n && pixel_open && !pixel_start) begin
      assert (active_page == pixel_taken_page);
    end
    if (rst_n && set_start) begin
      assert (set_start_page == active_page);
    end
  end

  // No write reaches a page that a set in flight carries, nor the page of the open pixel,
  // whose set in progress reads coefficients before the array reports it
  always_comb begin
    if (rst_n && shadow_write_allowed) begin
      assert (model_inflight[~active_page] == '0);
    end
    if (rst_n && table_state == TABLE_SEND && pixel_open) begin
      assert (table_page != pixel_taken_page);
    end
    if (rst_n && table_state == TABLE_SEND) begin
      assert (table_page != active_page);
      assert (!(set_start && set_start_page == table_page));
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        assert (!(queue_live[entry] && queue_page[entry] == table_page));
      end
    end
  end

  // A swap happens only at a pixel strobe, or at once when acquisition is off and the
  // pipeline is empty, and only for a pending request with no table write buffered
  always_comb begin
    if (swapped) begin
      assert (past_swap_pending && !past_write_busy);
      assert (past_pixel_start || past_idle_swap);
    end
  end

  // Swap requests are refused while one is pending or BIST runs
  always_comb begin
    if (checked) begin
      assert (swap_refused == (past_swap_request && (past_swap_pending || past_bist_running)));
    end
    if (checked && swap_pending && !past_swap_pending) begin
      assert (past_swap_request && !past_bist_running);
    end
  end

  // The counts of page_ctrl match the sets in flight
  always_comb begin
    if (dp_rst_n) begin
      assert (inflight == model_inflight);
    end
  end

  // The proof clocks page_ctrl in every cycle, as if its gate were open. A cycle
  // in which the gate would close must then leave every register unchanged.
  always_comb begin
    if (checked && past_dp_rst_n && dp_rst_n && !past_page_enable) begin
      assert (inflight == past_inflight);
      assert (active_page == past_active_page);
      assert (swap_pending == past_swap_pending);
      assert (swap_refused == past_swap_refused);
    end
  end

  // ---------------------------------------------------------------- reachability
  // Each cover shows that the environment allows a case that the properties are about.
  always_comb begin
    cover (swapped && past_pixel_start && model_inflight[~active_page] != '0);
    cover (swapped && !past_pixel_start && past_idle_swap);
    cover (table_state == TABLE_SEND && queue_count == 3);
    cover (table_state == TABLE_WAIT && !shadow_write_allowed && swap_pending && pixel_start);
    cover (set_retire && set_retire_page != active_page && queue_page[1] == active_page);
    cover (swap_refused && past_swap_pending);
    cover (queue_count == QUEUE_DEPTH);
  end

endmodule

bind page_ctrl page_ctrl_props u_props (.*);

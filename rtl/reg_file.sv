// ============================================================================
// reg_file.sv : control registers, flags and table write buffer
// ============================================================================

module reg_file
  import ternion_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  bus_wr_valid,
  input  logic                  bus_rd_valid,
  input  logic [14:0]           bus_addr,
  input  logic [15:0]           bus_wdata,
  output logic [15:0]           bus_rdata,

  input  logic                  active_page,
  input  logic                  swap_pending,
  input  logic                  swap_refused,
  input  logic                  shadow_write_allowed,
  output logic                  swap_request,
  output logic                  write_busy,
  output logic                  datapath_idle,

  output logic                  acq_enable,
  output logic [6:0]            sets_per_pixel,
  output logic [11:0]           line_length,
  output logic [11:0]           overscan_first,
  output logic [11:0]           overscan_last,
  input  logic                  strobe_error,
  input  logic                  xtalk_busy,
  output logic                  coef_wr_valid,
  output logic [7:0]            coef_wr_addr,
  output logic [15:0]           coef_wr_data,
  output logic                  coef_wr_page,
  input  logic                  coef_wr_done,

  input  logic                  weighting_busy,
  output logic                  tmpl_wr_valid,
  output logic [9:0]            tmpl_wr_addr,
  output logic [15:0]           tmpl_wr_data,
  input  logic                  tmpl_wr_done,
  output logic                  wgt_wr_valid,
  output logic [9:0]            wgt_wr_addr,
  output logic [15:0]           wgt_wr_data,
  output logic                  wgt_wr_page,
  input  logic                  wgt_wr_done,

  output logic                  mon_start,
  input  logic                  mon_running,
  input  logic                  mon_done,
  input  logic                  mon_refused,
  input  logic                  mon_overflow,
  output logic [5:0]            mon_read_index,
  output logic                  mon_read_request,
  input  logic [15:0]           mon_read_data,
  output logic [3:0]            monitor_channel,
  output logic [15:0]           monitor_lines,

  input  logic                  out_overflow,
  input  logic                  out_busy,
  input  logic                  fifo_overflow,

  output logic                  bist_start,
  input  logic                  bist_running,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [5:0]            bist_macro_fail,
  input  logic [5:0]            bist_macro_done,

  output logic                  soft_reset,
  output logic                  irq
);

  // ================================================================ decode
  logic write_control;
  logic write_command;
  logic write_flags;
  logic write_irq_mask;
  logic write_sets;
  logic write_line_length;
  logic write_overscan_first;
  logic write_overscan_last;
  logic write_mon_channel;
  logic write_mon_lines;
  logic write_coef;
  logic write_template;
  logic write_weight;
  logic read_mon_sum;

  assign write_control        = bus_wr_valid && bus_addr == ADDR_CONTROL;
  assign write_command        = bus_wr_valid && bus_addr == ADDR_COMMAND;
  assign write_flags          = bus_wr_valid && bus_addr == ADDR_FLAGS;
  assign write_irq_mask       = bus_wr_valid && bus_addr == ADDR_IRQ_MASK;
  assign write_sets           = bus_wr_valid && bus_addr == ADDR_SETS_PER_PIXEL;
  assign write_line_length    = bus_wr_valid && bus_addr == ADDR_LINE_LENGTH;
  assign write_overscan_first = bus_wr_valid && bus_addr == ADDR_OVERSCAN_FIRST;
  assign write_overscan_last  = bus_wr_valid && bus_addr == ADDR_OVERSCAN_LAST;
  assign write_mon_channel    = bus_wr_valid && bus_addr == ADDR_MON_CHANNEL;
  assign write_mon_lines      = bus_wr_valid && bus_addr == ADDR_MON_LINES;
  assign write_coef           = bus_wr_valid && bus_addr[14:8] == BASE_COEF[14:8];
  assign write_template       = bus_wr_valid && bus_addr[14:10] == BASE_TEMPLATE[14:10];
  assign write_weight         = bus_wr_valid && bus_addr[14:10] == BASE_WEIGHT[14:10];
  assign read_mon_sum         = bus_rd_valid && bus_addr[14:6] == BASE_MON_SUM[14:6];

  assign datapath_idle = ~xtalk_busy & ~weighting_busy & ~out_busy;

  // ================================================================ bus clock
  // Control, commands, the read pipeline and the buffer state change only on a
  // bus request, while a command pulse or read stage is high, or while the
  // buffer is busy.
  logic read_stage1;
  logic read_stage2;
  logic bus_enable;
  logic bus_clk;

  assign bus_enable = bus_wr_valid | bus_rd_valid | read_stage1 | read_stage2
                    | swap_request | mon_start | bist_start | write_busy;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  // ================================================================ configuration rules
  logic sets_in_range;
  logic line_length_in_range;
  logic mon_lines_in_range;
  logic config_locked;
  logic take_sets;
  logic take_line_length;
  logic take_overscan_first;
  logic take_overscan_last;
  logic take_mon_channel;
  logic take_mon_lines;
  logic config_refused;

  assign sets_in_range        = bus_wdata >= 16'(MIN_SETS) && bus_wdata <= 16'(MAX_SETS);
  assign line_length_in_range = bus_wdata != '0 && bus_wdata[15:12] == '0;
  assign mon_lines_in_range   = bus_wdata != '0;
  assign config_locked        = acq_enable;

  assign take_sets           = write_sets && !config_locked && sets_in_range;
  assign take_line_length    = write_line_length && !config_locked && line_length_in_range;
  assign take_overscan_first = write_overscan_first && !config_locked;
  assign take_overscan_last  = write_overscan_last && !config_locked;
  assign take_mon_channel    = write_mon_channel && !mon_running;
  assign take_mon_lines      = write_mon_lines && !mon_running && mon_lines_in_range;

  assign config_refused = (write_sets && !take_sets)
                        | (write_line_length && !take_line_length)
                        | (write_overscan_first && !take_overscan_first)
                        | (write_overscan_last && !take_overscan_last)
                        | (write_mon_channel && !take_mon_channel)
                        | (write_mon_lines && !take_mon_lines);

  // ================================================================ configuration registers
  logic line_length_clk;
  logic overscan_first_clk;
  logic overscan_last_clk;
  logic mon_lines_clk;
  logic irq_mask_clk;

  logic [FLAG_COUNT-1:0] irq_mask;

  clock_gate u_line_length_gate (
    .clk         (clk),
    .enable      (take_line_length),
    .test_enable (test_enable),
    .gated_clk   (line_length_clk)
  );

  clock_gate u_overscan_first_gate (
    .clk         (clk),
    .enable      (take_overscan_first),
    .test_enable (test_enable),
    .gated_clk   (overscan_first_clk)
  );

  clock_gate u_overscan_last_gate (
    .clk         (clk),
    .enable      (take_overscan_last),
    .test_enable (test_enable),
    .gated_clk   (overscan_last_clk)
  );

  clock_gate u_mon_lines_gate (
    .clk         (clk),
    .enable      (take_mon_lines),
    .test_enable (test_enable),
    .gated_clk   (mon_lines_clk)
  );

  clock_gate u_irq_mask_gate (
    .clk         (clk),
    .enable      (write_irq_mask),
    .test_enable (test_enable),
    .gated_clk   (irq_mask_clk)
  );

  always_ff @(posedge line_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_length <= 12'd1024;
    end else begin
      line_length <= bus_wdata[11:0];
    end
  end

  always_ff @(posedge overscan_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      overscan_first <= '0;
    end else begin
      overscan_first <= bus_wdata[11:0];
    end
  end

  always_ff @(posedge overscan_last_clk or negedge rst_n) begin
    if (!rst_n) begin
      overscan_last <= '0;
    end else begin
      overscan_last <= bus_wdata[11:0];
    end
  end

  always_ff @(posedge mon_lines_clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_lines <= 16'd1;
    end else begin
      monitor_lines <= bus_wdata;
    end
  end

  always_ff @(posedge irq_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
    end else begin
      irq_mask <= bus_wdata[FLAG_COUNT-1:0];
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_per_pixel  <= 7'(MIN_SETS);
      monitor_channel <= '0;
    end else begin
      if (take_sets) begin
        sets_per_pixel <= bus_wdata[6:0];
      end
      if (take_mon_channel) begin
        monitor_channel <= bus_wdata[3:0];
      end
    end
  end

  // ================================================================ control and commands
  logic acq_refused;
  logic bist_allowed;
  logic bist_refused;

  assign acq_refused  = write_control && bus_wdata[0] && bist_running;
  assign bist_allowed = !acq_enable && datapath_idle && !bist_running && !write_busy;
  assign bist_refused = write_command && bus_wdata[2] && !bist_allowed;

  // SOFT_RESET is a level that the host holds for its minimum length
  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_enable   <= 1'b0;
      soft_reset   <= 1'b0;
      swap_request <= 1'b0;
      mon_start    <= 1'b0;
      bist_start   <= 1'b0;
    end else begin
      if (write_control) begin
        acq_enable <= bus_wdata[0] & ~bist_running;
        soft_reset <= bus_wdata[1];
      end
      swap_request <= write_command & bus_wdata[0];
      mon_start    <= write_command & bus_wdata[1];
      bist_start   <= write_command & bus_wdata[2] & bist_allowed;
    end
  end

  // ================================================================ table write buffer
  // One entry. A paged word waits for its shadow page to drain and then fixes the page,
  // which page_ctrl keeps still by holding any swap while the buffer is busy.
  typedef enum logic [1:0] {
    TABLE_COEF,
    TABLE_TEMPLATE,
    TABLE_WEIGHT
  } table_t;

  typedef enum logic [1:0] {
    BUFFER_IDLE,
    BUFFER_WAIT,
    BUFFER_SEND
  } buffer_state_t;

  logic          table_write;
  logic          table_allowed;
  logic          write_refused;
  logic          write_overrun;
  logic          table_take;
  logic          buffer_clk;
  table_t        buffer_table;
  logic [9:0]    buffer_addr;
  logic [15:0]   buffer_data;
  logic          buffer_page;
  buffer_state_t buffer_state;
  logic          buffer_done;

  assign table_write = write_coef | write_template | write_weight;

  always_comb begin
    if (write_template) begin
      table_allowed = !acq_enable && datapath_idle && !bist_running;
    end else begin
      table_allowed = !bist_running && !swap_pending;
    end
  end

  assign write_refused = table_write && !table_allowed;
  assign write_overrun = table_write && table_allowed && write_busy;
  assign table_take    = table_write && table_allowed && !write_busy;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (table_take),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_table <= TABLE_COEF;
      buffer_addr  <= '0;
      buffer_data  <= '0;
    end else begin
      buffer_addr <= bus_addr[9:0];
      buffer_data <= bus_wdata;
      if (write_coef) begin
        buffer_table <= TABLE_COEF;
      end else if (write_template) begin
        buffer_table <= TABLE_TEMPLATE;
      end else begin
        buffer_table <= TABLE_WEIGHT;
      end
    end
  end

  always_comb begin
    case (buffer_table)
      TABLE_COEF:     buffer_done = coef_wr_done;
      TABLE_TEMPLATE: buffer_done = tmpl_wr_done;
      default:        buffer_done = wgt_wr_done;
    endcase
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state <= BUFFER_IDLE;
      buffer_page  <= 1'b0;
    end else begin
      case (buffer_state)
        BUFFER_IDLE: begin
          if (table_take) begin
            buffer_state <= write_template ? BUFFER_SEND : BUFFER_WAIT;
          end
        end
        BUFFER_WAIT: begin
          if (shadow_write_allowed) begin
            buffer_state <= BUFFER_SEND;
            buffer_page  <= ~active_page;
          end
        end
        default: begin
          if (buffer_done) begin
            buffer_state <= BUFFER_IDLE;
          end
        end
      endcase
    end
  end

  assign write_busy = buffer_state != BUFFER_IDLE;

  // Valid stays high through the done cycle, and the target units take nothing while done is high
  assign coef_wr_valid = buffer_state == BUFFER_SEND && buffer_table == TABLE_COEF;
  assign tmpl_wr_valid = buffer_state == BUFFER_SEND && buffer_table == TABLE_TEMPLATE;
  assign wgt_wr_valid  = buffer_state == BUFFER_SEND && buffer_table == TABLE_WEIGHT;
  assign coef_wr_addr  = buffer_addr[7:0];
  assign tmpl_wr_addr  = buffer_addr;
  assign wgt_wr_addr   = buffer_addr;
  assign coef_wr_data  = buffer_data;
  assign tmpl_wr_data  = buffer_data;
  assign wgt_wr_data   = buffer_data;
  assign coef_wr_page  = buffer_page;
  assign wgt_wr_page   = buffer_page;

  // ================================================================ flags and interrupt
  logic                  mon_read_refused;
  logic                  bist_done_seen;
  logic [FLAG_COUNT-1:0] flag_set;
  logic [FLAG_COUNT-1:0] flag_clear;
  logic [FLAG_COUNT-1:0] flags;

  assign mon_read_refused = read_mon_sum && mon_running;

  always_comb begin
    flag_set                      = '0;
    flag_set[FLAG_STROBE_ERR]     = strobe_error;
    flag_set[FLAG_QUEUE_OVERFLOW] = out_overflow;
    flag_set[FLAG_FIFO_OVERFLOW]  = fifo_overflow;
    flag_set[FLAG_WRITE_REFUSED]  = write_refused;
    flag_set[FLAG_WRITE_OVERRUN]  = write_overrun;
    flag_set[FLAG_SWAP_REFUSED]   = swap_refused;
    flag_set[FLAG_BIST_REFUSED]   = bist_refused;
    flag_set[FLAG_ACQ_REFUSED]    = acq_refused;
    flag_set[FLAG_MON_REFUSED]    = mon_refused | mon_read_refused;
    flag_set[FLAG_MON_OVERFLOW]   = mon_overflow;
    flag_set[FLAG_CONFIG_REFUSED] = config_refused;
    flag_set[FLAG_MON_DONE]       = mon_done;
    flag_set[FLAG_BIST_DONE]      = bist_done & ~bist_done_seen;
  end

  assign flag_clear = write_flags ? bus_wdata[FLAG_COUNT-1:0] : '0;

  // flag clock
  logic flag_enable;
  logic flag_clk;

  assign flag_enable = write_flags | (|(flag_set & ~flags)) | (bist_done ^ bist_done_seen);

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (test_enable),
    .gated_clk   (flag_clk)
  );

  // An event in the cycle of its clear keeps the flag set
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags          <= '0;
      bist_done_seen <= 1'b0;
    end else begin
      flags          <= (flags & ~flag_clear) | flag_set;
      bist_done_seen <= bist_done;
    end
  end

  // irq stays on the free clock, so that the tree can hang its register
  // ahead of the others for the pin's output budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(flags & irq_mask);
    end
  end

  // ================================================================ read path
  // The address is decoded in the request cycle and the word is taken two cycles later,
  // after the monitor has answered its registered read index.
  typedef enum logic [3:0] {
    READ_ZERO,
    READ_ID,
    READ_CONTROL,
    READ_STATUS,
    READ_FLAGS,
    READ_IRQ_MASK,
    READ_SETS,
    READ_LINE_LENGTH,
    READ_OVERSCAN_FIRST,
    READ_OVERSCAN_LAST,
    READ_MON_CHANNEL,
    READ_MON_LINES,
    READ_BIST_RESULT,
    READ_MON_SUM
  } read_select_t;

  read_select_t read_select;
  read_select_t read_select_next;
  logic         rdata_clk;
  logic [15:0]  read_word;

  always_comb begin
    read_select_next = READ_ZERO;
    if (read_mon_sum) begin
      read_select_next = mon_running ? READ_ZERO : READ_MON_SUM;
    end else begin
      case (bus_addr)
        ADDR_ID:             read_select_next = READ_ID;
        ADDR_CONTROL:        read_select_next = READ_CONTROL;
        ADDR_STATUS:         read_select_next = READ_STATUS;
        ADDR_FLAGS:          read_select_next = READ_FLAGS;
        ADDR_IRQ_MASK:       read_select_next = READ_IRQ_MASK;
        ADDR_SETS_PER_PIXEL: read_select_next = READ_SETS;
        ADDR_LINE_LENGTH:    read_select_next = READ_LINE_LENGTH;
        ADDR_OVERSCAN_FIRST: read_select_next = READ_OVERSCAN_FIRST;
        ADDR_OVERSCAN_LAST:  read_select_next = READ_OVERSCAN_LAST;
        ADDR_MON_CHANNEL:    read_select_next = READ_MON_CHANNEL;
        ADDR_MON_LINES:      read_select_next = READ_MON_LINES;
        ADDR_BIST_RESULT:    read_select_next = READ_BIST_RESULT;
        default:             read_select_next = READ_ZERO;
      endcase
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select    <= READ_ZERO;
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      mon_read_index <= '0;
    end else begin
      read_stage1 <= bus_rd_valid;
      read_stage2 <= read_stage1;
      if (bus_rd_valid) begin
        read_select    <= read_select_next;
        mon_read_index <= bus_addr[5:0];
      end
    end
  end

  assign mon_read_request = read_stage1;

  always_comb begin
    read_word = '0;
    case (read_select)
      READ_ID:             read_word = CHIP_ID;
      READ_CONTROL:        read_word = {14'd0, soft_reset, acq_enable};
      READ_STATUS:         read_word = {8'd0, bist_fail, bist_done, bist_running, mon_running,
                                        datapath_idle, write_busy, swap_pending, active_page};
      READ_FLAGS:          read_word = 16'(flags);
      READ_IRQ_MASK:       read_word = 16'(irq_mask);
      READ_SETS:           read_word = 16'(sets_per_pixel);
      READ_LINE_LENGTH:    read_word = 16'(line_length);
      READ_OVERSCAN_FIRST: read_word = 16'(overscan_first);
      READ_OVERSCAN_LAST:  read_word = 16'(overscan_last);
      READ_MON_CHANNEL:    read_word = 16'(monitor_channel);
      READ_MON_LINES:      read_word = monitor_lines;
      READ_BIST_RESULT:    read_word = {2'd0, bist_macro_done, 2'd0, bist_macro_fail};
      READ_MON_SUM:        read_word = mon_read_data;
      default:             read_word = '0;
    endcase
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_stage2),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  // Held until the next read, because the SPI side loads it from its own clock
  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else begin
      bus_rdata <= read_word;
    end
  end

endmodule

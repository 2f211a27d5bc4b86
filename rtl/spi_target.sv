// ============================================================================
// spi_target.sv : SPI mode 0 target and its clk-side bus
// ============================================================================

module spi_target (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,

  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        test_enable,

  output logic        bus_wr_valid,
  output logic        bus_rd_valid,
  output logic [14:0] bus_addr,
  output logic [15:0] bus_wdata,
  input  logic [15:0] bus_rdata
);

  // ================================================================ spi_sck domain
  typedef enum logic [1:0] {
    HEADER,
    WRITE,
    DUMMY,
    READ
  } phase_t;

  // ---------------------------------------------------------------- frame state
  // Cleared while spi_cs_n is high, so that a partial word is dropped. rst_n
  // does not clear it: a frame cut by a reset then keeps its bit count and
  // cannot look like a new frame once the reset ends.
  logic        frame_rst_n;
  phase_t      phase;
  logic [3:0]  bit_index;
  logic [14:0] shift_in;
  logic [15:0] shift_out;
  logic [15:0] word_in;

  assign frame_rst_n = ~spi_cs_n;
  assign word_in     = {shift_in, spi_mosi};

  logic header_end;
  logic write_word;
  logic dummy_end;
  logic read_first;
  logic read_next;
  logic read_request;
  logic read_load;

  assign header_end   = phase == HEADER && bit_index == 4'd15;
  assign write_word   = phase == WRITE && bit_index == 4'd15;
  assign dummy_end    = phase == DUMMY && bit_index == 4'd7;
  assign read_first   = header_end && word_in[15];
  assign read_next    = phase == READ && bit_index == 4'd0;
  assign read_request = read_first | read_next;
  assign read_load    = dummy_end | (phase == READ && bit_index == 4'd15);

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase     <= HEADER;
      bit_index <= '0;
      shift_in  <= '0;
      shift_out <= '0;
    end else begin
      shift_in <= word_in[14:0];

      if (dummy_end) begin
        bit_index <= '0;
      end else begin
        bit_index <= bit_index + 4'd1;
      end

      if (header_end) begin
        phase <= word_in[15] ? DUMMY : WRITE;
      end else if (dummy_end) begin
        phase <= READ;
      end

      // bus_rdata is held data from the clk domain. The word was requested at least eight
      // spi_sck periods (400 ns) before this edge and, with clk at 117.5 to 130 MHz, is
      // complete about ten clk cycles (85 ns at most) after its request. The next request
      // leaves at the following rising edge and passes two synchronizer flops, so the word
      // cannot change near this edge.
      if (read_load) begin
        shift_out <= bus_rdata;
      end else begin
        shift_out <= {shift_out[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = shift_out[15];

  // ---------------------------------------------------------------- word address
  logic        address_clk;
  logic [14:0] address;
  logic [14:0] address_next;

  assign address_next = address + 15'd1;

  clock_gate u_address_gate (
    .clk         (spi_sck),
    .enable      (header_end | write_word | read_next),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      address <= '0;
    end else if (header_end) begin
      address <= word_in[14:0];
    end else begin
      address <= address_next;
    end
  end

  // ---------------------------------------------------------------- frame validity
  // Set at the first bit of a frame, which only a high spi_cs_n can bring
  // about, and cleared by rst_n. A frame in progress during a reset sends
  // no request, so it is dropped whole.
  logic frame_valid;

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (phase == HEADER && bit_index == 4'd0) begin
      frame_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- request to clk
  // Reset by rst_n alone, so a write whose last bit has arrived survives the rise of
  // spi_cs_n that may follow within a nanosecond
  logic        held_addr_clk;
  logic        held_data_clk;
  logic [14:0] held_addr;
  logic [15:0] held_data;
  logic        write_toggle;
  logic        read_toggle;

  clock_gate u_held_addr_gate (
    .clk         (spi_sck),
    .enable      (write_word | read_request),
    .test_enable (test_enable),
    .gated_clk   (held_addr_clk)
  );

  clock_gate u_held_data_gate (
    .clk         (spi_sck),
    .enable      (write_word),
    .test_enable (test_enable),
    .gated_clk   (held_data_clk)
  );

  always_ff @(posedge held_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_addr <= '0;
    end else if (write_word) begin
      held_addr <= address;
    end else if (read_first) begin
      held_addr <= word_in[14:0];
    end else begin
      held_addr <= address_next;
    end
  end

  always_ff @(posedge held_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= word_in;
    end
  end

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      read_toggle  <= 1'b0;
    end else begin
      write_toggle <= write_toggle ^ (write_word & frame_valid);
      read_toggle  <= read_toggle ^ (read_request & frame_valid);
    end
  end

  // ================================================================ clk domain
  logic write_sync;
  logic read_sync;

  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     ({read_toggle, write_toggle}),
    .q     ({read_sync, write_sync})
  );

  // ---------------------------------------------------------------- request edges
  logic write_seen;
  logic read_seen;
  logic write_new;
  logic read_new;

  logic request_clk;

  assign write_new = write_sync ^ write_seen;
  assign read_new  = read_sync ^ read_seen;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (write_new | read_new | bus_wr_valid | bus_rd_valid),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      write_seen   <= 1'b0;
      read_seen    <= 1'b0;
      bus_wr_valid <= 1'b0;
      bus_rd_valid <= 1'b0;
    end else begin
      write_seen   <= write_sync;
      read_seen    <= read_sync;
      bus_wr_valid <= write_new;
      bus_rd_valid <= read_new & ~write_new;
    end
  end

  // ---------------------------------------------------------------- bus copy
  // held_addr and held_data last changed before their toggle, two clk cycles ago at least,
  // and keep still for the 16 spi_sck periods of the next word.
  logic bus_addr_clk;
  logic bus_data_clk;

  clock_gate u_bus_addr_gate (
    .clk         (clk),
    .enable      (write_new | read_new),
    .test_enable (test_enable),
    .gated_clk   (bus_addr_clk)
  );

  clock_gate u_bus_data_gate (
    .clk         (clk),
    .enable      (write_new),
    .test_enable (test_enable),
    .gated_clk   (bus_data_clk)
  );

  always_ff @(posedge bus_addr_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bus_addr <= '0;
    end else begin
      bus_addr <= held_addr;
    end
  end

  always_ff @(posedge bus_data_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bus_wdata <= '0;
    end else begin
      bus_wdata <= held_data;
    end
  end

endmodule

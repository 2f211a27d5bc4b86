// ============================================================================
// ternion_pkg.sv : shared widths, register map and set tag
// ============================================================================

package ternion_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES          = 8;
  localparam int CHANNELS       = 16;
  localparam int SAMPLE_BITS    = 16;
  localparam int COEF_BITS      = 16;
  localparam int XC_BITS        = 18;
  localparam int D_BITS         = 18;
  localparam int WEIGHT_BITS    = 16;
  localparam int PIXEL_ACC_BITS = 40;
  localparam int RESULT_BITS    = 24;
  localparam int MON_LAGS       = 16;
  localparam int MON_SUM_BITS   = 48;
  localparam int FRAC_BITS      = 14;
  localparam int MAX_SETS       = 64;
  localparam int MIN_SETS       = 4;
  localparam int FIFO_BITS      = 18;

  // ---------------------------------------------------------------- register map
  localparam logic [14:0] ADDR_ID             = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL        = 15'h0001;
  localparam logic [14:0] ADDR_COMMAND        = 15'h0002;
  localparam logic [14:0] ADDR_STATUS         = 15'h0003;
  localparam logic [14:0] ADDR_FLAGS          = 15'h0004;
  localparam logic [14:0] ADDR_IRQ_MASK       = 15'h0005;
  localparam logic [14:0] ADDR_SETS_PER_PIXEL = 15'h0006;
  localparam logic [14:0] ADDR_LINE_LENGTH    = 15'h0007;
  localparam logic [14:0] ADDR_OVERSCAN_FIRST = 15'h0008;
  localparam logic [14:0] ADDR_OVERSCAN_LAST  = 15'h0009;
  localparam logic [14:0] ADDR_MON_CHANNEL    = 15'h000A;
  localparam logic [14:0] ADDR_MON_LINES      = 15'h000B;
  localparam logic [14:0] ADDR_BIST_RESULT    = 15'h000C;
  localparam logic [14:0] BASE_COEF           = 15'h1000;
  localparam logic [14:0] BASE_TEMPLATE       = 15'h2000;
  localparam logic [14:0] BASE_WEIGHT         = 15'h3000;
  localparam logic [14:0] BASE_MON_SUM        = 15'h4000;

  localparam logic [15:0] CHIP_ID             = 16'h7E31;

  // ---------------------------------------------------------------- flag bits
  localparam int FLAG_STROBE_ERR      = 0;
  localparam int FLAG_QUEUE_OVERFLOW  = 1;
  localparam int FLAG_FIFO_OVERFLOW   = 2;
  localparam int FLAG_WRITE_REFUSED   = 3;
  localparam int FLAG_WRITE_OVERRUN   = 4;
  localparam int FLAG_SWAP_REFUSED    = 5;
  localparam int FLAG_BIST_REFUSED    = 6;
  localparam int FLAG_ACQ_REFUSED     = 7;
  localparam int FLAG_MON_REFUSED     = 8;
  localparam int FLAG_MON_OVERFLOW    = 9;
  localparam int FLAG_CONFIG_REFUSED  = 10;
  localparam int FLAG_MON_DONE        = 11;
  localparam int FLAG_BIST_DONE       = 12;
  localparam int FLAG_COUNT           = 13;

  // ---------------------------------------------------------------- set tag
  // Travels with every set from the array sequencer to the weighting unit.
  typedef struct packed {
    logic [5:0] pos;
    logic       first;
    logic       last;
    logic       page;
    logic       frame_start;
    logic       line_start;
    logic       overscan;
    logic       last_overscan;
  } set_tag_t;

endpackage

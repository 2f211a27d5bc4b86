// ============================================================================
// ternion_model.sv : bit-exact reference model of the data path
// ============================================================================

package ternion_model;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int CHANNELS = 16;
  localparam int MAX_SETS = 64;
  localparam int MIN_SETS = 4;
  localparam int LAGS     = 16;

  localparam int XC_BITS     = 18;
  localparam int RESULT_BITS = 24;
  localparam int SUM_BITS    = 48;
  localparam int FRAC_BITS   = 14;

  localparam logic [14:0] REG_ID             = 15'h0000;
  localparam logic [14:0] REG_CONTROL        = 15'h0001;
  localparam logic [14:0] REG_COMMAND        = 15'h0002;
  localparam logic [14:0] REG_STATUS         = 15'h0003;
  localparam logic [14:0] REG_FLAGS          = 15'h0004;
  localparam logic [14:0] REG_IRQ_MASK       = 15'h0005;
  localparam logic [14:0] REG_SETS_PER_PIXEL = 15'h0006;
  localparam logic [14:0] REG_LINE_LENGTH    = 15'h0007;
  localparam logic [14:0] REG_OVERSCAN_FIRST = 15'h0008;
  localparam logic [14:0] REG_OVERSCAN_LAST  = 15'h0009;
  localparam logic [14:0] REG_MON_CHANNEL    = 15'h000A;
  localparam logic [14:0] REG_MON_LINES      = 15'h000B;
  localparam logic [14:0] REG_BIST_RESULT    = 15'h000C;
  localparam logic [14:0] TABLE_COEF         = 15'h1000;
  localparam logic [14:0] TABLE_TEMPLATE     = 15'h2000;
  localparam logic [14:0] TABLE_WEIGHT       = 15'h3000;
  localparam logic [14:0] TABLE_MON_SUM      = 15'h4000;

  localparam logic [15:0] CHIP_ID = 16'h7E31;

  // CONTROL and COMMAND bits
  localparam logic [15:0] CONTROL_ACQ_EN     = 16'h0001;
  localparam logic [15:0] CONTROL_SOFT_RESET = 16'h0002;
  localparam logic [15:0] COMMAND_SWAP       = 16'h0001;
  localparam logic [15:0] COMMAND_MON_START  = 16'h0002;
  localparam logic [15:0] COMMAND_BIST_START = 16'h0004;

  // STATUS bits
  localparam int STATUS_ACTIVE_PAGE  = 0;
  localparam int STATUS_SWAP_PENDING = 1;
  localparam int STATUS_WRITE_BUSY   = 2;
  localparam int STATUS_DP_IDLE      = 3;
  localparam int STATUS_MON_RUNNING  = 4;
  localparam int STATUS_BIST_RUNNING = 5;
  localparam int STATUS_BIST_DONE    = 6;
  localparam int STATUS_BIST_FAIL    = 7;

  // FLAGS bits
  localparam int FLAG_STROBE_ERR     = 0;
  localparam int FLAG_QUEUE_OVERFLOW = 1;
  localparam int FLAG_FIFO_OVERFLOW  = 2;
  localparam int FLAG_WRITE_REFUSED  = 3;
  localparam int FLAG_WRITE_OVERRUN  = 4;
  localparam int FLAG_SWAP_REFUSED   = 5;
  localparam int FLAG_BIST_REFUSED   = 6;
  localparam int FLAG_ACQ_REFUSED    = 7;
  localparam int FLAG_MON_REFUSED    = 8;
  localparam int FLAG_MON_OVERFLOW   = 9;
  localparam int FLAG_CONFIG_REFUSED = 10;
  localparam int FLAG_MON_DONE       = 11;
  localparam int FLAG_BIST_DONE      = 12;
  localparam logic [15:0] FLAGS_ALL  = 16'h1FFF;

  // Register values after rst_n
  localparam logic [15:0] RESET_SETS_PER_PIXEL = 16'd4;
  localparam logic [15:0] RESET_LINE_LENGTH    = 16'd1024;
  localparam logic [15:0] RESET_MON_LINES      = 16'd1;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef logic signed [15:0] word_t;
  typedef logic        [15:0] sample_t;

  typedef word_t   matrix_t     [CHANNELS][CHANNELS];
  typedef word_t   position_t   [CHANNELS][MAX_SETS];
  typedef sample_t sample_set_t [CHANNELS];
  typedef int      channel_int_t [CHANNELS];
  typedef bit      channel_bit_t [CHANNELS];
  typedef longint  channel_long_t [CHANNELS];
  typedef longint  lag_sum_t    [LAGS];

  typedef struct {
    int       channel;
    int       value;
    bit       frame_start;
    bit       line_start;
    bit       saturated;
  } result_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // floor((value + 2^13) / 2^14), so halves round towards plus infinity
  function automatic longint round_q14(longint value);
    return (value + (64'sd1 <<< (FRAC_BITS - 1))) >>> FRAC_BITS;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic bit saturates(longint value, int bits);
    return saturate(value, bits) != value;
  endfunction

  // Each saturating step has a form before the limit, so that the SAT flag
  // can tell a value that passed a limit from one that only reached it.

  // crosstalk removal, one output channel
  function automatic longint crosstalk_unlimited(matrix_t matrix, sample_set_t samples, int channel);
    longint sum;
    sum = 0;
    for (int k = 0; k < CHANNELS; k++)
      sum += longint'(matrix[channel][k]) * longint'({1'b0, samples[k]});
    return round_q14(sum);
  endfunction

  function automatic int crosstalk_channel(matrix_t matrix, sample_set_t samples, int channel);
    return int'(saturate(crosstalk_unlimited(matrix, samples, channel), XC_BITS));
  endfunction

  function automatic void crosstalk(input matrix_t matrix, input sample_set_t samples,
                                    output channel_int_t xc, output channel_bit_t saturated);
    longint unlimited;
    for (int c = 0; c < CHANNELS; c++) begin
      unlimited    = crosstalk_unlimited(matrix, samples, c);
      xc[c]        = int'(saturate(unlimited, XC_BITS));
      saturated[c] = saturates(unlimited, XC_BITS);
    end
  endfunction

  // template subtraction
  function automatic longint difference_unlimited(int xc, word_t template_word);
    return longint'(xc) - longint'(template_word);
  endfunction

  function automatic int subtract_template(int xc, word_t template_word);
    return int'(saturate(difference_unlimited(xc, template_word), XC_BITS));
  endfunction

  // weighted term of one set, added into the 40-bit pixel accumulator
  function automatic longint weight_term(int difference, word_t weight);
    return longint'(difference) * longint'(weight);
  endfunction

  function automatic int pixel_result(longint accumulator);
    return int'(saturate(round_q14(accumulator), RESULT_BITS));
  endfunction

  function automatic bit result_saturates(longint accumulator);
    return saturates(round_q14(accumulator), RESULT_BITS);
  endfunction

  // noise monitor sum step, 48-bit saturating
  function automatic longint monitor_add(longint sum, longint product, inout bit overflow);
    longint next;
    next = sum + product;
    if (saturates(next, SUM_BITS))
      overflow = 1'b1;
    return saturate(next, SUM_BITS);
  endfunction

  // --------------------------------------------------------------------------
  // Output bytes
  // --------------------------------------------------------------------------

  function automatic logic [7:0] result_byte(result_t result, int index);
    logic [23:0] value;
    value = result.value[23:0];
    case (index)
      0:       return {1'b0, result.saturated, result.frame_start, result.line_start, 4'(result.channel)};
      1:       return value[23:16];
      2:       return value[15:8];
      default: return value[7:0];
    endcase
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("ch %0d value %0d frame %0b line %0b sat %0b",
                     result.channel, result.value, result.frame_start, result.line_start,
                     result.saturated);
  endfunction

  // --------------------------------------------------------------------------
  // Tables of one chip
  // --------------------------------------------------------------------------

  // Coefficients and weights have two pages, templates one.
  class tables;
    matrix_t   coef     [2];
    position_t template_word;
    position_t weight   [2];

    function void clear();
      for (int page = 0; page < 2; page++)
        for (int c = 0; c < CHANNELS; c++) begin
          for (int k = 0; k < CHANNELS; k++)
            coef[page][c][k] = '0;
          for (int p = 0; p < MAX_SETS; p++)
            weight[page][c][p] = '0;
        end
      for (int c = 0; c < CHANNELS; c++)
        for (int p = 0; p < MAX_SETS; p++)
          template_word[c][p] = '0;
    endfunction

    // word address as the SPI map gives it; returns 0 for an address outside the tables
    function bit write(logic [14:0] address, word_t data, bit shadow_page);
      int offset;
      offset = int'(address[11:0]);
      if (address >= TABLE_COEF && address < TABLE_COEF + 15'h100) begin
        coef[shadow_page][offset / CHANNELS][offset % CHANNELS] = data;
        return 1'b1;
      end
      if (address >= TABLE_TEMPLATE && address < TABLE_TEMPLATE + 15'h400) begin
        template_word[offset / MAX_SETS][offset % MAX_SETS] = data;
        return 1'b1;
      end
      if (address >= TABLE_WEIGHT && address < TABLE_WEIGHT + 15'h400) begin
        weight[shadow_page][offset / MAX_SETS][offset % MAX_SETS] = data;
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Pixel framing
  // --------------------------------------------------------------------------

  typedef enum int {
    FRAME_NONE,
    FRAME_STARTED,
    FRAME_DONE
  } frame_event_t;

  // Follows the sample stream as the chip frames it. Columns advance at every
  // accepted pixel strobe, including pixels later dropped.
  class framer;
    int  sets_per_pixel;
    int  line_length;
    int  overscan_first;
    int  overscan_last;

    bit  in_pixel;
    bit  have_frame;
    int  set_index;
    int  sample_index;
    int  column;
    int  line;

    bit  pixel_frame_start;
    bit  pixel_line_start;
    bit  pixel_overscan;
    int  pixel_column;
    int  pixel_line;
    bit  pixel_page;
    sample_set_t pixel_sets [MAX_SETS];

    int  strobe_errors;
    int  dropped_pixels;

    function new();
      sets_per_pixel = int'(RESET_SETS_PER_PIXEL);
      line_length    = int'(RESET_LINE_LENGTH);
      overscan_first = 0;
      overscan_last  = 0;
      restart();
      strobe_errors  = 0;
      dropped_pixels = 0;
    endfunction

    // after a reset or while acquisition is off: wait for the next strobe
    function void restart();
      in_pixel     = 1'b0;
      have_frame   = 1'b0;
      set_index    = 0;
      sample_index = 0;
      column       = 0;
      line         = 0;
    endfunction

    function bit is_overscan(int at_column);
      return at_column >= overscan_first && at_column <= overscan_last;
    endfunction

    // The framed pixel is overscan and no later column of its line is.
    function bit last_overscan();
      return pixel_overscan && (pixel_column == overscan_last || pixel_column == line_length - 1);
    endfunction

    // One sample from the bus. The caller reads the pixel_* members after FRAME_DONE.
    function frame_event_t push(sample_t sample, bit frame, bit pixel, bit page);
      frame_event_t outcome;
      outcome = FRAME_NONE;

      if (frame && !pixel)
        strobe_errors++;

      if (pixel) begin
        if (in_pixel) begin
          strobe_errors++;
          dropped_pixels++;
        end
        if (frame) begin
          have_frame = 1'b1;
          column     = 0;
          line       = 0;
        end else if (have_frame) begin
          column++;
          if (column >= line_length) begin
            column = 0;
            line++;
          end
        end
        in_pixel          = 1'b1;
        set_index         = 0;
        sample_index      = 0;
        pixel_column      = column;
        pixel_line        = line;
        pixel_frame_start = frame;
        pixel_line_start  = have_frame && column == 0;
        pixel_overscan    = have_frame && is_overscan(column);
        pixel_page        = page;
        outcome           = FRAME_STARTED;
      end

      if (!in_pixel)
        return outcome;

      pixel_sets[set_index][sample_index] = sample;
      sample_index++;
      if (sample_index == CHANNELS) begin
        sample_index = 0;
        set_index++;
        if (set_index == sets_per_pixel) begin
          in_pixel = 1'b0;
          outcome  = FRAME_DONE;
        end
      end
      return outcome;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Pixel results
  // --------------------------------------------------------------------------

  // Results of a framed pixel with their SAT flags, and the difference values
  // that feed the monitor. A flag collects every saturation of its channel in
  // this pixel only.
  function automatic void pixel_results(input tables table_set, input framer frames,
                                        output channel_int_t value,
                                        output channel_bit_t saturated,
                                        output int difference [MAX_SETS][CHANNELS]);
    channel_long_t accumulator;
    channel_int_t  xc;
    channel_bit_t  xc_saturated;
    longint        unlimited;
    bit            page;

    page = frames.pixel_page;
    for (int c = 0; c < CHANNELS; c++) begin
      accumulator[c] = 0;
      saturated[c]   = 1'b0;
    end
    for (int p = 0; p < frames.sets_per_pixel; p++) begin
      crosstalk(table_set.coef[page], frames.pixel_sets[p], xc, xc_saturated);
      for (int c = 0; c < CHANNELS; c++) begin
        unlimited        = difference_unlimited(xc[c], table_set.template_word[c][p]);
        difference[p][c] = int'(saturate(unlimited, XC_BITS));
        saturated[c]     = saturated[c] | xc_saturated[c] | saturates(unlimited, XC_BITS);
        accumulator[c]  += weight_term(difference[p][c], table_set.weight[page][c][p]);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      value[c]     = pixel_result(accumulator[c]);
      saturated[c] = saturated[c] | result_saturates(accumulator[c]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Noise monitor
  // --------------------------------------------------------------------------

  class monitor;
    int       channel;
    int       lines;

    bit       waiting;
    bit       running;
    bit       overflow;
    int       lines_seen;
    lag_sum_t sum;
    longint   history [LAGS];
    int       history_count;
    int       run_line;
    bit       line_overscan;

    function new();
      channel = 0;
      lines   = int'(RESET_MON_LINES);
      reset();
    endfunction

    function void reset();
      waiting       = 1'b0;
      running       = 1'b0;
      overflow      = 1'b0;
      lines_seen    = 0;
      history_count = 0;
      run_line      = -1;
      line_overscan = 1'b0;
      for (int k = 0; k < LAGS; k++) begin
        sum[k]     = 0;
        history[k] = 0;
      end
    endfunction

    function void start();
      reset();
      waiting = 1'b1;
    endfunction

    // Called at every pixel start; returns 1 when the run ends at this pixel.
    // A run whose last line holds no overscan pixel, or was cut by a frame
    // strobe before its last overscan column, ends here, at the first pixel
    // of the following line or frame. A pixel that is not overscan, after a
    // complete overscan pixel of the last line, also ends it, because the
    // line's last overscan pixel was then dropped. Sets of a dropped pixel
    // are not counted, since section 6.4 leaves open whether they arrive.
    function bit pixel_start(bit line_start, bit overscan);
      if (!line_start) begin
        if (!running || lines_seen != lines || !line_overscan || overscan)
          return 1'b0;
        running = 1'b0;
        return 1'b1;
      end
      line_overscan = 1'b0;
      if (waiting) begin
        waiting    = 1'b0;
        running    = 1'b1;
        lines_seen = 1;
        return 1'b0;
      end
      if (running) begin
        if (lines_seen == lines) begin
          running = 1'b0;
          return 1'b1;
        end
        lines_seen++;
      end
      return 1'b0;
    endfunction

    // Called when a pixel is complete, after its values were fed; returns 1
    // when the run ends with this pixel, the last overscan pixel of its last
    // line.
    function bit pixel_done(bit overscan, bit last_overscan);
      if (overscan)
        line_overscan = 1'b1;
      if (!running || lines_seen != lines || !last_overscan)
        return 1'b0;
      running = 1'b0;
      return 1'b1;
    endfunction

    // Called when ACQ_EN is cleared; returns 1 when that ends the run, which
    // it does in the run's last line.
    function bit acquisition_stopped();
      if (!running || lines_seen != lines)
        return 1'b0;
      running = 1'b0;
      return 1'b1;
    endfunction

    // One difference value of the monitored channel from an overscan pixel.
    function void feed(int difference, int line);
      if (!running)
        return;
      if (line != run_line) begin
        run_line      = line;
        history_count = 0;
      end
      for (int k = LAGS - 1; k > 0; k--)
        history[k] = history[k - 1];
      history[0] = difference;
      if (history_count < LAGS)
        history_count++;
      for (int k = 0; k < history_count; k++)
        sum[k] = monitor_add(sum[k], history[0] * history[k], overflow);
    endfunction

    function logic [15:0] read_word(int index);
      logic [47:0] bits;
      if (index / 4 >= LAGS || index % 4 == 3)
        return '0;
      bits = sum[index / 4][47:0];
      case (index % 4)
        0:       return bits[15:0];
        1:       return bits[31:16];
        default: return bits[47:32];
      endcase
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------

  // xorshift32, so that every simulator draws the same tables for a seed
  class random_source;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

endpackage

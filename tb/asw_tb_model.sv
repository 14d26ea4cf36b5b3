package asw_tb_model;

  typedef logic [7:0] pixels_t[];
  typedef logic [15:0] words_t[];
  typedef int numbers_t[];

  typedef struct packed {
    logic [8:0]  width;
    logic [7:0]  height;
    logic [5:0]  range;
    logic [2:0]  shift_v;
    logic [2:0]  shift_h;
    logic [19:0] offset_v;
    logic [19:0] offset_h;
    logic [63:0] table_v;
    logic [63:0] table_h;
  } settings_t;

  localparam int TAPS = 9;
  localparam int NO_WEIGHT_COST = 1023;

  function automatic settings_t reset_settings();
    settings_t s;
    s.width = 9'd376;
    s.height = 8'd240;
    s.range = 6'd32;
    s.shift_v = 3'd2;
    s.shift_h = 3'd2;
    s.offset_v = 20'h43210;
    s.offset_h = 20'h43210;
    s.table_v = 64'h0123_4567_89AB_CDEF;
    s.table_h = 64'h0123_4567_89AB_CDEF;
    return s;
  endfunction

  class asw_model;

    static function automatic int weight(logic [63:0] table_bits, int shift, logic [19:0] offsets, int delta, int distance);
      int magnitude;
      int index;
      magnitude = delta < 0 ? -delta : delta;
      index = (magnitude >> shift) + int'(offsets[4*distance +: 4]);
      if (index > 15)
        index = 15;
      return int'(table_bits[4*index +: 4]);
    endfunction

    // tap weights of every pixel, indexed (y * width + x) * TAPS + tap + 4
    static function automatic numbers_t tap_weights(settings_t s, pixels_t image, bit vertical);
      int w;
      int h;
      numbers_t weights;
      w = int'(s.width);
      h = int'(s.height);
      weights = new[w * h * TAPS];
      for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++)
          for (int k = -4; k <= 4; k++) begin
            int index;
            int row;
            int column;
            index = (y * w + x) * TAPS + k + 4;
            row = vertical ? y + k : y;
            column = vertical ? x : x + k;
            if (row < 0 || row > h - 1 || column < 0 || column > w - 1)
              weights[index] = 0;
            else if (vertical)
              weights[index] = weight(s.table_v, int'(s.shift_v), s.offset_v,
                                      int'(image[row * w + column]) - int'(image[y * w + x]), k < 0 ? -k : k);
            else
              weights[index] = weight(s.table_h, int'(s.shift_h), s.offset_h,
                                      int'(image[row * w + column]) - int'(image[y * w + x]), k < 0 ? -k : k);
          end
      return weights;
    endfunction

    static function automatic logic [15:0] output_word(int disparity, int cost);
      logic [15:0] word;
      word[4:0] = disparity[4:0];
      word[14:5] = cost[9:0];
      word[15] = cost == NO_WEIGHT_COST;
      return word;
    endfunction

    // output words of a whole frame in row order
    static function automatic words_t expected_frame(settings_t s, pixels_t reference, pixels_t target);
      int w;
      int h;
      int range;
      words_t words;
      numbers_t vertical_reference;
      numbers_t vertical_target;
      numbers_t horizontal_reference;
      numbers_t horizontal_target;
      numbers_t vertical;
      w = int'(s.width);
      h = int'(s.height);
      range = int'(s.range);
      words = new[w * h];
      vertical = new[w * 32];
      vertical_reference = tap_weights(s, reference, 1);
      vertical_target = tap_weights(s, target, 1);
      horizontal_reference = tap_weights(s, reference, 0);
      horizontal_target = tap_weights(s, target, 0);
      for (int y = 0; y < h; y++) begin

        // vertical pass
        for (int d = 0; d < range; d++)
          for (int x = d; x < w; x++) begin
            int numerator;
            int denominator;
            numerator = 0;
            denominator = 0;
            for (int k = -4; k <= 4; k++) begin
              int combined;
              int cost;
              if (y + k < 0 || y + k > h - 1)
                continue;
              combined = (vertical_reference[(y * w + x) * TAPS + k + 4]
                          * vertical_target[(y * w + x - d) * TAPS + k + 4]) >> 4;
              cost = int'(reference[(y + k) * w + x]) - int'(target[(y + k) * w + x - d]);
              if (cost < 0)
                cost = -cost;
              if (cost > 63)
                cost = 63;
              numerator += combined * cost;
              denominator += combined;
            end
            vertical[x * 32 + d] = denominator == 0 ? NO_WEIGHT_COST : (16 * numerator) / denominator;
          end

        // horizontal pass and winner
        for (int x = 0; x < w; x++) begin
          int best_disparity;
          int best_cost;
          best_disparity = 0;
          best_cost = 0;
          for (int d = 0; d < range && d <= x; d++) begin
            int numerator;
            int denominator;
            int cost;
            numerator = 0;
            denominator = 0;
            for (int j = -4; j <= 4; j++) begin
              int combined;
              if (x + j < 0 || x + j > w - 1 || x - d + j < 0)
                continue;
              combined = (horizontal_reference[(y * w + x) * TAPS + j + 4]
                          * horizontal_target[(y * w + x - d) * TAPS + j + 4]) >> 4;
              numerator += combined * vertical[(x + j) * 32 + d];
              denominator += combined;
            end
            cost = denominator == 0 ? NO_WEIGHT_COST : numerator / denominator;
            if (d == 0 || cost < best_cost) begin
              best_cost = cost;
              best_disparity = d;
            end
          end
          words[y * w + x] = output_word(best_disparity, best_cost);
        end
      end
      return words;
    endfunction

  endclass

  localparam logic [7:0] STATUS_ADDRESS = 8'h04;
  localparam int SOF_EARLY_BIT = 2;
  localparam int SOF_MISSING_BIT = 3;
  localparam int FRAME_DONE_BIT = 4;

  // one sticky STATUS bit as the ports show it, advanced once per clk edge
  class sticky_bit_model;
    int     index;
    logic   value;
    longint set_cycles[$];
    longint clear_cycle;
    logic   reset_meta;
    logic   reset_synced;

    function new(int bit_index);
      index = bit_index;
      value = 1'b0;
      clear_cycle = -1;
      reset_meta = 1'b0;
      reset_synced = 1'b0;
    endfunction

    // the bit's event on clk edge `at`
    function void set_at(longint at);
      set_cycles.push_back(at);
    endfunction

    // the last output word of a frame transferred on clk edge `at` sets frame_done on the next edge
    function void last_word(longint at);
      set_at(at + 1);
    endfunction

    // a write accepted on the aclk edge that falls on clk edge `at`
    function void write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes, longint at);
      if (address[7:2] == STATUS_ADDRESS[7:2] && strobes[0] && data[index])
        clear_cycle = at + 1;
    endfunction

    // clk edge `at`; a read accepted on it returns the value from before this call
    function void clock(longint at, logic rst_n);
      bit in_reset;
      bit event_now;

      // The core reset passes two flops. The bit clears on the third clk edge after rst_n falls, and events
      // count again from the third edge after it rises.
      in_reset = reset_synced !== 1'b1;
      reset_synced = reset_meta;
      reset_meta = rst_n;
      event_now = 0;
      while (set_cycles.size() != 0 && set_cycles[0] <= at) begin
        if (set_cycles[0] == at)
          event_now = 1;
        void'(set_cycles.pop_front());
      end
      if (in_reset) begin
        value = 1'b0;
        set_cycles.delete();
        clear_cycle = -1;
        return;
      end
      if (event_now)
        value = 1'b1;
      else if (at == clear_cycle)
        value = 1'b0;
    endfunction
  endclass

endpackage

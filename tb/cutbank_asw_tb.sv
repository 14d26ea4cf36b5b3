module cutbank_asw_tb;
  import asw_tb_model::*;
  import asw_release_pkg::RELEASE_NUMBER;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] WIDTH = 8'h08;
  localparam logic [7:0] HEIGHT = 8'h0C;
  localparam logic [7:0] RANGE = 8'h10;
  localparam logic [7:0] SHIFT = 8'h14;
  localparam logic [7:0] V_OFFSET = 8'h18;
  localparam logic [7:0] H_OFFSET = 8'h1C;
  localparam logic [7:0] V_TABLE_LO = 8'h20;
  localparam logic [7:0] V_TABLE_HI = 8'h24;
  localparam logic [7:0] H_TABLE_LO = 8'h28;
  localparam logic [7:0] H_TABLE_HI = 8'h2C;
  localparam logic [7:0] REVISION = 8'h30;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] COMMIT = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] LOADED = 32'h2;
  localparam logic [31:0] SOF_EARLY = 32'h4;
  localparam logic [31:0] SOF_MISSING = 32'h8;
  localparam logic [31:0] FRAME_DONE = 32'h10;
  localparam logic [31:0] STICKY = SOF_EARLY | SOF_MISSING | FRAME_DONE;

  localparam int READY_ALWAYS = 0;
  localparam int READY_QUARTER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HELD = 3;

  localparam int IDLE = 0;
  localparam int ADDRESS = 1;
  localparam int RESPONSE = 2;

  localparam int MAX_REPORTED = 20;
  localparam int AXI_TIMEOUT = 200;
  localparam int LINE_CYCLES = 8000;
  localparam int WORKLOAD_HEIGHT = 16;
  localparam int LOAD_HEIGHT = 12;
  localparam int HALF_LOAD_HEIGHT = 8;
  localparam int IDLE_CYCLES = 120000;
  localparam int POLL_CYCLES = 16;
  localparam longint NEVER = 64'h4000_0000_0000_0000;
  localparam int STATUS_POLL_CYCLES = 50;
  localparam int FRAME_END_GUARD_WORDS = 8;
  localparam int FRAME_END_GUARD_CYCLES = 32;
  localparam int CUT_PIXELS = 2 * 64 + 21;
  localparam int DRAIN_CYCLES = 200;
  localparam longint PAIR_READ_EDGES = 4;
  localparam logic [7:0] UNLISTED = 8'h40;

  typedef struct {
    logic [15:0] data;
    logic        sof;
    int          frame;
    longint      not_before;
    int          sets;
  } pixel_t;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobes;
  } access_t;

  typedef struct {
    logic [15:0] data;
    logic        sof;
    logic        eol;
    logic        last;
    int          frame;
    int          x;
    int          y;
  } expected_t;

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        pix_in_valid;
  logic        pix_in_ready;
  logic [15:0] pix_in_data;
  logic        pix_in_sof;
  logic        disp_out_valid;
  logic        disp_out_ready;
  logic [15:0] disp_out_data;
  logic        disp_out_sof;
  logic        disp_out_eol;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cutbank_asw dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .disp_out_valid (disp_out_valid),
    .disp_out_ready (disp_out_ready),
    .disp_out_data  (disp_out_data),
    .disp_out_sof   (disp_out_sof),
    .disp_out_eol   (disp_out_eol),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // images and settings from one seeded stream
  class stimulus;
    int unsigned state;

    function new(int unsigned seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int pick(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function logic [63:0] random_table();
      logic [63:0] bits;
      int kind;
      kind = pick(0, 3);
      for (int e = 0; e < 16; e++) begin
        int entry;
        case (kind)
          0: entry = 15 - e;
          1: entry = pick(0, 15);
          2: entry = e < 4 ? 15 - 2 * e : pick(0, 2) == 0 ? 0 : pick(0, 4);
          default: entry = 15 - e + pick(-2, 2);
        endcase
        if (entry < 0)
          entry = 0;
        if (entry > 15)
          entry = 15;
        bits[4*e +: 4] = entry[3:0];
      end
      return bits;
    endfunction

    function logic [19:0] random_offsets();
      logic [19:0] bits;
      bit wild;
      wild = pick(0, 3) == 0;
      for (int m = 0; m < 5; m++)
        bits[4*m +: 4] = wild ? 4'(pick(0, 15)) : 4'(m + pick(0, 2));
      return bits;
    endfunction

    function settings_t random_settings(int width, int height, int range);
      settings_t s;
      s.width = 9'(width);
      s.height = 8'(height);
      s.range = 6'(range);
      s.shift_v = 3'(pick(0, 7));
      s.shift_h = 3'(pick(0, 7));
      s.offset_v = random_offsets();
      s.offset_h = random_offsets();
      s.table_v = random_table();
      s.table_h = random_table();
      return s;
    endfunction

    // images
    function int clamp_pixel(int value);
      return value < 0 ? 0 : value > 255 ? 255 : value;
    endfunction

    function void scene_row(ref int row[], input int style);
      int x;
      x = 0;
      while (x < row.size()) begin
        int length;
        int kind;
        int base;
        int slope;
        int period;
        length = pick(3, 24);
        kind = style == 2 ? 3 : style == 3 ? 2 : pick(0, 4);
        base = pick(0, 255);
        slope = pick(-12, 12);
        period = pick(1, 4);
        for (int i = 0; i < length && x < row.size(); i++) begin
          case (kind)
            0: row[x] = base;
            1: row[x] = clamp_pixel(base + slope * i);
            2: row[x] = pick(0, 255);
            3: row[x] = (i / period) % 2 == 0 ? 255 : 0;
            default: row[x] = clamp_pixel(base + pick(-6, 6));
          endcase
          x++;
        end
      end
    endfunction

    // style 0 mixed, 1 flat, 2 high contrast, 3 noise
    function void make_images(settings_t s, int style, output pixels_t reference, output pixels_t target);
      int w;
      int h;
      int noise;
      int flat_reference;
      int flat_target;
      int band[4];
      int row[];
      w = int'(s.width);
      h = int'(s.height);
      reference = new[w * h];
      target = new[w * h];
      row = new[w + 40];
      noise = pick(0, 2) == 0 ? pick(1, 3) : 0;
      flat_reference = pick(0, 255);
      flat_target = pick(0, 1) == 0 ? flat_reference : pick(0, 255);
      for (int b = 0; b < 4; b++)
        band[b] = pick(0, int'(s.range) - 1);
      for (int y = 0; y < h; y++) begin
        if (y == 0 || pick(0, 3) == 0)
          scene_row(row, style);
        else
          foreach (row[x])
            row[x] = clamp_pixel(row[x] + pick(-3, 3));
        for (int x = 0; x < w; x++) begin
          if (style == 1) begin
            reference[y * w + x] = 8'(flat_reference);
            target[y * w + x] = 8'(flat_target);
          end else begin
            reference[y * w + x] = 8'(row[x]);
            target[y * w + x] = 8'(clamp_pixel(row[x + band[x * 4 / w]] + (noise == 0 ? 0 : pick(-noise, noise))));
          end
        end
      end
    endfunction
  endclass

  // run state
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          fail_count;
  longint      cycle;
  longint      watchdog_cycles;
  bit          checking;
  bit          core_reset_hold;
  bit          axi_reset_hold;

  // random streams
  stimulus     source;
  int unsigned input_state;
  int unsigned output_state;
  int unsigned axi_state;
  int          axi_ready_delay;

  // pixel source
  pixel_t      pixel_queue[$];
  int          input_percent;
  bit          pixel_taken;
  longint      pixels_accepted;
  int          next_frame;
  bit          core_reset_at_sof;
  bit          axi_reset_at_sof;
  int          reset_frame;

  // disparity sink
  expected_t   expected_queue[$];
  int          ready_mode;
  bit          ready_level;
  int          ready_run;
  int          ready_low_max;
  bit          hold_last_word;
  longint      words_seen;
  longint      words_expected;
  longint      frames_seen;
  longint      frames_expected;
  int          measured_frame;
  longint      row_ends[$];
  int          core_low_edges;
  int          core_high_edges;
  logic        last_valid;
  logic        last_ready;
  logic [17:0] last_word;

  // AXI4-Lite master and monitor
  access_t     write_requests[$];
  access_t     read_requests[$];
  int          writes_asked;
  int          writes_done;
  int          reads_asked;
  int          reads_done;
  logic [1:0]  write_response;
  logic [31:0] read_data;
  int          write_state;
  int          read_state;
  int          write_delay;
  int          read_delay;
  int          write_waited;
  int          read_waited;
  bit          address_taken;
  bit          data_taken;
  bit          aw_now;
  bit          w_now;
  bit          b_now;
  bit          ar_now;
  bit          r_now;
  logic [1:0]  b_value;
  logic [31:0] r_value;
  longint      axi_ticks;
  int          axi_low_ticks;
  int          axi_high_ticks;
  bit          write_pending;
  bit          read_pending;
  longint      write_edge;
  longint      read_edge;
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [33:0] last_read;

  // sticky status models and edge records
  sticky_bit_model frame_done;
  sticky_bit_model sof_early_model;
  sticky_bit_model sof_missing_model;
  logic        accepted_frame_done;
  logic        read_frame_done;
  logic [3:2]  accepted_errors;
  logic [3:2]  read_errors;
  longint      write_cycle;
  longint      previous_write_cycle;
  longint      event_cycle;
  longint      core_fall_cycle;
  longint      axi_fall_cycle;
  bit          axi_reset_on_write;
  bit          hold_frame_ends;
  longint      read_cycle;
  longint      accepted_cycle;
  longint      last_word_cycle;
  longint      release_cycle;
  longint      write_not_before;
  longint      read_not_before;
  longint      axi_step_cycle;
  longint      core_rise_cycle;
  longint      axi_rise_cycle;

  // reset pins as the clock edges see them
  bit          core_pin_low;
  longint      core_low_edge;
  longint      core_high_edge;
  bit          axi_pin_low;
  longint      axi_low_edge;
  longint      axi_high_edge;

  // transfers offered edge by edge across a reset
  bit          offers_direct;
  bit          answers_held;
  string       episode_reset;
  string       origin_name;
  longint      origin_edge;
  longint      offer_write_latency;
  longint      offer_read_latency;
  longint      offer_pixel_edge;
  longint      offer_word_edge;
  longint      offer_write_from;
  longint      offer_write_edge;
  longint      offer_read_from;
  longint      offer_read_edge;
  longint      offer_bready_edge;
  longint      offer_rready_edge;
  bit          offer_write_taken;
  bit          offer_read_taken;
  bit          pixel_judged;
  bit          word_judged;
  bit          write_judged;
  bit          read_judged;
  bit          bready_judged;
  bit          rready_judged;
  longint      write_answer_due;
  longint      read_answer_due;
  bit          settings_held;

  function automatic void read_period();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    read_period();
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
      if (clk)
        aclk = ~aclk;
    end
  end

  // waits by time, not by edges, to keep the test process asleep
  task automatic pause(input int cycles);
    #(cycles * period_ns * 1ns);
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= MAX_REPORTED)
      $display("FAIL cycle %0d: %s", cycle, text);
    else if (fail_count == MAX_REPORTED + 1)
      $display("FAIL cycle %0d: further failures are only counted", cycle);
  endfunction

  function automatic string word_text(logic [15:0] data, logic sof, logic eol);
    return $sformatf("disparity %0d cost %0d flag %0b sof %0b eol %0b", data[4:0], data[14:5], data[15], sof, eol);
  endfunction

  // end of run
  function automatic void finish_run();
    if (pixel_queue.size() != 0)
      fail($sformatf("%0d input pixels were never accepted", pixel_queue.size()));
    if (expected_queue.size() != 0)
      fail($sformatf("%0d output words never came, the first of frame %0d at (%0d, %0d)",
                     expected_queue.size(), expected_queue[0].frame, expected_queue[0].x, expected_queue[0].y));
    if (words_seen != words_expected)
      fail($sformatf("%0d output words seen, %0d expected", words_seen, words_expected));
    if (frames_seen != frames_expected)
      fail($sformatf("%0d frames seen, %0d expected", frames_seen, frames_expected));
    $display("test %s: %0d frames, %0d output words, %0d input pixels, %0d clk cycles",
             test_name, frames_seen, words_seen, pixels_accepted, cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failures", fail_count);
      $fatal(1, "the bench found %0d failures", fail_count);
    end
  endfunction

  // stream side
  function automatic void track_core_reset();
    if (!rst_n) begin
      if (core_high_edges != 0)
        core_low_edges = 0;
      core_high_edges = 0;
      core_low_edges++;
    end else if (core_high_edges < 1000000) begin
      core_high_edges++;
    end
    if (core_low_edges >= 4 && (!rst_n || core_high_edges <= 1)) begin
      if (pix_in_ready !== 1'b0)
        fail("pix_in_ready is not low during the core reset");
      if (disp_out_valid !== 1'b0)
        fail("disp_out_valid is not low during the core reset");
    end
  endfunction

  function automatic void check_stream_protocol();
    logic [17:0] word;
    word = {disp_out_data, disp_out_sof, disp_out_eol};
    if (rst_n && core_high_edges > 3) begin
      if ($isunknown(pix_in_ready) || $isunknown(disp_out_valid))
        fail("pix_in_ready or disp_out_valid is unknown");
      else if (disp_out_valid && $isunknown(word))
        fail("disp_out word is unknown while valid");
      if (last_valid && !last_ready) begin
        if (disp_out_valid !== 1'b1)
          fail("disp_out_valid fell before its word was transferred");
        else if (word !== last_word)
          fail($sformatf("disp_out word changed from %h to %h while waiting for ready", last_word, word));
      end
    end
  endfunction

  function automatic void drive_ready();
    bit level;
    case (ready_mode)
      READY_ALWAYS:
        level = 1;
      READY_QUARTER:
        level = cycle % 4 == 0;
      READY_RANDOM: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          if (ready_level)
            ready_run = 1 + int'(next_random(output_state) % 24);
          else if (next_random(output_state) % 10 == 0)
            ready_run = 100 + int'(next_random(output_state) % unsigned'(ready_low_max));
          else
            ready_run = 1 + int'(next_random(output_state) % 12);
        end
        ready_run--;
        level = ready_level;
      end
      default:
        level = 0;
    endcase
    if (hold_last_word && expected_queue.size() <= 1 && cycle < release_cycle)
      level = 0;
    if (hold_frame_ends && expected_queue.size() != 0 && expected_queue[0].last && cycle < release_cycle)
      level = 0;
    disp_out_ready = level;
  endfunction

  function automatic void drive_pixels();
    if (pix_in_valid && !pixel_taken)
      return;
    if (pixel_queue.size() != 0 && pixel_queue[0].not_before <= cycle
        && next_random(input_state) % 100 < unsigned'(input_percent)) begin
      pix_in_valid = 1'b1;
      pix_in_data = pixel_queue[0].data;
      pix_in_sof = pixel_queue[0].sof;
    end else begin
      pix_in_valid = 1'b0;
      pix_in_sof = 1'b0;
    end
  endfunction

  localparam int QUEUE_DEPTH = 32;
  int queued_ahead = 0;

  // a pixel transferred on the coming edge
  function automatic void take_input();
    pixel_t pixel;
    pixel_taken = pix_in_valid && pix_in_ready === 1'b1;
    if (!pixel_taken)
      return;
    pixel = pixel_queue.pop_front();
    pixels_accepted++;

    // only the input queue may take pixels of a frame while an earlier one is in process
    if (expected_queue.size() != 0 && expected_queue[0].frame < pixel.frame) begin
      queued_ahead++;
      if (queued_ahead > QUEUE_DEPTH)
        fail($sformatf("%0d pixels of frame %0d were accepted while frame %0d had output words to come",
                       queued_ahead, pixel.frame, expected_queue[0].frame));
    end else begin
      queued_ahead = 0;
    end
    if (pixel.sets == SOF_EARLY_BIT || pixel.sets == SOF_MISSING_BIT) begin
      event_cycle = cycle + 2;
      if (pixel.sets == SOF_EARLY_BIT)
        sof_early_model.set_at(event_cycle);
      else
        sof_missing_model.set_at(event_cycle);
    end
    if (!pixel.sof)
      return;
    if (core_reset_at_sof && pixel.frame == reset_frame) begin
      core_reset_hold = 1;
      rst_n = 1'b0;
      core_reset_at_sof = 0;
    end
    if (axi_reset_at_sof && pixel.frame == reset_frame) begin
      axi_reset_hold = 1;
      axi_reset_at_sof = 0;
    end
  endfunction

  // a word transferred on the coming edge
  function automatic void take_output();
    expected_t expected;
    if (!(disp_out_valid === 1'b1 && disp_out_ready))
      return;
    words_seen++;
    if (disp_out_sof === 1'b1)
      frames_seen++;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected output word: %s", word_text(disp_out_data, disp_out_sof, disp_out_eol)));
      return;
    end
    expected = expected_queue.pop_front();
    if ({disp_out_data, disp_out_sof, disp_out_eol} !== {expected.data, expected.sof, expected.eol})
      fail($sformatf("frame %0d pixel (%0d, %0d): expected %s, seen %s", expected.frame, expected.x, expected.y,
                     word_text(expected.data, expected.sof, expected.eol),
                     word_text(disp_out_data, disp_out_sof, disp_out_eol)));
    if (expected.eol && expected.frame == measured_frame)
      row_ends.push_back(cycle);
    if (expected.last) begin
      frame_done.last_word(cycle);
      last_word_cycle = cycle;
    end
  endfunction

  // register side
  function automatic void track_axi_reset();
    if (!aresetn) begin
      if (axi_high_ticks != 0)
        axi_low_ticks = 0;
      axi_high_ticks = 0;
      axi_low_ticks++;
    end else if (axi_high_ticks < 1000000) begin
      axi_high_ticks++;
    end
    if (axi_low_ticks >= 4 && (!aresetn || axi_high_ticks <= 1))
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("an AXI4-Lite ready or valid output is not low during the AXI4-Lite reset");
  endfunction

  function automatic void check_axi_protocol();
    logic [33:0] read_word;
    read_word = {s_axi_rdata, s_axi_rresp};
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("an AXI4-Lite ready or valid output is unknown");
    if (last_bvalid && !last_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp))
      fail("write response dropped or changed before bready");
    if (last_rvalid && !last_rready && (s_axi_rvalid !== 1'b1 || read_word !== last_read))
      fail("read data dropped or changed before rready");
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY)
      fail($sformatf("read response %0d, not OKAY", s_axi_rresp));
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
      fail($sformatf("write response %0d is neither OKAY nor SLVERR", s_axi_bresp));
    if (s_axi_bvalid === 1'b1 && !write_pending)
      fail("write response without an accepted write");
    if (s_axi_rvalid === 1'b1 && !read_pending)
      fail("read data without an accepted read");
  endfunction

  function automatic void write_step();
    access_t request;
    if (aw_now) begin
      s_axi_awvalid = 1'b0;
      address_taken = 1;
    end
    if (w_now) begin
      s_axi_wvalid = 1'b0;
      data_taken = 1;
    end
    if (b_now) begin
      s_axi_bready = 1'b0;
      write_response = b_value;
      write_state = IDLE;
      writes_done++;
    end
    if (write_state == IDLE && write_requests.size() != 0 && cycle >= write_not_before) begin
      request = write_requests.pop_front();
      s_axi_awaddr = request.address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strobes;
      s_axi_wvalid = 1'b1;
      write_delay = int'(next_random(axi_state) % unsigned'(axi_ready_delay + 1));
      s_axi_bready = write_delay == 0;
      address_taken = 0;
      data_taken = 0;
      write_waited = 0;
      write_state = ADDRESS;
    end
    if (write_state == ADDRESS && address_taken && data_taken)
      write_state = RESPONSE;
    if (write_state == RESPONSE && s_axi_bvalid === 1'b1 && !s_axi_bready) begin
      if (write_delay == 0)
        s_axi_bready = 1'b1;
      else
        write_delay--;
    end
    if (write_state != IDLE)
      write_waited++;
    if (write_waited > AXI_TIMEOUT) begin
      write_waited = 0;
      if (write_state == ADDRESS)
        fail($sformatf("write to 0x%02h was not accepted", s_axi_awaddr));
      else
        fail($sformatf("write to 0x%02h got no response", s_axi_awaddr));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      write_response = 2'b11;
      write_state = IDLE;
      writes_done++;
    end
    aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
    w_now = s_axi_wvalid && s_axi_wready === 1'b1;
    b_now = write_state == RESPONSE && s_axi_bvalid === 1'b1 && s_axi_bready;
    b_value = s_axi_bresp;
  endfunction

  function automatic void read_step();
    access_t request;
    if (ar_now) begin
      s_axi_arvalid = 1'b0;
      read_state = RESPONSE;
    end
    if (r_now) begin
      s_axi_rready = 1'b0;
      read_data = r_value;
      read_frame_done = accepted_frame_done;
      read_errors = accepted_errors;
      read_cycle = accepted_cycle;
      read_state = IDLE;
      reads_done++;
    end
    if (read_state == IDLE && read_requests.size() != 0 && cycle >= read_not_before) begin
      request = read_requests.pop_front();
      s_axi_araddr = request.address;
      s_axi_arvalid = 1'b1;
      read_delay = int'(next_random(axi_state) % unsigned'(axi_ready_delay + 1));
      s_axi_rready = read_delay == 0;
      read_waited = 0;
      read_state = ADDRESS;
    end
    if (read_state == RESPONSE && s_axi_rvalid === 1'b1 && !s_axi_rready) begin
      if (read_delay == 0)
        s_axi_rready = 1'b1;
      else
        read_delay--;
    end
    if (read_state != IDLE)
      read_waited++;
    if (read_waited > AXI_TIMEOUT) begin
      read_waited = 0;
      if (read_state == ADDRESS)
        fail($sformatf("read of 0x%02h was not accepted", s_axi_araddr));
      else
        fail($sformatf("read of 0x%02h got no data", s_axi_araddr));
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      read_data = 32'hDEAD_BEEF;
      read_state = IDLE;
      reads_done++;
    end
    ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
    r_now = read_state == RESPONSE && s_axi_rvalid === 1'b1 && s_axi_rready;
    r_value = s_axi_rdata;
  endfunction

  // reset pins
  // Each records the first clk edge that sees its pin low and the first that sees it high again. The pin is
  // read after the falling edge that drives it, so a pin moved between a rising and a falling edge counts too.
  function automatic void follow_core_pin();
    if (!rst_n && !core_pin_low) begin
      core_pin_low = 1;
      core_low_edge = cycle + 1;
      core_high_edge = NEVER;
    end else if (rst_n && core_pin_low) begin
      core_pin_low = 0;
      core_high_edge = cycle + 1;
    end
  endfunction

  function automatic void follow_axi_pin();
    if (!aresetn && !axi_pin_low) begin
      axi_pin_low = 1;
      axi_low_edge = cycle + 1;
      axi_high_edge = NEVER;
    end else if (aresetn && axi_pin_low) begin
      axi_pin_low = 0;
      axi_high_edge = cycle + 1;
    end
  endfunction

  // clk edges from the first edge that sees a pin low to the first edge on which the domain's reset acts
  function automatic longint reset_lag(bit axi_side);
    if (scan_mode)
      return 0;
    return axi_side ? 4 : 2;
  endfunction

  function automatic bit reset_acts(bit axi_side, longint at);
    longint low;
    longint high;
    low = axi_side ? axi_low_edge : core_low_edge;
    high = axi_side ? axi_high_edge : core_high_edge;
    return at >= low + reset_lag(axi_side) && at < high + reset_lag(axi_side);
  endfunction

  function automatic bit reset_acted_after(bit axi_side, longint at);
    longint low;
    longint high;
    low = axi_side ? axi_low_edge : core_low_edge;
    high = axi_side ? axi_high_edge : core_high_edge;
    return low + reset_lag(axi_side) <= cycle && high + reset_lag(axi_side) - 1 > at;
  endfunction

  function automatic string edge_text(longint at);
    longint offset;
    offset = at - origin_edge;
    return $sformatf("edge %s%s%0d (clk edge %0d)", origin_name, offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset, at);
  endfunction

  // a transfer offered for the coming edge, or one that completes on it
  // No transfer may complete on an edge where its domain's reset acts, and one offered for an edge where that
  // reset does not act must complete on it.
  function automatic void judge_transfer(string port, string what, bit axi_side, bit done, longint planned);
    longint at;
    string where;
    string domain;
    at = cycle + 1;
    where = $sformatf("%s port, %s, %s", port, episode_reset, edge_text(at));
    domain = "core";
    if (axi_side)
      domain = "AXI4-Lite";
    if (done && reset_acts(axi_side, at))
      fail($sformatf("%s: %s completed on an edge where the %s reset acts", where, what, domain));
    else if (!done && at == planned && !reset_acts(axi_side, at))
      fail($sformatf("%s: %s was offered and did not complete, although the %s reset does not act on it", where,
                     what, domain));
  endfunction

  // pixel and disparity offers
  function automatic void offer_stream();
    longint at;
    at = cycle + 1;
    pix_in_valid = at == offer_pixel_edge;
    pix_in_sof = pix_in_valid;
    pix_in_data = 16'h40C0;
    disp_out_ready = at == offer_word_edge;
    if (pix_in_valid) begin
      judge_transfer("pixel", "a pixel with pix_in_sof", 0, pix_in_ready === 1'b1, offer_pixel_edge);
      pixel_judged = 1;
      if (pix_in_ready === 1'b1)
        pixels_accepted++;
    end
    if (disp_out_ready) begin
      judge_transfer("disparity", "an output word", 0, disp_out_valid === 1'b1, offer_word_edge);
      word_judged = 1;
    end
    if (checking)
      take_output();
  endfunction

  // AXI4-Lite offers
  // A write or read is offered from its edge less the latency measured on the idle port, and withdrawn after
  // that edge if the port has not taken it. With answers_held, bready and rready are raised for one edge alone.
  function automatic void offer_axi();
    longint at;
    at = cycle + 1;
    s_axi_awaddr = UNLISTED;
    s_axi_wdata = 32'h5A5A_0F0F;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = !offer_write_taken && at >= offer_write_from && at <= offer_write_edge;
    s_axi_wvalid = s_axi_awvalid;
    s_axi_araddr = REVISION;
    s_axi_arvalid = !offer_read_taken && at >= offer_read_from && at <= offer_read_edge;
    s_axi_bready = answers_held ? at == offer_bready_edge : 1'b1;
    s_axi_rready = answers_held ? at == offer_rready_edge : 1'b1;
    aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
    w_now = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
    b_now = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_now = s_axi_rvalid === 1'b1 && s_axi_rready;
    b_value = s_axi_bresp;
    r_value = s_axi_rdata;

    // requests
    if (s_axi_awvalid) begin
      judge_transfer("AXI4-Lite", $sformatf("a write to 0x%02h", UNLISTED), 1, aw_now || w_now, offer_write_edge);
      write_judged |= at == offer_write_edge;
    end
    if (aw_now || w_now) begin
      offer_write_taken = 1;
      write_answer_due = at;
    end
    if (s_axi_arvalid) begin
      judge_transfer("AXI4-Lite", $sformatf("a read of 0x%02h", REVISION), 1, ar_now, offer_read_edge);
      read_judged |= at == offer_read_edge;
    end
    if (ar_now) begin
      offer_read_taken = 1;
      read_answer_due = at;
    end

    // responses
    if (answers_held ? s_axi_bready : b_now) begin
      judge_transfer("AXI4-Lite", "a write response", 1, b_now, answers_held ? offer_bready_edge : NEVER);
      bready_judged |= at == offer_bready_edge;
    end
    if (b_now) begin
      write_answer_due = NEVER;
      if (s_axi_bresp !== OKAY)
        fail($sformatf("AXI4-Lite port, %s, %s: write response %0d, expected OKAY", episode_reset, edge_text(at),
                       s_axi_bresp));
    end
    if (answers_held ? s_axi_rready : r_now) begin
      judge_transfer("AXI4-Lite", "a read response", 1, r_now, answers_held ? offer_rready_edge : NEVER);
      rready_judged |= at == offer_rready_edge;
    end
    if (r_now) begin
      read_answer_due = NEVER;
      if (s_axi_rdata !== RELEASE_NUMBER)
        fail($sformatf("AXI4-Lite port, %s, %s: read of 0x%02h gave 0x%08h, expected 0x%08h", episode_reset,
                       edge_text(at), REVISION, s_axi_rdata, RELEASE_NUMBER));
    end
  endfunction

  // every port is driven and sampled on falling clk edges, where the block's outputs are settled
  always @(negedge clk) begin
    cycle++;
    track_core_reset();
    if (!rst_n && !core_reset_hold)
      core_rise_cycle = cycle;
    if (rst_n && core_reset_hold)
      core_fall_cycle = cycle;
    rst_n = !core_reset_hold;
    follow_core_pin();
    if (checking)
      check_stream_protocol();
    if (offers_direct) begin
      offer_stream();
    end else begin
      drive_ready();
      drive_pixels();
      pixel_taken = 0;
      if (checking) begin
        take_input();
        take_output();
      end
    end
    last_valid = rst_n && disp_out_valid === 1'b1;
    last_ready = disp_out_ready;
    last_word = {disp_out_data, disp_out_sof, disp_out_eol};

    if (!aclk) begin
      axi_ticks++;
      track_axi_reset();
      axi_step_cycle = cycle;
      if (!aresetn && !axi_reset_hold)
        axi_rise_cycle = cycle;
      aresetn = !axi_reset_hold;
      follow_axi_pin();
      if (checking && aresetn && axi_high_ticks > 2)
        check_axi_protocol();
      else begin
        write_pending = 0;
        read_pending = 0;
      end
      if (offers_direct) begin
        offer_axi();
      end else begin
        write_step();
        read_step();
      end
      if (aw_now != w_now)
        fail("write address and write data were accepted on different edges");
      if (aw_now && write_pending)
        fail("a write was accepted while its predecessor's response was pending");
      if (b_now)
        write_pending = 0;
      if (r_now)
        read_pending = 0;
      if (aw_now) begin
        write_pending = 1;
        write_edge = axi_ticks;
        previous_write_cycle = write_cycle;
        write_cycle = cycle;
        frame_done.write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb, cycle);
        sof_early_model.write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb, cycle);
        sof_missing_model.write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb, cycle);
      end
      if (ar_now) begin
        read_pending = 1;
        read_edge = axi_ticks;
        accepted_cycle = cycle;
        accepted_frame_done = frame_done.value;
        accepted_errors = {sof_missing_model.value, sof_early_model.value};
      end
      last_bvalid = aresetn && s_axi_bvalid === 1'b1;
      last_bready = s_axi_bready;
      last_bresp = s_axi_bresp;
      last_rvalid = aresetn && s_axi_rvalid === 1'b1;
      last_rready = s_axi_rready;
      last_read = {s_axi_rdata, s_axi_rresp};
    end else if (axi_reset_on_write && write_cycle == cycle - 1) begin
      // aresetn falls between the aclk edge that accepts the write and the first clk edge of its clear
      axi_reset_on_write = 0;
      axi_reset_hold = 1;
      aresetn = 1'b0;
      axi_fall_cycle = cycle;
    end
    frame_done.clock(cycle, rst_n);
    sof_early_model.clock(cycle, rst_n);
    sof_missing_model.clock(cycle, rst_n);

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d clk cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    access_t request;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    write_requests.push_back(request);
    ticket = ++writes_asked;
    while (writes_done < ticket)
      pause(1);
    response = write_response;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    access_t request;
    int ticket;
    request.address = address;
    request.data = 0;
    request.strobes = 0;
    read_requests.push_back(request);
    ticket = ++reads_asked;
    while (reads_done < ticket)
      pause(1);
    data = read_data;
  endtask

  task automatic wait_axi_ticks(input int count);
    longint target;
    target = axi_ticks + count;
    while (axi_ticks < target)
      pause(1);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF, input logic [1:0] wanted = OKAY);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== wanted)
      fail($sformatf("write of 0x%08h to 0x%02h answered %0d, expected %0d", data, address, response, wanted));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    axi_read(address, data);
  endtask

  // bit 4 of STATUS is compared with the model, which leaves it open in the first edges of a core reset
  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (address[7:2] == STATUS[7:2])
      wanted[4] = read_frame_done === 1'bx ? data[4] === 1'b1 : read_frame_done;
    if (data !== wanted)
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, wanted));
  endtask

  // the test states frame_done, and the model must agree with it
  task automatic expect_status(input logic [31:0] wanted, input string what);
    logic [31:0] data;
    axi_read(STATUS, data);
    if (read_frame_done !== 1'bx && read_frame_done !== wanted[4])
      fail($sformatf("%s: the frame_done model gives %b where the test expects %b", what, read_frame_done, wanted[4]));
    if (data !== wanted)
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, STATUS, data, wanted));
  endtask

  // clk edge of the first AXI4-Lite step at least `ahead` cycles away
  function automatic longint axi_step_after(int ahead);
    longint step;
    step = axi_step_cycle;
    while (step < cycle + ahead)
      step += 2;
    return step;
  endfunction

  // clk edges from a request's first AXI4-Lite step to its acceptance, with the bus idle
  task automatic measure_latency(output longint write_latency, output longint read_latency);
    logic [31:0] data;
    longint step;
    step = axi_step_after(8);
    write_not_before = step;
    write_register(STATUS, 0);
    write_not_before = 0;
    write_latency = write_cycle - step;
    step = axi_step_after(8);
    read_not_before = step;
    read_register(STATUS, data);
    read_not_before = 0;
    read_latency = read_cycle - step;
  endtask

  function automatic bit frame_end_near();
    if (cycle - last_word_cycle < FRAME_END_GUARD_CYCLES)
      return 1;
    for (int i = 0; i < FRAME_END_GUARD_WORDS && i < expected_queue.size(); i++)
      if (expected_queue[i].last)
        return 1;
    return 0;
  endfunction

  // settings
  function automatic logic [31:0] setting_value(settings_t s, logic [7:0] address);
    case (address)
      WIDTH:      return {23'b0, s.width};
      HEIGHT:     return {24'b0, s.height};
      RANGE:      return {26'b0, s.range};
      SHIFT:      return {25'b0, s.shift_h, 1'b0, s.shift_v};
      V_OFFSET:   return {12'b0, s.offset_v};
      H_OFFSET:   return {12'b0, s.offset_h};
      V_TABLE_LO: return s.table_v[31:0];
      V_TABLE_HI: return s.table_v[63:32];
      H_TABLE_LO: return s.table_h[31:0];
      H_TABLE_HI: return s.table_h[63:32];
      default:    return 32'b0;
    endcase
  endfunction

  task automatic write_settings(settings_t s);
    for (int address = WIDTH; address <= H_TABLE_HI; address += 4)
      write_register(address[7:0], setting_value(s, address[7:0]));
  endtask

  task automatic expect_settings(settings_t s, string what);
    for (int address = WIDTH; address <= H_TABLE_HI; address += 4)
      expect_register(address[7:0], setting_value(s, address[7:0]), what);
  endtask

  task automatic commit_settings(settings_t s);
    write_settings(s);
    write_register(CONTROL, ENABLE | COMMIT);
  endtask

  task automatic wait_commit_taken(input longint limit);
    logic [31:0] control;
    longint start;
    start = cycle;
    forever begin
      read_register(CONTROL, control);
      if (!control[1])
        return;
      if (cycle - start > limit) begin
        fail("commit was not taken by a frame start");
        return;
      end
      pause(16);
    end
  endtask

  function automatic settings_t sized_settings(int width, int height, int range);
    settings_t s;
    s = reset_settings();
    s.width = 9'(width);
    s.height = 8'(height);
    s.range = 6'(range);
    return s;
  endfunction

  // frames
  function automatic int queue_frame(settings_t s, pixels_t reference, pixels_t target, bit expect_output,
                                     int sent = -1, int row_cycles = 0, longint start = 0);
    int w;
    int h;
    int frame;
    words_t words;
    pixels_t padded_reference;
    pixels_t padded_target;
    w = int'(s.width);
    h = int'(s.height);
    if (sent < 0)
      sent = w * h;
    frame = next_frame++;
    for (int i = 0; i < sent; i++) begin
      pixel_t pixel;
      pixel.data = {target[i], reference[i]};
      pixel.sof = i == 0;
      pixel.frame = frame;
      pixel.not_before = row_cycles == 0 ? 0 : start + longint'(i / w) * row_cycles;
      pixel.sets = 0;
      pixel_queue.push_back(pixel);
    end
    if (!expect_output)
      return frame;
    padded_reference = new[w * h];
    padded_target = new[w * h];
    for (int i = 0; i < w * h; i++) begin
      padded_reference[i] = i < sent ? reference[i] : 8'd0;
      padded_target[i] = i < sent ? target[i] : 8'd0;
    end
    words = asw_model::expected_frame(s, padded_reference, padded_target);
    for (int i = 0; i < w * h; i++) begin
      expected_t expected;
      expected.data = words[i];
      expected.sof = i == 0;
      expected.eol = i % w == w - 1;
      expected.last = i == w * h - 1;
      expected.frame = frame;
      expected.x = i % w;
      expected.y = i / w;
      expected_queue.push_back(expected);
    end
    words_expected += w * h;
    frames_expected++;
    return frame;
  endfunction

  function automatic int queue_stray_pixels(int count);
    for (int i = 0; i < count; i++) begin
      pixel_t pixel;
      pixel.data = 16'(source.pick(0, 65535));
      pixel.sof = 0;
      pixel.frame = next_frame;
      pixel.not_before = 0;
      pixel.sets = 0;
      pixel_queue.push_back(pixel);
    end
    return next_frame++;
  endfunction

  function automatic void forget_expected();
    foreach (expected_queue[i])
      if (expected_queue[i].sof)
        frames_expected--;
    words_expected -= expected_queue.size();
    expected_queue.delete();
  endfunction

  task automatic wait_done(input longint limit, input string what);
    longint start;
    start = cycle;
    while (pixel_queue.size() != 0 || expected_queue.size() != 0) begin
      pause(POLL_CYCLES);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d input pixels and %0d output words still outstanding after %0d cycles",
                       what, pixel_queue.size(), expected_queue.size(), limit));
        finish_run();
      end
    end
    pause(16);
  endtask

  task automatic wait_input_done(input longint limit, input string what);
    longint start;
    start = cycle;
    while (pixel_queue.size() != 0) begin
      pause(POLL_CYCLES);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d input pixels still outstanding after %0d cycles", what, pixel_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input longint count, input longint limit, input string what);
    longint start;
    start = cycle;
    while (pixels_accepted < count) begin
      pause(POLL_CYCLES);
      if (cycle - start > limit) begin
        fail($sformatf("%s: only %0d of %0d pixels accepted", what, pixels_accepted, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_words(input longint count, input longint limit, input string what);
    longint start;
    start = cycle;
    while (words_seen < count) begin
      pause(POLL_CYCLES);
      if (cycle - start > limit) begin
        fail($sformatf("%s: only %0d of %0d output words seen", what, words_seen, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_first_word(input int frame, input longint limit, input string what);
    longint start;
    start = cycle;
    while (expected_queue.size() != 0 && (expected_queue[0].frame < frame
           || expected_queue[0].frame == frame && expected_queue[0].sof)) begin
      pause(POLL_CYCLES);
      if (cycle - start > limit) begin
        fail($sformatf("%s: the first word of frame %0d did not come", what, frame));
        finish_run();
      end
    end
  endtask

  // no frame may start from pixels that the core drops
  task automatic expect_dropped(settings_t s, string what);
    pixels_t reference;
    pixels_t target;
    logic [31:0] status;
    longint seen;
    source.make_images(s, 0, reference, target);
    seen = words_seen;
    void'(queue_frame(s, reference, target, 0));
    wait_input_done(40000, what);
    pause(3000);
    read_register(STATUS, status);
    if (status[0] || words_seen != seen)
      fail($sformatf("%s: a frame started (status 0x%08h, %0d words)", what, status, words_seen - seen));
  endtask

  // runs
  task automatic run_workload();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    int rows;
    longint figure;
    watchdog_cycles = 220000;
    s = sized_settings(376, WORKLOAD_HEIGHT, 32);
    commit_settings(s);
    ready_mode = READY_QUARTER;
    source.make_images(s, 0, reference, target);
    measured_frame = queue_frame(s, reference, target, 1);
    wait_done(200000, "workload frame");
    rows = row_ends.size();
    if (rows != WORKLOAD_HEIGHT) begin
      fail($sformatf("%0d row ends recorded, so no cycles per row", rows));
      return;
    end
    figure = (row_ends[rows - 1] - row_ends[5]) / (rows - 6);
    $display("FIGURE cycles_per_row %0d", figure);
    if (figure > LINE_CYCLES)
      fail($sformatf("%0d cycles per row, more than the %0d of a line time", figure, LINE_CYCLES));
  endtask

  task automatic run_load(int row_cycles, int height);
    settings_t s;
    pixels_t reference;
    pixels_t target;
    watchdog_cycles = longint'(height) * row_cycles + 60000;
    s = sized_settings(376, height, 32);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1, -1, row_cycles, cycle + 16));
    wait_done(longint'(height) * row_cycles + 50000, "line-timed frame");
  endtask

  // one frame of the full size, saturated input; too long for the regular runs
  task automatic run_fullheight();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    watchdog_cycles = 2000000;
    s = sized_settings(376, 240, 32);
    commit_settings(s);
    ready_mode = READY_ALWAYS;
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(1900000, "full-height frame");
  endtask

  task automatic run_idle();
    settings_t s;
    watchdog_cycles = IDLE_CYCLES + 20000;
    s = sized_settings(376, 240, 32);
    commit_settings(s);
    pause(IDLE_CYCLES);
    expect_register(CONTROL, ENABLE | COMMIT, "idle: commit waits for a frame");
    expect_register(STATUS, 0, "idle: status");
  endtask

  task automatic run_core_reset();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    logic [31:0] control;
    longint base;
    watchdog_cycles = 400000;
    s = source.random_settings(64, 16, 8);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    void'(queue_stray_pixels(3));
    wait_done(60000, "frame before the reset");
    expect_register(STATUS, LOADED | SOF_MISSING, "status before the reset");

    // reset mid-frame
    base = words_seen;
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_words(base + 3 * 64, 60000, "frame cut by the reset");
    if (pixel_queue.size() == 0)
      fail("the input of the frame was complete before the reset, so the reset did not fall mid-input");
    core_reset_hold = 1;
    fork
      begin
        pause(60);
        core_reset_hold = 0;
        forget_expected();
      end
      begin
        pause(8);
        expect_register(STATUS, 0, "status during the core reset");
        expect_settings(s, "settings during the core reset");
        write_register(CONTROL, ENABLE);
        expect_register(CONTROL, ENABLE, "control during the core reset");
      end
    join
    expect_register(STATUS, 0, "status after the core reset");
    expect_settings(s, "settings after the core reset");
    wait_input_done(40000, "rest of the cut frame");
    expect_dropped(s, "frame after the core reset without commit");
    expect_register(STATUS, 0, "status after the dropped frame");
    write_register(CONTROL, ENABLE | COMMIT);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(60000, "frame after the re-commit");
    expect_register(STATUS, LOADED, "status after the re-committed frame");

    // reset falling on the edge that takes a flagged pixel
    s = source.random_settings(72, 8, 5);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    core_reset_at_sof = 1;
    reset_frame = queue_frame(s, reference, target, 0);
    while (!core_reset_hold)
      pause(1);
    pause(30);
    core_reset_hold = 0;
    pause(4);
    expect_register(STATUS, 0, "status after the reset during a settings copy");
    read_register(CONTROL, control);
    $display("control reads 0x%08h after the reset during a settings copy", control);
    write_register(CONTROL, ENABLE);
    expect_settings(s, "settings after the reset during a settings copy");
    wait_input_done(40000, "rest of the frame cut at its start");
    expect_dropped(s, "frame after the second core reset without commit");
    s = source.random_settings(64, 10, 7);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(60000, "frame after the second re-commit");
    expect_register(STATUS, LOADED, "status at the end");
    core_reset_frame_done(s);
    run_core_reset_sticky();
    core_reset_ports();
  endtask

  // a core reset in mid-frame with frame_done set, then a read and a clear on the first aclk edge after it
  task automatic core_reset_frame_done(settings_t s);
    pixels_t reference;
    pixels_t target;
    logic [31:0] status;
    longint base;
    longint previous_rise;
    longint write_latency;
    longint read_latency;
    longint first_edge;
    measure_latency(write_latency, read_latency);
    expect_status(LOADED | FRAME_DONE, "frame_done before the third core reset");
    source.make_images(s, 0, reference, target);
    base = words_seen;
    void'(queue_frame(s, reference, target, 1));
    wait_words(base + 2 * 64, 60000, "frame cut by the third reset");
    core_reset_hold = 1;
    pause(8);
    expect_status(0, "frame_done during the third core reset");
    pause(30);
    expect_status(0, "frame_done late in the third core reset");
    previous_rise = core_rise_cycle;
    write_not_before = NEVER;
    read_not_before = NEVER;
    fork
      read_register(STATUS, status);
      write_register(STATUS, FRAME_DONE);
      begin
        core_reset_hold = 0;
        while (core_rise_cycle == previous_rise)
          pause(1);
        first_edge = axi_step_after(0);
        while (first_edge < core_rise_cycle + 2)
          first_edge += 2;
        write_not_before = first_edge - write_latency;
        read_not_before = first_edge - read_latency;
        forget_expected();
      end
    join
    write_not_before = 0;
    read_not_before = 0;
    $display("after the third core reset: read on clk edge %0d, write on clk edge %0d, rst_n rose before edge %0d",
             read_cycle, write_cycle, core_rise_cycle);
    if (read_cycle != first_edge || write_cycle != first_edge)
      fail("the read and the write were not accepted together on the first aclk edge after the core reset");
    if (status !== 0)
      fail($sformatf("status read on the first aclk edge after the core reset gave 0x%08h, expected 0", status));
    expect_status(0, "status after the clear on the first edge after the core reset");
    wait_input_done(40000, "rest of the frame cut by the third reset");
    write_register(CONTROL, ENABLE | COMMIT);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(60000, "frame after the third reset");
    expect_status(LOADED | FRAME_DONE, "frame_done set by the first frame after the third reset");
  endtask

  // sticky bits across a core reset
  // The read is accepted `offset` clk edges after the first edge with rst_n low, and the bits clear two edges
  // after that one. With clear_at_end the clear's first clk edge is the last one that the reset holds.
  task automatic core_reset_sticky(settings_t s, int offset, bit clear_at_end, inout int hits[int]);
    logic [31:0] status;
    logic [31:0] revision;
    logic [31:0] wanted;
    longint step;
    longint write_latency;
    longint read_latency;
    longint fall;
    longint rise;
    int seen;
    string what;
    write_register(CONTROL, ENABLE | COMMIT);
    raise_sticky(s, "sticky bits before the core reset");
    measure_latency(write_latency, read_latency);

    // read around the reset's edge
    step = axi_step_after(16);
    fall = step + read_latency - longint'(offset);
    read_not_before = step;
    fork
      read_register(STATUS, status);
      begin
        while (cycle < fall - 1)
          pause(1);
        core_reset_hold = 1;
      end
    join
    read_not_before = 0;
    seen = int'(read_cycle - core_fall_cycle);
    hits[seen] = 1;
    what = $sformatf("status read %0d clk edges after rst_n fell", seen);
    wanted = seen <= 2 ? LOADED | STICKY : 0;
    $display("%s: 0x%08h", what, status);
    if (modelled_sticky() !== (wanted & STICKY))
      fail($sformatf("%s: the status models give 0x%02h, the reset's edge 0x%02h", what, modelled_sticky(),
                     wanted & STICKY));
    if (status !== wanted)
      fail($sformatf("%s: 0x%08h, expected 0x%08h", what, status, wanted));

    // clear and revision inside the reset
    pause(8);
    expect_sticky(0, "status in the core reset");
    expect_register(REVISION, RELEASE_NUMBER, "revision in the core reset");
    if (!clear_at_end) begin
      write_register(STATUS, STICKY);
      expect_sticky(0, "status in the core reset after a clear");
    end
    pause(24);
    step = axi_step_after(16);
    rise = step + (clear_at_end ? write_latency : read_latency);
    write_not_before = clear_at_end ? step : NEVER;
    read_not_before = rise - read_latency;
    fork
      if (clear_at_end)
        write_register(STATUS, STICKY);
      read_register(REVISION, revision);
      begin
        while (cycle < rise - 1)
          pause(1);
        core_reset_hold = 0;
      end
    join
    write_not_before = 0;
    read_not_before = 0;
    if (read_cycle != core_rise_cycle || clear_at_end && write_cycle != core_rise_cycle)
      fail($sformatf("the accesses at the end of the core reset came on clk edges %0d and %0d, not on %0d",
                     read_cycle, write_cycle, core_rise_cycle));
    if (revision !== RELEASE_NUMBER)
      fail($sformatf("revision read on the aclk edge on which rst_n rose: 0x%08h, expected 0x%08h", revision,
                     RELEASE_NUMBER));
    expect_sticky(0, clear_at_end ? "status after a clear on the last edge of the core reset"
                                  : "status after a clear in the core reset");
  endtask

  task automatic run_core_reset_sticky();
    settings_t s;
    int offsets[4] = '{1, 2, 3, 4};
    int hits[int];
    s = sized_settings(64, 8, 2);
    write_settings(s);
    foreach (offsets[i])
      core_reset_sticky(s, offsets[i], offsets[i] % 2 == 0, hits);

    // the bits set again after the clears in the resets
    write_register(CONTROL, ENABLE | COMMIT);
    raise_sticky(s, "sticky bits after the clears in the core resets");
    $display("core reset: status reads at%s clk edges after rst_n fell", offsets_text(hits));
    if (!hits.exists(2) || !hits.exists(3))
      fail("no status read met the edge before the core reset clears the sticky bits, or that edge");
  endtask

  task automatic expect_reset_registers(string what);
    settings_t s;
    logic [31:0] status;
    s = reset_settings();
    expect_register(CONTROL, 0, what);
    read_register(STATUS, status);
    if (status & ~BUSY & ~FRAME_DONE)
      fail($sformatf("%s: status reads 0x%08h, expected 0 apart from busy", what, status));
    if (read_frame_done !== 1'bx && status[4] !== read_frame_done)
      fail($sformatf("%s: frame_done reads %b, expected %b", what, status[4], read_frame_done));
    expect_settings(s, what);
  endtask

  task automatic run_axi_reset();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    logic [31:0] data;
    watchdog_cycles = 300000;
    s = source.random_settings(64, 16, 12);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_words(2 * 64, 60000, "frame across the AXI4-Lite reset");

    // reset mid-frame
    axi_reset_hold = 1;
    wait_axi_ticks(12);
    axi_reset_hold = 0;
    wait_axi_ticks(2);
    read_register(WIDTH, data);
    if (data !== 32'd376)
      fail($sformatf("first read after the AXI4-Lite reset gave 0x%08h, expected 376", data));
    expect_reset_registers("registers after the AXI4-Lite reset");
    wait_done(60000, "frame across the AXI4-Lite reset");
    expect_register(STATUS, 0, "status after the frame across the reset");
    write_register(CONTROL, ENABLE);
    expect_dropped(s, "frame after the AXI4-Lite reset without commit");
    s = source.random_settings(64, 8, 4);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(60000, "frame after the re-commit");

    // reset falling on the edge that takes a flagged pixel
    s = source.random_settings(80, 8, 9);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    axi_reset_at_sof = 1;
    reset_frame = queue_frame(s, reference, target, 1);
    while (!axi_reset_hold)
      pause(1);
    wait_axi_ticks(12);
    axi_reset_hold = 0;
    wait_axi_ticks(2);
    write_register(WIDTH, 100);
    expect_register(WIDTH, 100, "first write after the second AXI4-Lite reset");
    write_register(WIDTH, 376);
    expect_reset_registers("registers after the second AXI4-Lite reset");
    wait_done(60000, "frame started as the AXI4-Lite reset fell");
    expect_register(STATUS, 0, "status at the end");
    axi_reset_frame_done();
    axi_reset_clear_in_flight();
    axi_reset_ports();
  endtask

  // an AXI4-Lite reset in mid-frame keeps frame_done, and a read and a clear come on the first edge after it
  task automatic axi_reset_frame_done();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    logic [31:0] status;
    longint base;
    longint previous_rise;
    expect_status(FRAME_DONE, "frame_done before the third AXI4-Lite reset");
    s = source.random_settings(64, 12, 10);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    base = words_seen;
    void'(queue_frame(s, reference, target, 1));
    wait_words(base + 2 * 64, 60000, "frame across the third AXI4-Lite reset");
    axi_reset_hold = 1;
    wait_axi_ticks(12);
    previous_rise = axi_rise_cycle;
    write_not_before = NEVER;
    read_not_before = NEVER;
    fork
      read_register(STATUS, status);
      write_register(STATUS, FRAME_DONE);
      begin
        axi_reset_hold = 0;
        while (axi_rise_cycle == previous_rise)
          pause(1);
        write_not_before = axi_rise_cycle + 2;
        read_not_before = axi_rise_cycle + 2;
      end
    join
    write_not_before = 0;
    read_not_before = 0;
    $display("after the third AXI4-Lite reset: read on aclk edge %0d, write on aclk edge %0d after aresetn rose",
             (read_cycle - axi_rise_cycle) / 2, (write_cycle - axi_rise_cycle) / 2);
    if (read_cycle != write_cycle)
      fail("the read and the write after the third AXI4-Lite reset were not accepted on one edge");
    if (status !== (BUSY | FRAME_DONE))
      fail($sformatf("status read on the first edge after the AXI4-Lite reset gave 0x%08h, expected 0x%08h",
                     status, BUSY | FRAME_DONE));
    expect_status(BUSY, "frame_done cleared on the first edge after the AXI4-Lite reset");
    wait_done(60000, "frame across the third AXI4-Lite reset");
    expect_status(FRAME_DONE, "frame_done set by the frame across the third AXI4-Lite reset");
  endtask

  // a clear in flight across aresetn
  // aresetn falls before the clear's first clk edge, and sof_missing and a frame end come on its second edge.
  task automatic axi_reset_clear_in_flight();
    settings_t s;
    logic [31:0] revision;
    longint step;
    longint write_latency;
    longint read_latency;
    longint clear_cycle;
    longint previous_rise;
    s = sized_settings(64, 8, 2);
    commit_settings(s);
    queue_cut_frame(s);
    hold_last_word = 1;
    queue_early_frame(s, 0);
    wait_last_word_held("frame before the clear across aresetn");
    expect_sticky(LOADED | BUSY | SOF_EARLY | FRAME_DONE, "status before the clear across aresetn");
    measure_latency(write_latency, read_latency);

    step = axi_step_after(8);
    clear_cycle = step + write_latency + 1;
    queue_timed_stray(clear_cycle - 1);
    release_cycle = clear_cycle;
    write_not_before = step;
    axi_reset_on_write = 1;
    write_register(STATUS, STICKY);
    write_not_before = 0;
    clear_cycle = write_cycle + 1;
    $display("clear across aresetn: aresetn fell before clk edge %0d, the clear acts on %0d, events on %0d and %0d",
             axi_fall_cycle, clear_cycle, event_cycle, last_word_cycle + 1);
    if (axi_fall_cycle != clear_cycle || event_cycle != clear_cycle + 1 || last_word_cycle != clear_cycle)
      fail("the reset or the events missed their edges around the clear across aresetn");

    // revision on the first edge after the reset
    wait_axi_ticks(12);
    previous_rise = axi_rise_cycle;
    read_not_before = NEVER;
    fork
      read_register(REVISION, revision);
      begin
        axi_reset_hold = 0;
        while (axi_rise_cycle == previous_rise)
          pause(1);
        read_not_before = axi_rise_cycle + 2;
      end
    join
    read_not_before = 0;
    $display("revision read on aclk edge %0d after aresetn rose: 0x%08h", (read_cycle - axi_rise_cycle) / 2,
             revision);
    if (revision !== RELEASE_NUMBER)
      fail($sformatf("revision read on the first aclk edge after aresetn: 0x%08h, expected 0x%08h", revision,
                     RELEASE_NUMBER));
    hold_last_word = 0;
    release_cycle = NEVER;
    wait_done(40000, "frame across the clear and aresetn");
    expect_sticky(SOF_MISSING | FRAME_DONE, "status after the clear across aresetn");
  endtask

  task automatic run_backpressure();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    watchdog_cycles = 600000;
    ready_mode = READY_RANDOM;
    ready_low_max = 2000;
    s = source.random_settings(96, 12, 16);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_commit_taken(400000);
    s = source.random_settings(64, 9, 32);
    commit_settings(s);
    source.make_images(s, 3, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(500000, "frames under back-pressure");
    back_to_back_frame_done();
    back_to_back_polls();
  endtask

  // back-to-back frames polled more slowly than busy falls between them
  task automatic back_to_back_frame_done();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    logic [31:0] status;
    int first;
    int last;
    int head;
    int polls;
    int busy_low;
    int done_seen;
    int done_before;
    s = source.random_settings(64, 8, 8);
    commit_settings(s);
    write_register(STATUS, FRAME_DONE);
    expect_status(LOADED, "frame_done cleared before the back-to-back frames");
    for (int i = 0; i < 3; i++) begin
      source.make_images(s, 0, reference, target);
      last = queue_frame(s, reference, target, 1);
      if (i == 0)
        first = last;
    end
    wait_first_word(first, 100000, "back-to-back frames");
    polls = 0;
    busy_low = 0;
    done_seen = 0;
    done_before = 0;
    while (expected_queue.size() > FRAME_END_GUARD_WORDS) begin
      if (!frame_end_near()) begin
        head = expected_queue[0].frame;
        read_register(STATUS, status);
        polls++;
        if (!status[0])
          busy_low++;
        if (status[4] === 1'b1)
          done_seen++;
        if (status[4] === 1'b1 && head == first)
          done_before++;
        if (read_frame_done !== 1'bx && status[4] !== read_frame_done)
          fail($sformatf("poll of the back-to-back frames: frame_done reads %b, expected %b", status[4], read_frame_done));
      end
      pause(STATUS_POLL_CYCLES);
    end
    $display("back-to-back frames: %0d polls, busy low in %0d, frame_done high in %0d", polls, busy_low, done_seen);
    if (busy_low != 0)
      fail($sformatf("busy read low in %0d polls between back-to-back frames", busy_low));
    if (done_seen == 0)
      fail("frame_done never read high while back-to-back frames ran");
    if (done_before != 0)
      fail("frame_done read high before the first back-to-back frame ended");
    wait_done(500000, "back-to-back frames");
    expect_status(LOADED | FRAME_DONE, "frame_done after the back-to-back frames");
  endtask

  // back-to-back frames polled with no gap
  // Each frame's last word waits so that a timed read lands from one edge before to two edges after busy's
  // fall. busy reads low only on the edge after its fall, where the next frame starts.
  task automatic back_to_back_polls();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    logic [31:0] status;
    int offsets[4] = '{-1, 0, 1, 2};
    int hits[int];
    int frames;
    int first;
    int last;
    int polls;
    int low_polls;
    longint step;
    longint write_latency;
    longint read_latency;
    longint ended;
    s = source.random_settings(64, 8, 4);
    commit_settings(s);
    write_register(STATUS, FRAME_DONE);
    expect_status(LOADED, "frame_done cleared before the polled frames");
    ready_low_max = 200;
    hold_frame_ends = 1;
    release_cycle = NEVER;
    frames = $size(offsets) + 1;
    for (int i = 0; i < frames; i++) begin
      source.make_images(s, 0, reference, target);
      last = queue_frame(s, reference, target, 1);
      if (i == 0)
        first = last;
    end
    wait_first_word(first, 100000, "polled back-to-back frames");
    polls = 0;
    low_polls = 0;
    for (int i = 0; i < frames; i++) begin
      while (!(expected_queue.size() != 0 && expected_queue[0].last && disp_out_valid === 1'b1))
        poll_back_to_back(polls, low_polls);

      // the frame's last word released for a timed read, or at once for the last frame
      ready_mode = READY_ALWAYS;
      ended = last_word_cycle;
      if (i < frames - 1) begin
        measure_latency(write_latency, read_latency);
        step = axi_step_after(8);
        release_cycle = step + read_latency - longint'(offsets[i]) - 1;
        read_not_before = step;
        read_register(STATUS, status);
        read_not_before = 0;
        while (last_word_cycle == ended)
          pause(1);
        hits[int'(read_cycle - last_word_cycle - 1)] = 1;
        check_back_to_back_poll(status, polls, low_polls);
      end else begin
        release_cycle = cycle;
        while (last_word_cycle == ended)
          pause(1);
      end
      release_cycle = NEVER;
      ready_mode = READY_RANDOM;
    end
    hold_frame_ends = 0;
    ready_low_max = 2000;
    wait_done(100000, "polled back-to-back frames");
    $display("polled back-to-back frames: %0d polls, busy low in %0d; timed reads at%s clk edges from busy's fall",
             polls, low_polls, offsets_text(hits));
    foreach (offsets[i])
      if (!hits.exists(offsets[i]))
        fail($sformatf("no timed read came %0d clk edges from the edge on which busy falls", offsets[i]));
    if (!hits.exists(1) || low_polls == 0)
      fail("no poll met the cycle in which busy is low between back-to-back frames");
    expect_status(LOADED | FRAME_DONE, "status after the polled back-to-back frames");
  endtask

  task automatic poll_back_to_back(inout int polls, inout int low_polls);
    logic [31:0] status;
    read_register(STATUS, status);
    check_back_to_back_poll(status, polls, low_polls);
  endtask

  // busy falls one edge after a frame's last word, and rises on the next edge with the next frame's start
  function automatic void check_back_to_back_poll(logic [31:0] status, inout int polls, inout int low_polls);
    logic [31:0] wanted;
    polls++;
    wanted = LOADED | BUSY;
    if (read_cycle == last_word_cycle + 2)
      wanted = LOADED;
    wanted[FRAME_DONE_BIT] = read_frame_done;
    if (!status[0])
      low_polls++;
    if (status !== wanted)
      fail($sformatf("back-to-back poll %0d clk edges after the last frame end: status 0x%08h, expected 0x%08h",
                     read_cycle - last_word_cycle - 1, status, wanted));
  endfunction

  task automatic run_align();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    longint base;
    watchdog_cycles = 300000;
    s = source.random_settings(64, 8, 6);
    commit_settings(s);

    // early flag
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1, 3 * 64 + 17));
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(60000, "padded frame and its successor");
    expect_register(STATUS, LOADED | SOF_EARLY, "status after an early flag");
    write_register(STATUS, SOF_EARLY);
    expect_register(STATUS, LOADED, "status after clearing sof_early");

    // missing flag
    void'(queue_stray_pixels(5));
    source.make_images(s, 2, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(60000, "frame after stray pixels");
    expect_register(STATUS, LOADED | SOF_MISSING, "status after a missing flag");
    write_register(STATUS, SOF_MISSING);

    // enable low at a flag
    write_register(CONTROL, 0);
    expect_dropped(s, "frame with enable low");

    // enable cleared mid-frame
    write_register(CONTROL, ENABLE);
    source.make_images(s, 0, reference, target);
    base = pixels_accepted;
    void'(queue_frame(s, reference, target, 1));
    wait_accepted(base + 100, 20000, "frame with enable cleared");
    write_register(CONTROL, 0);
    wait_done(60000, "frame with enable cleared");

    // enable set mid-frame
    source.make_images(s, 0, reference, target);
    base = pixels_accepted;
    void'(queue_frame(s, reference, target, 0));
    wait_accepted(base + 128, 20000, "frame with enable set late");
    write_register(CONTROL, ENABLE);
    wait_input_done(20000, "frame with enable set late");
    pause(3000);
    source.make_images(s, 1, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(60000, "frame after enable was set");
    expect_register(STATUS, LOADED, "status at the end");
    run_error_clears();
  endtask

  task automatic run_narrow();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    int ranges[4] = '{1, 2, 5, 32};
    logic [31:0] status;
    longint limit;
    watchdog_cycles = 300000;
    foreach (ranges[i]) begin
      if (i > 0)
        wait_commit_taken(100000);
      s = i == 2 ? source.random_settings(64, 8, ranges[i]) : sized_settings(64, 8, ranges[i]);
      commit_settings(s);
      source.make_images(s, i == 3 ? 2 : 0, reference, target);
      void'(queue_frame(s, reference, target, 1));
    end
    wait_commit_taken(100000);
    s = source.random_settings(88, 13, 11);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(150000, "narrow frames");

    // last word held back
    s = sized_settings(64, 8, 3);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    hold_last_word = 1;
    void'(queue_frame(s, reference, target, 1));
    wait_input_done(20000, "single frame");
    limit = cycle + 20000;
    while (expected_queue.size() > 1 || disp_out_valid !== 1'b1) begin
      pause(POLL_CYCLES);
      if (cycle > limit) begin
        fail("the last word of the single frame never became valid");
        finish_run();
      end
    end
    pause(20);
    read_register(STATUS, status);
    if (!status[0])
      fail($sformatf("status reads 0x%08h with the last output word not yet transferred", status));
    hold_last_word = 0;
    wait_done(1000, "last word of the single frame");
    pause(8);
    expect_register(STATUS, LOADED, "status after the last word");
  endtask

  task automatic check_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] wanted,
                             input logic [3:0] strobes = 4'hF);
    write_register(address, data, strobes);
    expect_register(address, wanted, $sformatf("after writing 0x%08h with strobes %4b", data, strobes));
  endtask

  // the read trails the write by 0 to 3 aclk cycles, so that one try meets the write's edge
  task automatic same_edge_access(input logic [7:0] address, input logic [31:0] first, input logic [31:0] second,
                                  inout int meetings);
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] seen;
      longint read_at;
      longint write_at;
      written = offset % 2 == 0 ? first : second;
      read_register(address, previous);
      fork
        write_register(address, written);
        begin
          wait_axi_ticks(offset);
          read_register(address, seen);
        end
      join
      read_at = read_edge;
      write_at = write_edge;
      if (read_at <= write_at && seen !== previous)
        fail($sformatf("read of 0x%02h accepted %0d edges before a write gave 0x%08h, expected the old 0x%08h",
                       address, write_at - read_at, seen, previous));
      if (read_at > write_at && seen !== previous && seen !== written)
        fail($sformatf("read of 0x%02h after a write gave 0x%08h, neither 0x%08h nor 0x%08h",
                       address, seen, previous, written));
      if (read_at == write_at)
        meetings++;
    end
  endtask

  // frame_done tests
  task automatic wait_last_word_held(input string what);
    longint limit;
    limit = cycle + 40000;
    while (expected_queue.size() > 1 || disp_out_valid !== 1'b1) begin
      pause(POLL_CYCLES);
      if (cycle > limit) begin
        fail($sformatf("%s: the last word never became valid", what));
        finish_run();
      end
    end
    pause(20);
  endtask

  // a STATUS read placed `offset` clk edges after the edge on which the frame's end sets frame_done
  task automatic frame_done_read_at_end(input settings_t s, input int offset, inout int hits[int]);
    pixels_t reference;
    pixels_t target;
    logic [31:0] status;
    logic [31:0] wanted;
    longint step;
    longint write_latency;
    longint read_latency;
    longint set_cycle;
    int seen;
    source.make_images(s, 0, reference, target);
    hold_last_word = 1;
    void'(queue_frame(s, reference, target, 1));
    wait_last_word_held("frame_done at the last word");
    expect_status(LOADED | BUSY, "frame_done with the last word held back");
    measure_latency(write_latency, read_latency);

    step = axi_step_after(8);
    release_cycle = step + read_latency - offset - 1;
    read_not_before = step;
    read_register(STATUS, status);
    read_not_before = 0;
    wait_done(1000, "held last word");
    set_cycle = last_word_cycle + 1;
    seen = int'(read_cycle - set_cycle);
    hits[seen] = 1;
    wanted = seen > 0 ? LOADED | FRAME_DONE : LOADED | BUSY;
    $display("frame_done read %0d clk edges after its set edge: status 0x%08h", seen, status);
    if (read_frame_done !== wanted[4])
      fail($sformatf("the frame_done model gives %b for a read %0d edges after the set", read_frame_done, seen));
    if (status !== wanted)
      fail($sformatf("read %0d clk edges after the frame end gave status 0x%08h, expected 0x%08h", seen, status, wanted));
    hold_last_word = 0;
    release_cycle = NEVER;
    expect_status(LOADED | FRAME_DONE, "frame_done after the frame end");
  endtask

  // a clear of frame_done whose first clk edge is `offset` edges before the frame's end
  task automatic frame_done_clear_at_end(input settings_t s, input int offset, inout int hits[int]);
    pixels_t reference;
    pixels_t target;
    logic [31:0] status;
    logic wanted;
    longint step;
    longint write_latency;
    longint read_latency;
    longint clear_cycle;
    int seen;
    source.make_images(s, 0, reference, target);
    hold_last_word = 1;
    void'(queue_frame(s, reference, target, 1));
    wait_last_word_held("frame_done cleared at the frame end");
    measure_latency(write_latency, read_latency);

    step = axi_step_after(8);
    release_cycle = step + write_latency + offset;
    write_not_before = step;
    write_register(STATUS, FRAME_DONE);
    write_not_before = 0;
    wait_done(1000, "held last word");
    clear_cycle = write_cycle + 1;
    seen = int'(last_word_cycle + 1 - clear_cycle);
    hits[seen] = 1;
    wanted = seen >= 0;
    read_register(STATUS, status);
    $display("frame end %0d clk edges after the clear's edge: status 0x%08h", seen, status);
    if (read_frame_done !== wanted)
      fail($sformatf("the frame_done model gives %b for a frame end %0d edges after the clear", read_frame_done, seen));
    if (status !== (LOADED | (wanted ? FRAME_DONE : 0)))
      fail($sformatf("frame end %0d clk edges after the clear's edge: status 0x%08h, expected frame_done %b",
                     seen, status, wanted));
    hold_last_word = 0;
    release_cycle = NEVER;
  endtask

  function automatic string offsets_text(int hits[int]);
    string text;
    text = "";
    for (int offset = -8; offset <= 8; offset++)
      if (hits.exists(offset))
        text = {text, $sformatf(" %0d", offset)};
    return text;
  endfunction

  task automatic run_frame_done_regs();
    settings_t s;
    pixels_t reference;
    pixels_t target;
    int read_offsets[4] = '{-1, 0, 1, 2};
    int clear_offsets[5] = '{-2, -1, 0, 1, 2};
    int hits[int];
    s = sized_settings(64, 8, 4);
    commit_settings(s);
    write_register(STATUS, FRAME_DONE);
    expect_status(LOADED, "frame_done cleared before the first frame");

    // set on the edge on which busy falls
    foreach (read_offsets[i]) begin
      frame_done_read_at_end(s, read_offsets[i], hits);
      write_register(STATUS, FRAME_DONE);
    end
    $display("frame_done set: reads at%s clk edges from the set edge", offsets_text(hits));
    if (!hits.exists(0) || !hits.exists(1))
      fail("no read met the edge on which frame_done is set, or the edge after it");

    // clear by a STATUS write
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(40000, "frame before the clears");
    write_register(STATUS, FRAME_DONE, 4'b1110);
    expect_status(LOADED | FRAME_DONE, "frame_done after a write of bit 4 with strobe 0 low");
    write_register(STATUS, ~FRAME_DONE);
    expect_status(LOADED | FRAME_DONE, "frame_done after a write with bit 4 at 0");
    write_register(STATUS, FRAME_DONE, 4'b0001);
    expect_status(LOADED, "frame_done cleared by a write with strobe 0 alone");

    // clear and frame end close together
    hits.delete();
    foreach (clear_offsets[i])
      frame_done_clear_at_end(s, clear_offsets[i], hits);
    $display("frame_done clear: frame ends at%s clk edges from the clear's edge", offsets_text(hits));
    if (!hits.exists(0) || !hits.exists(1))
      fail("no frame end met the clear's edge, or the edge after it");
  endtask

  // sticky bit tests
  localparam int NO_EVENT = -1000;
  localparam int NO_SECOND = 1000;

  function automatic logic [31:0] modelled_sticky();
    return {27'b0, read_frame_done, read_errors, 2'b0};
  endfunction

  function automatic string bit_name(int index);
    return index == SOF_EARLY_BIT ? "sof_early" : index == SOF_MISSING_BIT ? "sof_missing" : "frame_done";
  endfunction

  // the test states every status bit, and the models must agree with it on bits 2 to 4
  task automatic expect_sticky(input logic [31:0] wanted, input string what);
    logic [31:0] data;
    axi_read(STATUS, data);
    if (modelled_sticky() !== (wanted & STICKY))
      fail($sformatf("%s: the status models give 0x%02h where the test expects 0x%02h", what, modelled_sticky(),
                     wanted & STICKY));
    if (data !== wanted)
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, STATUS, data, wanted));
  endtask

  // a sticky bit set before a clear that acts on clk edge 0, with its event on edge `event_offset` and a
  // second clear on `second_offset`, as read after edge `after`
  function automatic bit sticky_after(int event_offset, int second_offset, int after);
    bit value;
    value = 1;
    for (int offset = -3; offset <= after; offset++)
      if (offset == event_offset)
        value = 1;
      else if (offset == 0 || offset == second_offset)
        value = 0;
    return value;
  endfunction

  task automatic drain_input(input string what);
    wait_input_done(40000, what);
    pause(DRAIN_CYCLES);
  endtask

  // a pixel without the flag after the last frame's input
  // It counts as part of that frame, so that the next frame may still put 32 pixels into the input queue.
  function automatic void queue_timed_stray(longint at);
    pixel_t pixel;
    pixel.data = 16'(source.pick(0, 65535));
    pixel.sof = 0;
    pixel.frame = next_frame - 1;
    pixel.not_before = at;
    pixel.sets = SOF_MISSING_BIT;
    pixel_queue.push_back(pixel);
  endfunction

  // a frame cut after CUT_PIXELS pixels, still inside once its input has drained
  task automatic queue_cut_frame(settings_t s);
    pixels_t reference;
    pixels_t target;
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1, CUT_PIXELS));
    drain_input("frame cut short");
  endtask

  // a whole frame whose flagged pixel, sent inside the cut frame, is an event of sof_early
  task automatic queue_early_frame(settings_t s, longint at);
    pixels_t reference;
    pixels_t target;
    int first;
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    first = pixel_queue.size() - int'(s.width) * int'(s.height);
    pixel_queue[first].not_before = at;
    pixel_queue[first].sets = SOF_EARLY_BIT;
  endtask

  // a whole frame followed by a pixel without the flag
  task automatic queue_missing_frame(settings_t s);
    pixels_t reference;
    pixels_t target;
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    drain_input("frame before a missing flag");
    queue_timed_stray(0);
  endtask

  // sof_early, sof_missing and frame_done all set, with no frame in process
  task automatic raise_sticky(settings_t s, input string what);
    queue_cut_frame(s);
    queue_early_frame(s, 0);
    drain_input(what);
    queue_timed_stray(0);
    wait_done(40000, what);
    expect_sticky(LOADED | STICKY, what);
  endtask

  // one point of a clear sweep
  // The clear is accepted on aclk edge N and acts on clk edge N + 1. The event of bit `index`, and with
  // `with_end` a frame end, come `offset` edges from N + 1, and the other sticky bits are set before.
  task automatic clear_point(settings_t s, int index, logic [31:0] clear, int offset, bit with_end,
                             inout int hits[int], inout int end_hits[int]);
    logic [31:0] first;
    logic [31:0] first_model;
    logic [31:0] wanted;
    longint step;
    longint write_latency;
    longint read_latency;
    longint clear_cycle;
    int seen;
    int end_seen;
    string what;

    // the other bits set before the clear
    if (index == SOF_EARLY_BIT) begin
      queue_missing_frame(s);
      queue_cut_frame(s);
    end else begin
      queue_cut_frame(s);
      hold_last_word = 1;
      queue_early_frame(s, 0);
      wait_last_word_held("frame before a sof_missing event");
    end
    measure_latency(write_latency, read_latency);

    // events placed from the clear's edge
    step = axi_step_after(8);
    clear_cycle = step + write_latency + 1;
    if (index == SOF_EARLY_BIT)
      queue_early_frame(s, clear_cycle + longint'(offset) - 2);
    else
      queue_timed_stray(clear_cycle + longint'(offset) - 2);
    if (with_end)
      release_cycle = clear_cycle + longint'(offset) - 1;
    write_not_before = step;
    read_not_before = clear_cycle + 1 - read_latency;
    fork
      write_register(STATUS, clear);
      read_register(STATUS, first);
    join
    first_model = modelled_sticky();
    write_not_before = 0;
    read_not_before = 0;
    clear_cycle = write_cycle + 1;
    seen = int'(event_cycle - clear_cycle);
    end_seen = with_end ? int'(last_word_cycle + 1 - clear_cycle) : NO_EVENT;
    hits[seen] = 1;
    if (with_end)
      end_hits[end_seen] = 1;
    what = $sformatf("clear of 0x%02h, %s event %0d clk edges from its edge", clear, bit_name(index), seen);
    if (with_end)
      what = $sformatf("%s, frame end at %0d", what, end_seen);
    if (read_cycle != clear_cycle + 1)
      fail($sformatf("%s: the read came on clk edge %0d, not on the aclk edge after the write's", what, read_cycle));

    // value after the clear's edge
    wanted = LOADED | (with_end && end_seen <= 0 ? 0 : BUSY);
    for (int b = SOF_EARLY_BIT; b <= FRAME_DONE_BIT; b++)
      if (!clear[b] || sticky_after(b == index ? seen : b == FRAME_DONE_BIT ? end_seen : NO_EVENT, NO_SECOND, 0))
        wanted[b] = 1'b1;
    if (first_model !== (wanted & STICKY))
      fail($sformatf("%s: the status models give 0x%02h on the aclk edge after the write, the rule 0x%02h", what,
                     first_model, wanted & STICKY));
    if (first !== wanted)
      fail($sformatf("%s: status 0x%08h on the aclk edge after the write, expected 0x%08h", what, first, wanted));

    // value after the events
    wanted = LOADED | (with_end ? 0 : BUSY);
    for (int b = SOF_EARLY_BIT; b <= FRAME_DONE_BIT; b++)
      if (!clear[b] || sticky_after(b == index ? seen : b == FRAME_DONE_BIT ? end_seen : NO_EVENT, NO_SECOND, 8))
        wanted[b] = 1'b1;
    expect_sticky(wanted, what);
    $display("%s: status 0x%08h on the aclk edge after the write", what, first);
    hold_last_word = 0;
    release_cycle = NEVER;
    wait_done(40000, what);
  endtask

  task automatic clear_sweep(settings_t s, int index, logic [31:0] clear, bit with_end);
    int offsets[5] = '{-2, -1, 0, 1, 2};
    int hits[int];
    int end_hits[int];
    string what;
    what = $sformatf("clear of 0x%02h with %s events", clear, bit_name(index));
    foreach (offsets[i])
      clear_point(s, index, clear, offsets[i], with_end, hits, end_hits);
    $display("%s: events at%s clk edges from the clear's edge", what, offsets_text(hits));
    if (!hits.exists(0) || !hits.exists(1))
      fail($sformatf("%s: no event met the clear's edge, or the edge after it", what));
    if (with_end) begin
      $display("%s: frame ends at%s clk edges from the clear's edge", what, offsets_text(end_hits));
      if (!end_hits.exists(0) || !end_hits.exists(1))
        fail($sformatf("%s: no frame end met the clear's edge, or the edge after it", what));
    end
  endtask

  // error flags' clears against their events
  task automatic run_error_clears();
    settings_t s;
    s = sized_settings(64, 8, 2);
    commit_settings(s);
    clear_sweep(s, SOF_EARLY_BIT, SOF_EARLY, 0);
    clear_sweep(s, SOF_MISSING_BIT, SOF_MISSING, 0);
    clear_sweep(s, SOF_EARLY_BIT, SOF_EARLY | SOF_MISSING, 0);
    clear_sweep(s, SOF_MISSING_BIT, SOF_EARLY | SOF_MISSING, 0);
    clear_sweep(s, SOF_EARLY_BIT, STICKY, 0);
    clear_sweep(s, SOF_MISSING_BIT, STICKY, 1);
  endtask

  // two writes queued together, each answered OKAY
  task automatic write_twice(input logic [7:0] address, input logic [31:0] data);
    access_t request;
    int ticket;
    logic [1:0] first;
    request.address = address;
    request.data = data;
    request.strobes = 4'hF;
    write_requests.push_back(request);
    write_requests.push_back(request);
    writes_asked += 2;
    ticket = writes_asked;
    while (writes_done < ticket - 1)
      pause(1);
    first = write_response;
    while (writes_done < ticket)
      pause(1);
    if (first !== OKAY || write_response !== OKAY)
      fail($sformatf("paired writes to 0x%02h answered %0d and %0d", address, first, write_response));
  endtask

  // two reads queued together; each result is kept with the models' value and its clk edge
  task automatic read_twice(input logic [7:0] address, output logic [31:0] data[2], output logic [31:0] model[2],
                            output longint at[2]);
    access_t request;
    int ticket;
    request.address = address;
    request.data = 0;
    request.strobes = 0;
    read_requests.push_back(request);
    read_requests.push_back(request);
    reads_asked += 2;
    ticket = reads_asked;
    for (int i = 0; i < 2; i++) begin
      while (reads_done < ticket - 1 + i)
        pause(1);
      data[i] = read_data;
      model[i] = modelled_sticky();
      at[i] = read_cycle;
    end
  endtask

  // two clears accepted back to back, with an event `offset` edges from the first clear's edge
  // A sof_missing event comes with a frame end on the same edge. STATUS is read between the clears and on the
  // aclk edge after the second.
  task automatic paired_clear_point(settings_t s, int index, int offset, inout int hits[int]);
    logic [31:0] data[2];
    logic [31:0] model[2];
    longint at[2];
    logic [31:0] wanted;
    longint step;
    longint write_latency;
    longint read_latency;
    longint clear_cycle;
    int second;
    int seen;
    int end_seen;
    string what;
    if (index == SOF_EARLY_BIT) begin
      queue_missing_frame(s);
      queue_cut_frame(s);
    end else begin
      queue_cut_frame(s);
      hold_last_word = 1;
      queue_early_frame(s, 0);
      wait_last_word_held("frame before the paired clears");
    end
    measure_latency(write_latency, read_latency);

    step = axi_step_after(8);
    clear_cycle = step + write_latency + 1;
    if (index == SOF_EARLY_BIT) begin
      queue_early_frame(s, clear_cycle + longint'(offset) - 2);
    end else begin
      queue_timed_stray(clear_cycle + longint'(offset) - 2);
      release_cycle = clear_cycle + longint'(offset) - 1;
    end
    write_not_before = step;
    read_not_before = clear_cycle + 3 - read_latency;
    fork
      write_twice(STATUS, STICKY);
      read_twice(STATUS, data, model, at);
    join
    write_not_before = 0;
    read_not_before = 0;
    clear_cycle = previous_write_cycle + 1;
    second = int'(write_cycle - previous_write_cycle);
    seen = int'(event_cycle - clear_cycle);
    end_seen = index == SOF_MISSING_BIT ? int'(last_word_cycle + 1 - clear_cycle) : NO_EVENT;
    hits[seen] = 1;
    what = $sformatf("clears %0d clk edges apart, %s event %0d clk edges from the first", second, bit_name(index),
                     seen);
    if (index == SOF_MISSING_BIT)
      what = $sformatf("%s, frame end at %0d", what, end_seen);
    $display("%s: status 0x%08h and 0x%08h read %0d and %0d clk edges after the first clear's edge", what,
             data[0], data[1], at[0] - clear_cycle, at[1] - clear_cycle);
    if (second != 3 * 2)
      fail($sformatf("%s: the writes were not accepted back to back", what));
    if (at[0] - clear_cycle != 3 || at[1] - clear_cycle != 3 + PAIR_READ_EDGES)
      fail($sformatf("%s: the reads came %0d and %0d clk edges after the first clear's edge, not 3 and %0d", what,
                     at[0] - clear_cycle, at[1] - clear_cycle, 3 + PAIR_READ_EDGES));
    for (int i = 0; i <= 2; i++) begin
      int after;
      after = i < 2 ? int'(at[i] - clear_cycle) - 1 : 16;
      wanted = LOADED | (end_seen != NO_EVENT && end_seen <= after ? 0 : BUSY);
      for (int b = SOF_EARLY_BIT; b <= FRAME_DONE_BIT; b++)
        wanted[b] = sticky_after(b == index ? seen : b == FRAME_DONE_BIT ? end_seen : NO_EVENT, second, after);
      if (i == 2) begin
        expect_sticky(wanted, what);
        break;
      end
      if (model[i] !== (wanted & STICKY))
        fail($sformatf("%s: the status models give 0x%02h after edge %0d, the rule 0x%02h", what, model[i], after,
                       wanted & STICKY));
      if (data[i] !== wanted)
        fail($sformatf("%s: status 0x%08h after edge %0d, expected 0x%08h", what, data[i], after, wanted));
    end
    hold_last_word = 0;
    release_cycle = NEVER;
    wait_done(40000, what);
  endtask

  task automatic run_paired_clears();
    settings_t s;
    int early_offsets[5] = '{0, 1, 5, 6, 7};
    int hits[int];
    s = sized_settings(64, 8, 2);
    axi_ready_delay = 0;
    commit_settings(s);
    for (int offset = -1; offset <= 8; offset++)
      paired_clear_point(s, SOF_MISSING_BIT, offset, hits);
    $display("paired clears: sof_missing events at%s clk edges from the first clear's edge", offsets_text(hits));
    for (int offset = -1; offset <= 8; offset++)
      if (!hits.exists(offset))
        fail($sformatf("paired clears: no sof_missing event met clk edge %0d from the first clear's edge", offset));
    hits.delete();
    foreach (early_offsets[i])
      paired_clear_point(s, SOF_EARLY_BIT, early_offsets[i], hits);
    $display("paired clears: sof_early events at%s clk edges from the first clear's edge", offsets_text(hits));
    foreach (early_offsets[i])
      if (!hits.exists(early_offsets[i]))
        fail($sformatf("paired clears: no sof_early event met clk edge %0d from the first clear's edge",
                       early_offsets[i]));
  endtask

  // REVISION reads and writes
  task automatic check_revision(settings_t s);
    expect_register(REVISION, RELEASE_NUMBER, "revision");
    expect_register(REVISION | 8'h3, RELEASE_NUMBER, "revision, address bits [1:0]");
    write_register(REVISION, 32'hFFFF_FFFF);
    expect_register(REVISION, RELEASE_NUMBER, "revision after a write of ones");
    write_register(REVISION, 32'h0000_00EC, 4'b0001);
    expect_register(REVISION, RELEASE_NUMBER, "revision after a write of byte 0");
    write_register(CONTROL, COMMIT);
    write_register(REVISION, 32'h0000_0000);
    expect_register(REVISION, RELEASE_NUMBER, "revision after a write with commit pending");
    expect_register(CONTROL, COMMIT, "control after writes to revision");
    write_register(CONTROL, 0);
    expect_settings(s, "settings after writes to revision");
    expect_register(STATUS, 0, "status after writes to revision");
  endtask

  task automatic run_regs();
    settings_t s;
    settings_t first;
    settings_t second;
    pixels_t reference;
    pixels_t target;
    words_t old_words;
    words_t new_words;
    logic [7:0] unmapped[6] = '{8'h38, 8'h34, 8'h3C, 8'h40, 8'h80, 8'hFC};
    logic [31:0] data;
    logic [1:0] response;
    longint base;
    bit differ;
    int meetings;
    watchdog_cycles = 200000;
    axi_ready_delay = 3;

    // reset values
    expect_register(CONTROL, 0, "reset value");
    expect_register(STATUS, 0, "reset value");
    expect_settings(reset_settings(), "reset value");
    expect_register(REVISION, RELEASE_NUMBER, "reset value");

    // fields and clamps
    check_write(WIDTH, 32'hFFFF_FFFF, 376);
    check_write(WIDTH, 0, 64);
    check_write(WIDTH, 63, 64);
    check_write(WIDTH, 64, 64);
    check_write(WIDTH, 100, 100);
    check_write(WIDTH, 376, 376);
    check_write(WIDTH, 377, 376);
    check_write(WIDTH, 32'h0001_0040, 376);
    check_write(HEIGHT, 32'hFFFF_FFFF, 240);
    check_write(HEIGHT, 0, 8);
    check_write(HEIGHT, 7, 8);
    check_write(HEIGHT, 8, 8);
    check_write(HEIGHT, 100, 100);
    check_write(HEIGHT, 241, 240);
    check_write(HEIGHT, 32'h0000_0108, 240);
    check_write(HEIGHT, 32'h8000_0010, 240);
    check_write(RANGE, 32'hFFFF_FFFF, 32);
    check_write(RANGE, 0, 1);
    check_write(RANGE, 1, 1);
    check_write(RANGE, 17, 17);
    check_write(RANGE, 33, 32);
    check_write(RANGE, 32'h40, 32);
    check_write(SHIFT, 32'hFFFF_FFFF, 32'h77);
    check_write(SHIFT, 32'hA5A5_A5A5, 32'h25);
    check_write(SHIFT, 32'h5A, 32'h52);
    for (int address = V_OFFSET; address <= H_OFFSET; address += 4) begin
      check_write(address[7:0], 32'hFFFF_FFFF, 32'hF_FFFF);
      check_write(address[7:0], 32'hA5A5_A5A5, 32'h5_A5A5);
      check_write(address[7:0], 0, 0);
    end
    for (int address = V_TABLE_LO; address <= H_TABLE_HI; address += 4) begin
      check_write(address[7:0], 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      check_write(address[7:0], 32'h5A5A_A5A5, 32'h5A5A_A5A5);
      check_write(address[7:0], 0, 0);
    end
    check_write(CONTROL, 32'hFFFF_FFFC, 0);
    check_write(CONTROL, ENABLE, ENABLE);
    check_write(CONTROL, 0, 0);
    check_write(STATUS, 32'hFFFF_FFFF, 0);

    // byte strobes
    check_write(V_TABLE_LO, 32'h89AB_CDEF, 32'h89AB_CDEF);
    check_write(V_TABLE_LO, 32'h1122_3344, 32'h8922_CD44, 4'b0101);
    check_write(V_TABLE_LO, 32'h5566_7788, 32'h5522_7744, 4'b1010);
    check_write(V_TABLE_LO, 32'hFFFF_FFFF, 32'h5522_7744, 4'b0000);
    check_write(WIDTH, 376, 376);
    check_write(WIDTH, 32'h40, 320, 4'b0001);
    check_write(WIDTH, 0, 64, 4'b0010);
    check_write(WIDTH, 32'h300, 376, 4'b0010);
    check_write(WIDTH, 100, 100);
    check_write(WIDTH, 32'h0001_0000, 376, 4'b0100);
    check_write(WIDTH, 100, 100);
    check_write(WIDTH, 32'hFF00_0000, 376, 4'b1000);
    check_write(WIDTH, 100, 100);
    check_write(WIDTH, 0, 64, 4'b0001);
    check_write(HEIGHT, 240, 240);
    check_write(HEIGHT, 5, 8, 4'b0001);
    check_write(RANGE, 32'h0000_0100, 32, 4'b0010);
    check_write(RANGE, 0, 1, 4'b0001);
    check_write(RANGE, 32'h0000_0100, 32, 4'b0011);
    check_write(SHIFT, 32'h0000_0013, 32'h13, 4'b0001);
    check_write(SHIFT, 32'h0000_0077, 32'h13, 4'b0000);

    // unmapped addresses and address bits [1:0]
    s = source.random_settings(90, 20, 7);
    write_settings(s);
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== OKAY)
        fail($sformatf("write to unmapped 0x%02h answered %0d", unmapped[i], response));
      expect_register(unmapped[i], 0, "unmapped address");
    end
    expect_settings(s, "settings after writes to unmapped addresses");
    expect_register(CONTROL, 0, "control after writes to unmapped addresses");
    check_revision(s);
    write_register(HEIGHT | 8'h1, 33);
    s.height = 33;
    expect_register(HEIGHT | 8'h2, 33, "address bits [1:0]");
    expect_register(WIDTH | 8'h3, 90, "address bits [1:0]");

    // settings locked while commit is 1
    write_register(CONTROL, COMMIT);
    expect_register(CONTROL, COMMIT, "commit without enable");
    for (int address = WIDTH; address <= H_TABLE_HI; address += 4)
      write_register(address[7:0], ~setting_value(s, address[7:0]), 4'hF, SLVERR);
    expect_settings(s, "settings after writes while commit is 1");
    write_register(CONTROL, ENABLE | COMMIT);
    expect_register(CONTROL, ENABLE | COMMIT, "control written while commit is 1");
    write_register(STATUS, 0);
    write_register(CONTROL, ENABLE);
    expect_register(CONTROL, ENABLE, "commit cancelled");
    check_write(WIDTH, 64, 64);
    s.width = 64;

    // one register read and written on one edge
    meetings = 0;
    same_edge_access(SHIFT, 32'h35, 32'h52, meetings);
    same_edge_access(V_TABLE_HI, 32'h0246_8ACE, 32'h1357_9BDF, meetings);
    same_edge_access(CONTROL, 0, ENABLE, meetings);
    $display("a read and a write of one register were accepted on one edge %0d times", meetings);
    if (meetings == 0)
      fail("no read was accepted on the edge of a write to the same register");

    // sticky status bits
    s = source.random_settings(64, 8, 3);
    commit_settings(s);
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    void'(queue_stray_pixels(2));
    wait_done(40000, "frame before stray pixels");
    expect_register(STATUS, LOADED | SOF_MISSING, "status after a missing flag");
    expect_register(CONTROL, ENABLE, "commit cleared by the frame start");
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1, 100));
    source.make_images(s, 0, reference, target);
    void'(queue_frame(s, reference, target, 1));
    wait_done(40000, "frame after an early flag");
    expect_register(STATUS, LOADED | SOF_EARLY | SOF_MISSING, "status after an early flag");
    write_register(STATUS, SOF_EARLY);
    expect_register(STATUS, LOADED | SOF_MISSING, "sof_early cleared");
    write_register(STATUS, 0);
    write_register(STATUS, BUSY | LOADED);
    expect_register(STATUS, LOADED | SOF_MISSING, "read-only and unwritten status bits");
    write_register(STATUS, SOF_MISSING);
    expect_register(STATUS, LOADED, "sof_missing cleared");

    // table update across a frame start
    first = s;
    second = s;
    second.table_v = 64'h0000_0000_0000_FFFF;
    second.table_h = 64'hFFFF_FFFF_0000_0000;
    second.offset_v = 20'h00000;
    source.make_images(s, 0, reference, target);
    old_words = asw_model::expected_frame(first, reference, target);
    new_words = asw_model::expected_frame(second, reference, target);
    differ = 0;
    foreach (old_words[i])
      if (old_words[i] !== new_words[i])
        differ = 1;
    if (!differ)
      fail("the table update test frame gives the same words with either table");
    write_register(V_TABLE_LO, second.table_v[31:0]);
    base = pixels_accepted;
    void'(queue_frame(first, reference, target, 1));
    wait_accepted(base + 1, 20000, "frame without commit");
    write_register(V_TABLE_HI, second.table_v[63:32]);
    write_register(V_OFFSET, {12'b0, second.offset_v});
    write_register(H_TABLE_LO, second.table_h[31:0]);
    write_register(H_TABLE_HI, second.table_h[63:32]);
    wait_done(40000, "frame without commit");
    write_register(CONTROL, ENABLE | COMMIT);
    base = pixels_accepted;
    void'(queue_frame(second, reference, target, 1));
    wait_accepted(base + 1, 20000, "frame with commit");
    wait_commit_taken(40000);
    write_register(V_TABLE_LO, first.table_v[31:0]);
    write_register(H_TABLE_HI, first.table_h[63:32]);
    wait_done(40000, "frame with commit");
    void'(queue_frame(second, reference, target, 1));
    wait_done(40000, "frame on the last copy");
    run_frame_done_regs();
    run_paired_clears();
  endtask

  task automatic run_random();
    settings_t s;
    settings_t committed;
    pixels_t reference;
    pixels_t target;
    int frames;
    int frame;
    bit committing;
    watchdog_cycles = 700000;
    axi_ready_delay = 2;
    ready_mode = READY_RANDOM;
    ready_low_max = 400;
    frames = 5;
    committing = 1;
    frame = -1;
    for (int i = 0; i < frames; i++) begin
      if (i > 0 && committing)
        wait_commit_taken(300000);
      else if (i > 0)
        wait_first_word(frame, 300000, "frame on the last copy");
      committing = i == 0 || source.pick(0, 4) != 0;
      if (committing) begin
        s = source.random_settings(source.pick(64, 100), source.pick(8, 16), source.pick(0, 2) == 0 ? 32 : source.pick(1, 32));
        committed = s;
        commit_settings(s);
      end else begin
        write_settings(source.random_settings(source.pick(64, 100), source.pick(8, 16), source.pick(1, 32)));
      end
      input_percent = source.pick(0, 2) == 0 ? 100 : source.pick(20, 95);
      source.make_images(committed, source.pick(0, 5) < 3 ? 0 : source.pick(1, 3), reference, target);
      frame = queue_frame(committed, reference, target, 1);
    end
    wait_done(650000, "random frames");
  endtask

  // port offers across a reset
  function automatic void clear_offers();
    offer_pixel_edge = NEVER;
    offer_word_edge = NEVER;
    offer_write_from = NEVER;
    offer_write_edge = NEVER;
    offer_read_from = NEVER;
    offer_read_edge = NEVER;
    offer_bready_edge = NEVER;
    offer_rready_edge = NEVER;
    offer_write_taken = 0;
    offer_read_taken = 0;
    pixel_judged = 0;
    word_judged = 0;
    write_judged = 0;
    read_judged = 0;
    bready_judged = 0;
    rready_judged = 0;
    write_answer_due = NEVER;
    read_answer_due = NEVER;
  endfunction

  function automatic bit axi_edge(longint at);
    return (at - 1) % 2 == axi_step_cycle % 2;
  endfunction

  function automatic void expect_offer(longint planned, bit judged, string port, string what);
    if (planned != NEVER && !judged)
      fail($sformatf("%s port, %s: %s was never offered for %s", port, episode_reset, what, edge_text(planned)));
  endfunction

  function automatic void expect_answer(longint accepted, string what);
    if (accepted != NEVER && !reset_acted_after(1, accepted))
      fail($sformatf("AXI4-Lite port, %s: %s accepted on %s got no response", episode_reset, what,
                     edge_text(accepted)));
  endfunction

  // pause() rounds the period differently from the clock, so over a long run the test process drifts through
  // the cycle. The steps of an episode are therefore taken on rising edges. Edge `at` is the rising edge after
  // falling edge at - 1.
  task automatic wait_rising(longint at);
    while (cycle + 3 < at)
      pause(1);
    do
      @(posedge clk);
    while (cycle + 1 < at);
    if (cycle + 1 != at)
      fail($sformatf("%s: the episode missed clk edge %0d", episode_reset, at));
  endtask

  // In scan_mode a reset pin rises a quarter cycle after a rising edge of aclk, where neither domain samples
  // it, so that both leave reset on a rising edge as they do through the synchronizers.
  task automatic release_resets();
    longint at;
    if (scan_mode) begin
      at = cycle + 3;
      while (!axi_edge(at))
        at++;
      wait_rising(at);
      #(period_ns / 4.0 * 1ns);
      core_reset_hold = 0;
      axi_reset_hold = 0;
      rst_n = 1'b1;
      aresetn = 1'b1;
    end else begin
      core_reset_hold = 0;
      axi_reset_hold = 0;
    end
  endtask

  // a frame in output with its next word waiting for ready
  task automatic wait_word(settings_t s);
    pixels_t reference;
    pixels_t target;
    longint limit;
    if (expected_queue.size() == 0) begin
      if (!settings_held) begin
        write_settings(s);
        settings_held = 1;
      end
      write_register(CONTROL, ENABLE | COMMIT);
      source.make_images(s, 0, reference, target);
      void'(queue_frame(s, reference, target, 1));
      wait_input_done(20000, "frame for a waiting output word");
    end
    limit = cycle + 20000;
    while (disp_out_valid !== 1'b1) begin
      pause(1);
      if (cycle > limit) begin
        fail("no output word became valid for the next reset");
        finish_run();
      end
    end
  endtask

  // one reset with one offer on each port
  // Offsets count clk edges from f, the last clk edge before rst_n falls, or from e, the first aclk edge after
  // aresetn falls. With answers, an output word, a write response and a read response wait and ready is raised
  // for that edge alone. Without, a flagged pixel, a write and a read are offered for it.
  task automatic reset_episode(settings_t s, bit axi_side, bit answers, int offset);
    longint origin;
    longint target;
    longint first;
    logic [31:0] control;
    string what;
    if (answers)
      wait_word(s);
    else
      write_register(CONTROL, ENABLE | COMMIT);
    episode_reset = "rst_n alone";
    origin_name = "f";
    if (axi_side) begin
      episode_reset = "aresetn alone";
      origin_name = "e";
    end
    if (scan_mode)
      episode_reset = {episode_reset, " in scan_mode"};

    // plan
    wait_rising(cycle + 2);
    clear_offers();
    answers_held = answers;
    origin = cycle + 16;
    while (!axi_edge(axi_side ? origin : origin + offset))
      origin++;
    origin_edge = origin;
    target = origin + offset;
    if (answers) begin
      first = cycle + 2;
      while (!axi_edge(first))
        first++;
      offer_word_edge = target;
      offer_write_from = first;
      offer_write_edge = first + offer_write_latency;
      offer_read_from = first;
      offer_read_edge = first + offer_read_latency;
      offer_bready_edge = target;
      offer_rready_edge = target;
    end else begin
      offer_pixel_edge = target;
      offer_write_from = target - offer_write_latency;
      offer_write_edge = target;
      offer_read_from = target - offer_read_latency;
      offer_read_edge = target;
    end
    offers_direct = 1;

    // the pin falls between clk edges f and f + 1, or between clk edges e - 1 and e
    // The bench moves the pin at the next falling edge. In scan_mode the pin falls a quarter cycle after the
    // rising edge, so that the outputs that it gates have settled at the falling edge where they are sampled.
    wait_rising(axi_side ? origin - 1 : origin);
    #(period_ns / 4.0 * 1ns);
    if (answers && {disp_out_valid, s_axi_bvalid, s_axi_rvalid} !== 3'b111)
      fail($sformatf("%s: the output word and the two responses are not all waiting as the reset falls",
                     episode_reset));
    if (axi_side)
      axi_reset_hold = 1;
    else
      core_reset_hold = 1;
    if (scan_mode) begin
      aresetn = !axi_reset_hold;
      rst_n = !core_reset_hold;
    end

    // release after the last offer, and wait until the domain is out of reset
    wait_rising(origin + (axi_side ? 14 : 10));
    release_resets();
    pause(axi_side ? 16 : 10);
    wait_rising(cycle + 2);
    offers_direct = 0;
    {aw_now, w_now, b_now, ar_now, r_now} = 5'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // every offer made, every response that the reset did not clear came
    expect_offer(offer_pixel_edge, pixel_judged, "pixel", "a pixel with pix_in_sof");
    expect_offer(offer_word_edge, word_judged, "disparity", "ready for an output word");
    expect_offer(offer_write_edge, write_judged, "AXI4-Lite", "a write");
    expect_offer(offer_read_edge, read_judged, "AXI4-Lite", "a read");
    expect_offer(offer_bready_edge, bready_judged, "AXI4-Lite", "bready");
    expect_offer(offer_rready_edge, rready_judged, "AXI4-Lite", "rready");
    expect_answer(write_answer_due, "a write");
    expect_answer(read_answer_due, "a read");

    // state after the reset
    what = $sformatf("after %s, offset %0d", episode_reset, offset);
    if (!axi_side) begin
      forget_expected();
      expect_status(0, what);
      if (!answers && reset_acts(0, target)) begin
        read_register(CONTROL, control);
        if (control !== (ENABLE | COMMIT))
          fail($sformatf("%s: CONTROL reads 0x%08h, so the pixel offered for %s started a frame", what, control,
                         edge_text(target)));
      end
    end else begin
      settings_held = 0;
      if (!answers) begin
        core_reset_hold = 1;
        pause(4);
        release_resets();
        pause(8);
        expect_status(0, what);
      end
    end
  endtask

  // the core idle, and the settings of a 64 x 8 frame in the registers
  task automatic reset_ports_setup(output settings_t s);
    ready_mode = READY_HELD;
    s = sized_settings(64, 8, 2);
    write_settings(s);
    settings_held = 1;
    measure_latency(offer_write_latency, offer_read_latency);
    $display("idle port: a write is accepted %0d clk edges after it is first offered, a read %0d",
             offer_write_latency, offer_read_latency);
  endtask

  // moved a quarter cycle after a rising edge, where the clock gates' latches are closed
  task automatic set_scan_mode(bit level);
    @(posedge clk);
    #(period_ns / 4.0 * 1ns);
    scan_mode = level;
    pause(8);
  endtask

  task automatic core_reset_round(settings_t s, int last);
    for (int offset = 1; offset <= last; offset++)
      reset_episode(s, 0, 0, offset);
    for (int offset = 1; offset <= last; offset++)
      reset_episode(s, 0, 1, offset);
  endtask

  // The frame whose words wait through the resets is drained and checked at the end, so that the next pixel
  // offer meets an idle core.
  task automatic axi_reset_round(settings_t s, int last);
    for (int offset = 0; offset <= last; offset += 2)
      reset_episode(s, 1, 0, offset);
    for (int offset = 0; offset <= last; offset += 2)
      reset_episode(s, 1, 1, offset);
    ready_mode = READY_ALWAYS;
    wait_done(20000, "frame held through the AXI4-Lite resets");
    ready_mode = READY_HELD;
  endtask

  // rst_n alone, then again in scan_mode with scan_en low
  task automatic core_reset_ports();
    settings_t s;
    reset_ports_setup(s);
    core_reset_round(s, 5);
    set_scan_mode(1);
    core_reset_round(s, 3);
    set_scan_mode(0);
  endtask

  // aresetn alone, then again in scan_mode with scan_en low
  task automatic axi_reset_ports();
    settings_t s;
    reset_ports_setup(s);
    axi_reset_round(s, 8);
    set_scan_mode(1);
    axi_reset_round(s, 4);
    set_scan_mode(0);
  endtask

  // main sequence
  initial begin
    read_period();
    fail_count = 0;
    cycle = 0;
    watchdog_cycles = 100000;
    checking = 0;
    core_reset_hold = 1;
    axi_reset_hold = 1;
    axi_ready_delay = 0;
    input_percent = 100;
    pixel_taken = 0;
    pixels_accepted = 0;
    next_frame = 0;
    core_reset_at_sof = 0;
    axi_reset_at_sof = 0;
    reset_frame = -1;
    ready_mode = READY_ALWAYS;
    ready_level = 0;
    ready_run = 0;
    ready_low_max = 400;
    hold_last_word = 0;
    words_seen = 0;
    words_expected = 0;
    frames_seen = 0;
    frames_expected = 0;
    measured_frame = -1;
    core_low_edges = 0;
    core_high_edges = 0;
    last_valid = 0;
    last_ready = 0;
    last_word = 0;
    writes_asked = 0;
    writes_done = 0;
    reads_asked = 0;
    reads_done = 0;
    write_response = 2'b0;
    read_data = 32'b0;
    write_state = IDLE;
    read_state = IDLE;
    write_delay = 0;
    read_delay = 0;
    write_waited = 0;
    read_waited = 0;
    address_taken = 0;
    data_taken = 0;
    aw_now = 0;
    w_now = 0;
    b_now = 0;
    ar_now = 0;
    r_now = 0;
    b_value = 2'b0;
    r_value = 32'b0;
    axi_ticks = 0;
    axi_low_ticks = 0;
    axi_high_ticks = 0;
    write_pending = 0;
    read_pending = 0;
    write_edge = -1;
    read_edge = -2;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_read = 0;
    frame_done = new(FRAME_DONE_BIT);
    sof_early_model = new(SOF_EARLY_BIT);
    sof_missing_model = new(SOF_MISSING_BIT);
    accepted_frame_done = 1'b0;
    read_frame_done = 1'b0;
    accepted_errors = 2'b0;
    read_errors = 2'b0;
    write_cycle = -1;
    previous_write_cycle = -1;
    event_cycle = -1;
    core_fall_cycle = -1;
    axi_fall_cycle = -1;
    axi_reset_on_write = 0;
    hold_frame_ends = 0;
    read_cycle = -1;
    accepted_cycle = -1;
    last_word_cycle = -NEVER;
    release_cycle = NEVER;
    write_not_before = 0;
    read_not_before = 0;
    axi_step_cycle = 0;
    core_rise_cycle = -1;
    axi_rise_cycle = -1;
    core_pin_low = 0;
    core_low_edge = NEVER;
    core_high_edge = NEVER;
    axi_pin_low = 0;
    axi_low_edge = NEVER;
    axi_high_edge = NEVER;
    offers_direct = 0;
    answers_held = 0;
    episode_reset = "";
    origin_name = "";
    origin_edge = 0;
    offer_write_latency = 0;
    offer_read_latency = 0;
    settings_held = 0;
    clear_offers();
    rst_n = 1'b0;
    aresetn = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = 16'b0;
    pix_in_sof = 1'b0;
    disp_out_ready = 1'b0;
    s_axi_awaddr = 8'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'b0;
    s_axi_wstrb = 4'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 8'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(seed);
    input_state = 32'h2545_F491 ^ seed;
    output_state = 32'h6A09_E667 ^ (seed << 7);
    axi_state = 32'hBB67_AE85 ^ (seed << 3);

    // the test process wakes a quarter period after the falling edges where the ports are handled
    #(period_ns / 4.0 * 1ns);
    pause(24);
    core_reset_hold = 0;
    axi_reset_hold = 0;
    pause(8);
    checking = 1;

    case (test_name)
      "workload":     run_workload();
      "fullload":     run_load(LINE_CYCLES, LOAD_HEIGHT);
      "halfload":     run_load(2 * LINE_CYCLES, HALF_LOAD_HEIGHT);
      "idle":         run_idle();
      "core_reset":   run_core_reset();
      "axi_reset":    run_axi_reset();
      "backpressure": run_backpressure();
      "align":        run_align();
      "narrow":       run_narrow();
      "regs":         run_regs();
      "random":       run_random();
      "fullheight":   run_fullheight();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    pause(16);
    finish_run();
  end

endmodule

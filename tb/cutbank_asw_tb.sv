module cutbank_asw_tb;
  import asw_tb_model::*;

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

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] COMMIT = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] LOADED = 32'h2;
  localparam logic [31:0] SOF_EARLY = 32'h4;
  localparam logic [31:0] SOF_MISSING = 32'h8;

  localparam int READY_ALWAYS = 0;
  localparam int READY_QUARTER = 1;
  localparam int READY_RANDOM = 2;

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

  typedef struct {
    logic [15:0] data;
    logic        sof;
    int          frame;
    longint      not_before;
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
    if (hold_last_word && expected_queue.size() <= 1)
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
    if (write_state == IDLE && write_requests.size() != 0) begin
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
      read_state = IDLE;
      reads_done++;
    end
    if (read_state == IDLE && read_requests.size() != 0) begin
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

  // every port is driven and sampled on falling clk edges, where the block's outputs are settled
  always @(negedge clk) begin
    cycle++;
    track_core_reset();
    rst_n = !core_reset_hold;
    if (checking)
      check_stream_protocol();
    drive_ready();
    drive_pixels();
    pixel_taken = 0;
    if (checking) begin
      take_input();
      take_output();
    end
    last_valid = rst_n && disp_out_valid === 1'b1;
    last_ready = disp_out_ready;
    last_word = {disp_out_data, disp_out_sof, disp_out_eol};

    if (!aclk) begin
      axi_ticks++;
      track_axi_reset();
      aresetn = !axi_reset_hold;
      if (checking && aresetn && axi_high_ticks > 2)
        check_axi_protocol();
      else begin
        write_pending = 0;
        read_pending = 0;
      end
      write_step();
      read_step();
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
      end
      if (ar_now) begin
        read_pending = 1;
        read_edge = axi_ticks;
      end
      last_bvalid = aresetn && s_axi_bvalid === 1'b1;
      last_bready = s_axi_bready;
      last_bresp = s_axi_bresp;
      last_rvalid = aresetn && s_axi_rvalid === 1'b1;
      last_rready = s_axi_rready;
      last_read = {s_axi_rdata, s_axi_rresp};
    end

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

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== wanted)
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, wanted));
  endtask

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
  endtask

  task automatic expect_reset_registers(string what);
    settings_t s;
    logic [31:0] status;
    s = reset_settings();
    expect_register(CONTROL, 0, what);
    read_register(STATUS, status);
    if (status & ~BUSY)
      fail($sformatf("%s: status reads 0x%08h, expected 0 apart from busy", what, status));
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
  endtask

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

  task automatic run_regs();
    settings_t s;
    settings_t first;
    settings_t second;
    pixels_t reference;
    pixels_t target;
    words_t old_words;
    words_t new_words;
    logic [7:0] unmapped[6] = '{8'h30, 8'h34, 8'h3C, 8'h40, 8'h80, 8'hFC};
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

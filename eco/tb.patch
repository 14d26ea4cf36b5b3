Release 1.2 bench: tests of STATUS bit 4, frame_done

What it changes
- The falling-edge process keeps frame_done_model (asw_tb_model) up to date: each expected word carries a
  flag for the last word of its frame, accepted writes are passed on with their clk edge, and the model is
  clocked with rst_n. Every read records the model's value on the edge that accepts it.
- Existing STATUS checks keep their expected values for bits 0 to 3 and 5 to 31 and compare them exactly as
  before. Bit 4 is compared with the model's value on the edge that accepted the read, and where that value
  is unknown (the first clk edges of a core reset) it must still read 0 or 1. After an AXI4-Lite reset, the
  check that status is 0 apart from busy also leaves out bit 4 and compares it with the model. No check is
  removed.
- The last output word can be held back until a chosen clk edge, a write or a read can be held until a
  chosen aclk edge, and the clk edges of each accepted access, each frame end and each rise of a reset port
  are recorded. The latency of an idle write and read is measured before each timed access.
- regs: frames whose last word is held, STATUS read while it waits and on the edges -1 to 2 from the set of
  frame_done, where the read on the set edge must return the value before it. Writes of bit 4 with strobe 0
  low, or with bit 4 at 0, must leave the bit set, and a write with strobe 0 alone must clear it. Frame ends
  placed -2 to 2 clk edges from the clear's edge must leave the bit at 1 from offset 0 on and at 0 before it.
  The offsets met are printed, and the run fails unless offsets 0 and 1 of each sweep were met.
- core_reset: a third core reset in mid-frame with frame_done set. The bit reads 0 during and after it, a
  read and a write-1-to-clear are accepted together on the first aclk edge after the reset ends, and the
  next frame sets the bit again.
- axi_reset: a third AXI4-Lite reset in mid-frame with frame_done set. The read on the first aclk edge after
  it returns busy and frame_done, the write-1-to-clear on that edge clears the bit while the frame runs, and
  the frame's end sets it again.
- backpressure: three frames back to back under random back-pressure, STATUS polled every 50 cycles. No poll
  may see busy low, frame_done must read 0 until the first frame ends and 1 at some later poll. Polls are
  left out from 8 words before to 32 cycles after each frame's last word, so only a gap in busy longer
  than that is seen.

Why
The release 1.1 bench reads bit 4 as a fixed 0, and none of its runs times a frame end against a status
write. The clear is held on aclk for two clk cycles and must act on the first one only, which needs a frame
end placed on each of them.

How it is applied
make copies tb/ into the build folder and applies this file there with patch -p1 after the model's patch
(eco/eco.mk); tb/ itself still builds the release 1.1 bench.

--- a/tb/cutbank_asw_tb.sv
+++ b/tb/cutbank_asw_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [31:0] LOADED = 32'h2;
   localparam logic [31:0] SOF_EARLY = 32'h4;
   localparam logic [31:0] SOF_MISSING = 32'h8;
+  localparam logic [31:0] FRAME_DONE = 32'h10;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_QUARTER = 1;
@@ -40,6 +41,10 @@
   localparam int HALF_LOAD_HEIGHT = 8;
   localparam int IDLE_CYCLES = 120000;
   localparam int POLL_CYCLES = 16;
+  localparam longint NEVER = 64'h4000_0000_0000_0000;
+  localparam int STATUS_POLL_CYCLES = 50;
+  localparam int FRAME_END_GUARD_WORDS = 8;
+  localparam int FRAME_END_GUARD_CYCLES = 32;
 
   typedef struct {
     logic [15:0] data;
@@ -58,6 +63,7 @@
     logic [15:0] data;
     logic        sof;
     logic        eol;
+    logic        last;
     int          frame;
     int          x;
     int          y;
@@ -355,6 +361,20 @@
   logic        last_rready;
   logic [33:0] last_read;
 
+  // frame_done model and edge records
+  frame_done_model frame_done;
+  logic        accepted_frame_done;
+  logic        read_frame_done;
+  longint      write_cycle;
+  longint      read_cycle;
+  longint      last_word_cycle;
+  longint      release_cycle;
+  longint      write_not_before;
+  longint      read_not_before;
+  longint      axi_step_cycle;
+  longint      core_rise_cycle;
+  longint      axi_rise_cycle;
+
   function automatic void read_period();
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 8.333;
@@ -477,7 +497,7 @@
       default:
         level = 0;
     endcase
-    if (hold_last_word && expected_queue.size() <= 1)
+    if (hold_last_word && expected_queue.size() <= 1 && cycle < release_cycle)
       level = 0;
     disp_out_ready = level;
   endfunction
@@ -549,6 +569,10 @@
                      word_text(disp_out_data, disp_out_sof, disp_out_eol)));
     if (expected.eol && expected.frame == measured_frame)
       row_ends.push_back(cycle);
+    if (expected.last) begin
+      frame_done.last_word(cycle);
+      last_word_cycle = cycle;
+    end
   endfunction
 
   // register side
@@ -601,7 +625,7 @@
       write_state = IDLE;
       writes_done++;
     end
-    if (write_state == IDLE && write_requests.size() != 0) begin
+    if (write_state == IDLE && write_requests.size() != 0 && cycle >= write_not_before) begin
       request = write_requests.pop_front();
       s_axi_awaddr = request.address;
       s_axi_awvalid = 1'b1;
@@ -653,10 +677,11 @@
     if (r_now) begin
       s_axi_rready = 1'b0;
       read_data = r_value;
+      read_frame_done = accepted_frame_done;
       read_state = IDLE;
       reads_done++;
     end
-    if (read_state == IDLE && read_requests.size() != 0) begin
+    if (read_state == IDLE && read_requests.size() != 0 && cycle >= read_not_before) begin
       request = read_requests.pop_front();
       s_axi_araddr = request.address;
       s_axi_arvalid = 1'b1;
@@ -694,6 +719,8 @@
   always @(negedge clk) begin
     cycle++;
     track_core_reset();
+    if (!rst_n && !core_reset_hold)
+      core_rise_cycle = cycle;
     rst_n = !core_reset_hold;
     if (checking)
       check_stream_protocol();
@@ -711,6 +738,9 @@
     if (!aclk) begin
       axi_ticks++;
       track_axi_reset();
+      axi_step_cycle = cycle;
+      if (!aresetn && !axi_reset_hold)
+        axi_rise_cycle = cycle;
       aresetn = !axi_reset_hold;
       if (checking && aresetn && axi_high_ticks > 2)
         check_axi_protocol();
@@ -731,10 +761,14 @@
       if (aw_now) begin
         write_pending = 1;
         write_edge = axi_ticks;
+        write_cycle = cycle;
+        frame_done.write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb, cycle);
       end
       if (ar_now) begin
         read_pending = 1;
         read_edge = axi_ticks;
+        read_cycle = cycle;
+        accepted_frame_done = frame_done.value;
       end
       last_bvalid = aresetn && s_axi_bvalid === 1'b1;
       last_bready = s_axi_bready;
@@ -743,6 +777,7 @@
       last_rready = s_axi_rready;
       last_read = {s_axi_rdata, s_axi_rresp};
     end
+    frame_done.clock(cycle, rst_n);
 
     if (cycle > watchdog_cycles) begin
       fail($sformatf("watchdog: the run did not end within %0d clk cycles", watchdog_cycles));
@@ -796,13 +831,60 @@
     axi_read(address, data);
   endtask
 
+  // bit 4 of STATUS is compared with the model, which leaves it open in the first edges of a core reset
   task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string what);
     logic [31:0] data;
     axi_read(address, data);
+    if (address[7:2] == STATUS[7:2])
+      wanted[4] = read_frame_done === 1'bx ? data[4] === 1'b1 : read_frame_done;
     if (data !== wanted)
       fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, wanted));
   endtask
 
+  // the test states frame_done, and the model must agree with it
+  task automatic expect_status(input logic [31:0] wanted, input string what);
+    logic [31:0] data;
+    axi_read(STATUS, data);
+    if (read_frame_done !== 1'bx && read_frame_done !== wanted[4])
+      fail($sformatf("%s: the frame_done model gives %b where the test expects %b", what, read_frame_done, wanted[4]));
+    if (data !== wanted)
+      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, STATUS, data, wanted));
+  endtask
+
+  // clk edge of the first AXI4-Lite step at least `ahead` cycles away
+  function automatic longint axi_step_after(int ahead);
+    longint step;
+    step = axi_step_cycle;
+    while (step < cycle + ahead)
+      step += 2;
+    return step;
+  endfunction
+
+  // clk edges from a request's first AXI4-Lite step to its acceptance, with the bus idle
+  task automatic measure_latency(output longint write_latency, output longint read_latency);
+    logic [31:0] data;
+    longint step;
+    step = axi_step_after(8);
+    write_not_before = step;
+    write_register(STATUS, 0);
+    write_not_before = 0;
+    write_latency = write_cycle - step;
+    step = axi_step_after(8);
+    read_not_before = step;
+    read_register(STATUS, data);
+    read_not_before = 0;
+    read_latency = read_cycle - step;
+  endtask
+
+  function automatic bit frame_end_near();
+    if (cycle - last_word_cycle < FRAME_END_GUARD_CYCLES)
+      return 1;
+    for (int i = 0; i < FRAME_END_GUARD_WORDS && i < expected_queue.size(); i++)
+      if (expected_queue[i].last)
+        return 1;
+    return 0;
+  endfunction
+
   // settings
   function automatic logic [31:0] setting_value(settings_t s, logic [7:0] address);
     case (address)
@@ -896,6 +978,7 @@
       expected.data = words[i];
       expected.sof = i == 0;
       expected.eol = i % w == w - 1;
+      expected.last = i == w * h - 1;
       expected.frame = frame;
       expected.x = i % w;
       expected.y = i / w;
@@ -1138,6 +1221,63 @@
     void'(queue_frame(s, reference, target, 1));
     wait_done(60000, "frame after the second re-commit");
     expect_register(STATUS, LOADED, "status at the end");
+    core_reset_frame_done(s);
+  endtask
+
+  // a core reset in mid-frame with frame_done set, then a read and a clear on the first aclk edge after it
+  task automatic core_reset_frame_done(settings_t s);
+    pixels_t reference;
+    pixels_t target;
+    logic [31:0] status;
+    longint base;
+    longint previous_rise;
+    longint write_latency;
+    longint read_latency;
+    longint first_edge;
+    measure_latency(write_latency, read_latency);
+    expect_status(LOADED | FRAME_DONE, "frame_done before the third core reset");
+    source.make_images(s, 0, reference, target);
+    base = words_seen;
+    void'(queue_frame(s, reference, target, 1));
+    wait_words(base + 2 * 64, 60000, "frame cut by the third reset");
+    core_reset_hold = 1;
+    pause(8);
+    expect_status(0, "frame_done during the third core reset");
+    pause(30);
+    expect_status(0, "frame_done late in the third core reset");
+    previous_rise = core_rise_cycle;
+    write_not_before = NEVER;
+    read_not_before = NEVER;
+    fork
+      read_register(STATUS, status);
+      write_register(STATUS, FRAME_DONE);
+      begin
+        core_reset_hold = 0;
+        while (core_rise_cycle == previous_rise)
+          pause(1);
+        first_edge = axi_step_after(0);
+        while (first_edge < core_rise_cycle + 2)
+          first_edge += 2;
+        write_not_before = first_edge - write_latency;
+        read_not_before = first_edge - read_latency;
+        forget_expected();
+      end
+    join
+    write_not_before = 0;
+    read_not_before = 0;
+    $display("after the third core reset: read on clk edge %0d, write on clk edge %0d, rst_n rose before edge %0d",
+             read_cycle, write_cycle, core_rise_cycle);
+    if (read_cycle != first_edge || write_cycle != first_edge)
+      fail("the read and the write were not accepted together on the first aclk edge after the core reset");
+    if (status !== 0)
+      fail($sformatf("status read on the first aclk edge after the core reset gave 0x%08h, expected 0", status));
+    expect_status(0, "status after the clear on the first edge after the core reset");
+    wait_input_done(40000, "rest of the frame cut by the third reset");
+    write_register(CONTROL, ENABLE | COMMIT);
+    source.make_images(s, 0, reference, target);
+    void'(queue_frame(s, reference, target, 1));
+    wait_done(60000, "frame after the third reset");
+    expect_status(LOADED | FRAME_DONE, "frame_done set by the first frame after the third reset");
   endtask
 
   task automatic expect_reset_registers(string what);
@@ -1146,8 +1286,10 @@
     s = reset_settings();
     expect_register(CONTROL, 0, what);
     read_register(STATUS, status);
-    if (status & ~BUSY)
+    if (status & ~BUSY & ~FRAME_DONE)
       fail($sformatf("%s: status reads 0x%08h, expected 0 apart from busy", what, status));
+    if (read_frame_done !== 1'bx && status[4] !== read_frame_done)
+      fail($sformatf("%s: frame_done reads %b, expected %b", what, status[4], read_frame_done));
     expect_settings(s, what);
   endtask
 
@@ -1199,6 +1341,52 @@
     expect_reset_registers("registers after the second AXI4-Lite reset");
     wait_done(60000, "frame started as the AXI4-Lite reset fell");
     expect_register(STATUS, 0, "status at the end");
+    axi_reset_frame_done();
+  endtask
+
+  // an AXI4-Lite reset in mid-frame keeps frame_done, and a read and a clear come on the first edge after it
+  task automatic axi_reset_frame_done();
+    settings_t s;
+    pixels_t reference;
+    pixels_t target;
+    logic [31:0] status;
+    longint base;
+    longint previous_rise;
+    expect_status(FRAME_DONE, "frame_done before the third AXI4-Lite reset");
+    s = source.random_settings(64, 12, 10);
+    commit_settings(s);
+    source.make_images(s, 0, reference, target);
+    base = words_seen;
+    void'(queue_frame(s, reference, target, 1));
+    wait_words(base + 2 * 64, 60000, "frame across the third AXI4-Lite reset");
+    axi_reset_hold = 1;
+    wait_axi_ticks(12);
+    previous_rise = axi_rise_cycle;
+    write_not_before = NEVER;
+    read_not_before = NEVER;
+    fork
+      read_register(STATUS, status);
+      write_register(STATUS, FRAME_DONE);
+      begin
+        axi_reset_hold = 0;
+        while (axi_rise_cycle == previous_rise)
+          pause(1);
+        write_not_before = axi_rise_cycle + 2;
+        read_not_before = axi_rise_cycle + 2;
+      end
+    join
+    write_not_before = 0;
+    read_not_before = 0;
+    $display("after the third AXI4-Lite reset: read on aclk edge %0d, write on aclk edge %0d after aresetn rose",
+             (read_cycle - axi_rise_cycle) / 2, (write_cycle - axi_rise_cycle) / 2);
+    if (read_cycle != write_cycle)
+      fail("the read and the write after the third AXI4-Lite reset were not accepted on one edge");
+    if (status !== (BUSY | FRAME_DONE))
+      fail($sformatf("status read on the first edge after the AXI4-Lite reset gave 0x%08h, expected 0x%08h",
+                     status, BUSY | FRAME_DONE));
+    expect_status(BUSY, "frame_done cleared on the first edge after the AXI4-Lite reset");
+    wait_done(60000, "frame across the third AXI4-Lite reset");
+    expect_status(FRAME_DONE, "frame_done set by the frame across the third AXI4-Lite reset");
   endtask
 
   task automatic run_backpressure();
@@ -1218,6 +1406,62 @@
     source.make_images(s, 3, reference, target);
     void'(queue_frame(s, reference, target, 1));
     wait_done(500000, "frames under back-pressure");
+    back_to_back_frame_done();
+  endtask
+
+  // back-to-back frames polled more slowly than busy falls between them
+  task automatic back_to_back_frame_done();
+    settings_t s;
+    pixels_t reference;
+    pixels_t target;
+    logic [31:0] status;
+    int first;
+    int last;
+    int head;
+    int polls;
+    int busy_low;
+    int done_seen;
+    int done_before;
+    s = source.random_settings(64, 8, 8);
+    commit_settings(s);
+    write_register(STATUS, FRAME_DONE);
+    expect_status(LOADED, "frame_done cleared before the back-to-back frames");
+    for (int i = 0; i < 3; i++) begin
+      source.make_images(s, 0, reference, target);
+      last = queue_frame(s, reference, target, 1);
+      if (i == 0)
+        first = last;
+    end
+    wait_first_word(first, 100000, "back-to-back frames");
+    polls = 0;
+    busy_low = 0;
+    done_seen = 0;
+    done_before = 0;
+    while (expected_queue.size() > FRAME_END_GUARD_WORDS) begin
+      if (!frame_end_near()) begin
+        head = expected_queue[0].frame;
+        read_register(STATUS, status);
+        polls++;
+        if (!status[0])
+          busy_low++;
+        if (status[4] === 1'b1)
+          done_seen++;
+        if (status[4] === 1'b1 && head == first)
+          done_before++;
+        if (read_frame_done !== 1'bx && status[4] !== read_frame_done)
+          fail($sformatf("poll of the back-to-back frames: frame_done reads %b, expected %b", status[4], read_frame_done));
+      end
+      pause(STATUS_POLL_CYCLES);
+    end
+    $display("back-to-back frames: %0d polls, busy low in %0d, frame_done high in %0d", polls, busy_low, done_seen);
+    if (busy_low != 0)
+      fail($sformatf("busy read low in %0d polls between back-to-back frames", busy_low));
+    if (done_seen == 0)
+      fail("frame_done never read high while back-to-back frames ran");
+    if (done_before != 0)
+      fail("frame_done read high before the first back-to-back frame ended");
+    wait_done(500000, "back-to-back frames");
+    expect_status(LOADED | FRAME_DONE, "frame_done after the back-to-back frames");
   endtask
 
   task automatic run_align();
@@ -1359,6 +1603,146 @@
     end
   endtask
 
+  // frame_done tests
+  task automatic wait_last_word_held(input string what);
+    longint limit;
+    limit = cycle + 40000;
+    while (expected_queue.size() > 1 || disp_out_valid !== 1'b1) begin
+      pause(POLL_CYCLES);
+      if (cycle > limit) begin
+        fail($sformatf("%s: the last word never became valid", what));
+        finish_run();
+      end
+    end
+    pause(20);
+  endtask
+
+  // a STATUS read placed `offset` clk edges after the edge on which the frame's end sets frame_done
+  task automatic frame_done_read_at_end(input settings_t s, input int offset, inout int hits[int]);
+    pixels_t reference;
+    pixels_t target;
+    logic [31:0] status;
+    logic [31:0] wanted;
+    longint step;
+    longint write_latency;
+    longint read_latency;
+    longint set_cycle;
+    int seen;
+    source.make_images(s, 0, reference, target);
+    hold_last_word = 1;
+    void'(queue_frame(s, reference, target, 1));
+    wait_last_word_held("frame_done at the last word");
+    expect_status(LOADED | BUSY, "frame_done with the last word held back");
+    measure_latency(write_latency, read_latency);
+
+    step = axi_step_after(8);
+    release_cycle = step + read_latency - offset - 1;
+    read_not_before = step;
+    read_register(STATUS, status);
+    read_not_before = 0;
+    wait_done(1000, "held last word");
+    set_cycle = last_word_cycle + 1;
+    seen = int'(read_cycle - set_cycle);
+    hits[seen] = 1;
+    wanted = seen > 0 ? LOADED | FRAME_DONE : LOADED | BUSY;
+    $display("frame_done read %0d clk edges after its set edge: status 0x%08h", seen, status);
+    if (read_frame_done !== wanted[4])
+      fail($sformatf("the frame_done model gives %b for a read %0d edges after the set", read_frame_done, seen));
+    if (status !== wanted)
+      fail($sformatf("read %0d clk edges after the frame end gave status 0x%08h, expected 0x%08h", seen, status, wanted));
+    hold_last_word = 0;
+    release_cycle = NEVER;
+    expect_status(LOADED | FRAME_DONE, "frame_done after the frame end");
+  endtask
+
+  // a clear of frame_done whose first clk edge is `offset` edges before the frame's end
+  task automatic frame_done_clear_at_end(input settings_t s, input int offset, inout int hits[int]);
+    pixels_t reference;
+    pixels_t target;
+    logic [31:0] status;
+    logic wanted;
+    longint step;
+    longint write_latency;
+    longint read_latency;
+    longint clear_cycle;
+    int seen;
+    source.make_images(s, 0, reference, target);
+    hold_last_word = 1;
+    void'(queue_frame(s, reference, target, 1));
+    wait_last_word_held("frame_done cleared at the frame end");
+    measure_latency(write_latency, read_latency);
+
+    step = axi_step_after(8);
+    release_cycle = step + write_latency + offset;
+    write_not_before = step;
+    write_register(STATUS, FRAME_DONE);
+    write_not_before = 0;
+    wait_done(1000, "held last word");
+    clear_cycle = write_cycle + 1;
+    seen = int'(last_word_cycle + 1 - clear_cycle);
+    hits[seen] = 1;
+    wanted = seen >= 0;
+    read_register(STATUS, status);
+    $display("frame end %0d clk edges after the clear's edge: status 0x%08h", seen, status);
+    if (read_frame_done !== wanted)
+      fail($sformatf("the frame_done model gives %b for a frame end %0d edges after the clear", read_frame_done, seen));
+    if (status !== (LOADED | (wanted ? FRAME_DONE : 0)))
+      fail($sformatf("frame end %0d clk edges after the clear's edge: status 0x%08h, expected frame_done %b",
+                     seen, status, wanted));
+    hold_last_word = 0;
+    release_cycle = NEVER;
+  endtask
+
+  function automatic string offsets_text(int hits[int]);
+    string text;
+    text = "";
+    for (int offset = -8; offset <= 8; offset++)
+      if (hits.exists(offset))
+        text = {text, $sformatf(" %0d", offset)};
+    return text;
+  endfunction
+
+  task automatic run_frame_done_regs();
+    settings_t s;
+    pixels_t reference;
+    pixels_t target;
+    int read_offsets[4] = '{-1, 0, 1, 2};
+    int clear_offsets[5] = '{-2, -1, 0, 1, 2};
+    int hits[int];
+    s = sized_settings(64, 8, 4);
+    commit_settings(s);
+    write_register(STATUS, FRAME_DONE);
+    expect_status(LOADED, "frame_done cleared before the first frame");
+
+    // set on the edge on which busy falls
+    foreach (read_offsets[i]) begin
+      frame_done_read_at_end(s, read_offsets[i], hits);
+      write_register(STATUS, FRAME_DONE);
+    end
+    $display("frame_done set: reads at%s clk edges from the set edge", offsets_text(hits));
+    if (!hits.exists(0) || !hits.exists(1))
+      fail("no read met the edge on which frame_done is set, or the edge after it");
+
+    // clear by a STATUS write
+    source.make_images(s, 0, reference, target);
+    void'(queue_frame(s, reference, target, 1));
+    wait_done(40000, "frame before the clears");
+    write_register(STATUS, FRAME_DONE, 4'b1110);
+    expect_status(LOADED | FRAME_DONE, "frame_done after a write of bit 4 with strobe 0 low");
+    write_register(STATUS, ~FRAME_DONE);
+    expect_status(LOADED | FRAME_DONE, "frame_done after a write with bit 4 at 0");
+    write_register(STATUS, FRAME_DONE, 4'b0001);
+    expect_status(LOADED, "frame_done cleared by a write with strobe 0 alone");
+
+    // clear and frame end close together
+    hits.delete();
+    foreach (clear_offsets[i])
+      frame_done_clear_at_end(s, clear_offsets[i], hits);
+    $display("frame_done clear: frame ends at%s clk edges from the clear's edge", offsets_text(hits));
+    if (!hits.exists(0) || !hits.exists(1))
+      fail("no frame end met the clear's edge, or the edge after it");
+  endtask
+
   task automatic run_regs();
     settings_t s;
     settings_t first;
@@ -1541,6 +1925,7 @@
     wait_done(40000, "frame with commit");
     void'(queue_frame(second, reference, target, 1));
     wait_done(40000, "frame on the last copy");
+    run_frame_done_regs();
   endtask
 
   task automatic run_random();
@@ -1644,6 +2029,18 @@
     last_rvalid = 0;
     last_rready = 0;
     last_read = 0;
+    frame_done = new();
+    accepted_frame_done = 1'b0;
+    read_frame_done = 1'b0;
+    write_cycle = -1;
+    read_cycle = -1;
+    last_word_cycle = -NEVER;
+    release_cycle = NEVER;
+    write_not_before = 0;
+    read_not_before = 0;
+    axi_step_cycle = 0;
+    core_rise_cycle = -1;
+    axi_rise_cycle = -1;
     rst_n = 1'b0;
     aresetn = 1'b0;
     pix_in_valid = 1'b0;

// The chains are stitched in the layout, so the RTL has none. After each shift edge this harness loads the flops
// that open the capture gates (datapath_en and the read_done of both line buffers) as a chain would, because no
// functional run raises read_done while datapath_en is low.
module asw_gate_scan_tb;

  localparam int PATTERNS = 16;
  localparam int SHIFTS = 12;
  localparam int GAP = 3;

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

  cutbank_asw dut (.*);

  real         period_ns;
  int unsigned state = 32'h9E37_79B9;
  int          shift_edges = 0;
  int          seen_ref[4] = '{default: 0};
  int          seen_tgt[4] = '{default: 0};

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // A released variable keeps the forced value until its flop next loads, as a flop keeps a shifted bit.
  bit load_datapath;
  bit load_ref;
  bit load_tgt;

  task automatic load(input bit datapath, input bit ref_done, input bit tgt_done);
    load_datapath = datapath;
    load_ref = ref_done;
    load_tgt = tgt_done;
    force dut.u_sched.datapath_en = load_datapath;
    force dut.u_lb_ref.read_done = load_ref;
    force dut.u_lb_tgt.read_done = load_tgt;
    #1ps;
    release dut.u_sched.datapath_en;
    release dut.u_lb_ref.read_done;
    release dut.u_lb_tgt.read_done;
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
      if (clk)
        aclk = ~aclk;
    end
  end

  initial begin
    bit missed;

    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'b0;
    pix_in_valid = 1'b0;
    pix_in_data = 16'b0;
    pix_in_sof = 1'b0;
    disp_out_ready = 1'b1;
    s_axi_awaddr = 8'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'b0;
    s_axi_wstrb = 4'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 8'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    // functional reset, then idle
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (20) @(negedge clk);

    // shift and capture
    // Pattern p captures with datapath_en p[0], u_lb_ref.read_done p[1] and u_lb_tgt.read_done p[2], so every
    // buffer meets each pair of datapath_en and read_done at a capture edge. The pairs are counted as the design
    // holds them before that edge.
    scan_mode = 1'b1;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1'b1;
      for (int shift = 0; shift < SHIFTS - 1; shift++) begin
        @(negedge clk);
        shift_edges++;
        load(next_bit(), next_bit(), next_bit());
      end
      @(negedge clk);
      shift_edges++;
      load(pattern[0], pattern[1], pattern[2]);
      scan_en = 1'b0;
      if (!$isunknown({dut.u_sched.datapath_en, dut.u_lb_ref.read_done, dut.u_lb_tgt.read_done})) begin
        seen_ref[{dut.u_sched.datapath_en, dut.u_lb_ref.read_done}]++;
        seen_tgt[{dut.u_sched.datapath_en, dut.u_lb_tgt.read_done}]++;
      end
      repeat (GAP) @(negedge clk);
    end
    scan_mode = 1'b0;
    repeat (20) @(negedge clk);

    missed = 1'b0;
    for (int pair = 0; pair < 4; pair++) begin
      if (seen_ref[pair] == 0 || seen_tgt[pair] == 0)
        missed = 1'b1;
    end
    $display("scan: %0d patterns, %0d shift edges; capture edges by datapath_en and read_done 00 01 10 11: u_lb_ref %0d %0d %0d %0d, u_lb_tgt %0d %0d %0d %0d",
      PATTERNS, shift_edges, seen_ref[0], seen_ref[1], seen_ref[2], seen_ref[3], seen_tgt[0], seen_tgt[1], seen_tgt[2],
      seen_tgt[3]);
    if (missed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

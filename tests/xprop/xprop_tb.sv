`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD_NS = 8.333;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int WIDTH = 64;
  localparam int HEIGHT = 8;
  localparam int RANGE = 2;
  localparam int FRAME_LIMIT = 100000;
  localparam int AXI_LIMIT = 200;
  localparam int MAX_REPORTED = 10;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] WIDTH_REGISTER = 8'h08;
  localparam logic [7:0] HEIGHT_REGISTER = 8'h0C;
  localparam logic [7:0] RANGE_REGISTER = 8'h10;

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

  // clocks, aclk at half the rate of clk
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      clk = ~clk;
      if (clk)
        aclk = ~aclk;
    end
  end

  // control outputs, read on every falling edge of clk once the reset has acted
  bit checking;
  int unknown_samples;
  int cycle;
  logic [12:0] control;

  assign control = {pix_in_ready, disp_out_valid, disp_out_sof, disp_out_eol, s_axi_awready, s_axi_wready,
                    s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp};

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      unknown_samples++;
      if (unknown_samples <= MAX_REPORTED)
        $display("FAIL cycle %0d: unknown control output, pix_in_ready %b disp_out_valid %b disp_out_sof %b disp_out_eol %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                 cycle, pix_in_ready, disp_out_valid, disp_out_sof, disp_out_eol, s_axi_awready, s_axi_wready,
                 s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
    end
  end

  // disparity sink
  int words;

  always @(posedge clk)
    if (disp_out_valid === 1'b1 && disp_out_ready)
      words++;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < AXI_LIMIT);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < AXI_LIMIT);
    s_axi_bready <= 1'b0;
    if (waited >= AXI_LIMIT)
      $display("FAIL write to 0x%02h got no response", address);
  endtask

  task automatic axi_read(input logic [7:0] address);
    int waited;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_LIMIT);
    s_axi_arvalid <= 1'b0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_LIMIT);
    s_axi_rready <= 1'b0;
    if (waited >= AXI_LIMIT)
      $display("FAIL read of 0x%02h got no data", address);
  endtask

  initial begin
    int sent;
    int waited;

    // inputs idle, both resets low from the start
    rst_n = 1'b0;
    aresetn = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = 16'b0;
    pix_in_sof = 1'b0;
    disp_out_ready = 1'b1;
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

    // the synchronizers take two edges and the flops one more, on aclk at half rate
    repeat (8) @(posedge clk);
    checking = 1;
    repeat (RESET_CYCLES - 8) @(posedge clk);
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // one small frame
    axi_write(WIDTH_REGISTER, WIDTH);
    axi_write(HEIGHT_REGISTER, HEIGHT);
    axi_write(RANGE_REGISTER, RANGE);
    axi_write(CONTROL, 32'h3);
    sent = 0;
    waited = 0;
    while (sent < WIDTH * HEIGHT && waited < FRAME_LIMIT) begin
      pix_in_valid <= 1'b1;
      pix_in_sof <= sent == 0;
      pix_in_data <= 16'(sent * 37);
      @(posedge clk);
      waited++;
      if (pix_in_ready === 1'b1)
        sent++;
    end
    pix_in_valid <= 1'b0;
    pix_in_sof <= 1'b0;
    while (words < WIDTH * HEIGHT && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    axi_read(STATUS);
    repeat (32) @(posedge clk);

    $display("FIGURE xprop_unknown_samples %0d", unknown_samples);
    $display("FIGURE xprop_frame_words %0d", words);
    if (unknown_samples != 0)
      $display("FAIL x propagation: %0d samples with an unknown control output", unknown_samples);
    if (words != WIDTH * HEIGHT)
      $display("FAIL x propagation: %0d of %0d words of the frame came out, %0d pixels sent", words, WIDTH * HEIGHT,
               sent);
    if (unknown_samples == 0 && words == WIDTH * HEIGHT)
      $display("PASS x propagation: no control output unknown after reset, %0d cycles, %0d words", cycle, words);
    $finish;
  end

endmodule

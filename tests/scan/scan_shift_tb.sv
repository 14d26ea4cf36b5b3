`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 256;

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

  int          length[CHAINS];
  int unsigned state[CHAINS];
  bit          sent[CHAINS][$];
  int          compared[CHAINS];
  int          wrong[CHAINS];
  bit          early[CHAINS];
  string       first_wrong[CHAINS];

  function automatic bit next_bit(inout int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value[0];
  endfunction

  initial begin
    int longest;
    int intact;
    int edges;
    bit missing;

    // chain lengths from the stitch report
    longest = 0;
    missing = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("FAIL chain %0d: no length given", i);
        missing = 1;
      end
      if (length[i] > longest)
        longest = length[i];
      state[i] = 32'h9E37_79B9 ^ (32'h0101_0101 * (i + 1));
      compared[i] = 0;
      wrong[i] = 0;
      early[i] = 0;
    end
    if (missing) begin
      $display("FAIL scan shift: chain lengths missing");
      $finish;
    end

    // shift mode, both clocks at the shift period
    clk = 1'b0;
    aclk = 1'b0;
    rst_n = 1'b1;
    aresetn = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = 8'b0;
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

    // outputs read and a new bit driven on each falling edge
    // the flops start unknown, so a known output one edge before the chain's length means a shorter chain
    for (edges = 0; edges <= longest + EXTRA_BITS; edges++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (edges == length[i] - 1 && !$isunknown(scan_out[i]))
          early[i] = 1;
        if (edges >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== sent[i][edges - length[i]]) begin
            if (wrong[i] == 0)
              first_wrong[i] = $sformatf("bit %0d read %b after %0d edges, sent %b", edges - length[i], scan_out[i],
                                         edges, sent[i][edges - length[i]]);
            wrong[i]++;
          end
        end
        sent[i].push_back(next_bit(state[i]));
        scan_in[i] = sent[i][edges];
      end
      #(PERIOD_NS / 2.0 * 1ns);
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD_NS / 2.0 * 1ns);
      clk = 1'b0;
      aclk = 1'b0;
    end

    // results
    intact = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (wrong[i] == 0 && !early[i]) begin
        intact++;
        $display("pass chain %0d: %0d bits arrived intact after %0d edges", i, compared[i], length[i]);
      end else if (wrong[i] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d edges, first %s", i, wrong[i], compared[i], length[i],
                 first_wrong[i]);
      end else begin
        $display("FAIL chain %0d: a known value reached scan_out[%0d] before %0d edges", i, i, length[i]);
      end
    end
    $display("FIGURE scan_chains_intact %0d", intact);
    if (intact == CHAINS)
      $display("PASS scan shift: %0d of %0d chains intact", intact, CHAINS);
    else
      $display("FAIL scan shift: %0d of %0d chains intact", intact, CHAINS);
    $finish;
  end

endmodule

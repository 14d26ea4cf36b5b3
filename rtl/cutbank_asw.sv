module cutbank_asw
  import asw_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [15:0] pix_in_data,
  input  logic        pix_in_sof,

  output logic        disp_out_valid,
  input  logic        disp_out_ready,
  output logic [15:0] disp_out_data,
  output logic        disp_out_sof,
  output logic        disp_out_eol,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic axi_rst_n;

  asw_reset_sync u_rst_core (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  asw_reset_sync u_rst_axi (
    .clk      (aclk),
    .rst_in_n (aresetn),
    .scan_mode(scan_mode),
    .rst_out_n(axi_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // port gates
  // A domain's synchronous reset clears its logic on the first edge that samples the synchronized reset low,
  // and the handshake flops behind the ports fall only then. Each handshake output is therefore also held low
  // by the synchronized reset itself, so that it is low before that edge and no transfer completes on it. In
  // scan_mode the reset pin gates the outputs directly.
  logic pix_ready;
  logic disp_valid;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;

  assign pix_in_ready = pix_ready && core_rst_n;
  assign disp_out_valid = disp_valid && core_rst_n;
  assign s_axi_awready = axi_awready && axi_rst_n;
  assign s_axi_wready = axi_wready && axi_rst_n;
  assign s_axi_bvalid = axi_bvalid && axi_rst_n;
  assign s_axi_arready = axi_arready && axi_rst_n;
  assign s_axi_rvalid = axi_rvalid && axi_rst_n;

  // register file
  logic        reg_enable;
  logic        reg_commit;
  logic [8:0]  reg_width;
  logic [7:0]  reg_height;
  logic [5:0]  reg_range;
  logic [2:0]  reg_vshift;
  logic [2:0]  reg_hshift;
  logic [19:0] reg_voffset;
  logic [19:0] reg_hoffset;
  logic [63:0] reg_vtable;
  logic [63:0] reg_htable;
  logic [2:0]  status_clear;
  logic [4:0]  status;
  logic        commit_taken;

  asw_regs u_regs (
    .aclk         (aclk),
    .rst_n        (axi_rst_n),
    .test_en      (scan_en),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .status       (status),
    .commit_taken (commit_taken),
    .status_clear (status_clear),
    .reg_enable   (reg_enable),
    .reg_commit   (reg_commit),
    .reg_width    (reg_width),
    .reg_height   (reg_height),
    .reg_range    (reg_range),
    .reg_vshift   (reg_vshift),
    .reg_hshift   (reg_hshift),
    .reg_voffset  (reg_voffset),
    .reg_hoffset  (reg_hoffset),
    .reg_vtable   (reg_vtable),
    .reg_htable   (reg_htable)
  );

  // input, frame alignment and settings copy
  logic [8:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic [5:0]  cfg_range;
  logic [2:0]  cfg_vshift;
  logic [2:0]  cfg_hshift;
  logic [19:0] cfg_voffset;
  logic [19:0] cfg_hoffset;
  logic [63:0] cfg_vtable;
  logic [63:0] cfg_htable;
  logic        frame_start;
  logic        frame_done;
  logic        wr_valid;
  logic        wr_grant;
  logic [7:0]  wr_row;
  logic [3:0]  wr_slot;
  logic [8:0]  wr_col;
  logic [7:0]  wr_ref;
  logic [7:0]  wr_tgt;
  logic [7:0]  rows_in;

  asw_pix_in u_pix_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_ready),
    .pix_in_data  (pix_in_data),
    .pix_in_sof   (pix_in_sof),
    .reg_enable   (reg_enable),
    .reg_commit   (reg_commit),
    .reg_width    (reg_width),
    .reg_height   (reg_height),
    .reg_range    (reg_range),
    .reg_vshift   (reg_vshift),
    .reg_hshift   (reg_hshift),
    .reg_voffset  (reg_voffset),
    .reg_hoffset  (reg_hoffset),
    .reg_vtable   (reg_vtable),
    .reg_htable   (reg_htable),
    .axi_rst_n    (axi_rst_n),
    .commit_taken (commit_taken),
    .status_clear (status_clear),
    .status       (status),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_range    (cfg_range),
    .cfg_vshift   (cfg_vshift),
    .cfg_hshift   (cfg_hshift),
    .cfg_voffset  (cfg_voffset),
    .cfg_hoffset  (cfg_hoffset),
    .cfg_vtable   (cfg_vtable),
    .cfg_htable   (cfg_htable),
    .frame_start  (frame_start),
    .frame_done   (frame_done),
    .wr_valid     (wr_valid),
    .wr_grant     (wr_grant),
    .wr_row       (wr_row),
    .wr_slot      (wr_slot),
    .wr_col       (wr_col),
    .wr_ref       (wr_ref),
    .wr_tgt       (wr_tgt),
    .rows_in      (rows_in)
  );

  // pass scheduler
  logic              cmd_valid;
  logic              cmd_write;
  logic              cmd_read_ref;
  logic              cmd_read_tgt;
  logic [8:0]        cmd_addr_ref;
  logic [8:0]        cmd_addr_tgt;
  logic [3:0]        cmd_slot;
  logic [7:0]        cmd_data_ref;
  logic [7:0]        cmd_data_tgt;
  logic [3:0]        cmd_rot_base;
  logic [TAPS-1:0]   cmd_row_mask;
  logic signed [9:0] cmd_col_ref;
  logic signed [9:0] cmd_col_tgt;
  tag_t              cmd_tag;
  logic              datapath_en;
  logic              ro_busy;
  logic [8:0]        ro_count;
  logic              ro_done;

  asw_sched #(
    .LANES(LANES)
  ) u_sched (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .cfg_width   (cfg_width),
    .cfg_height  (cfg_height),
    .cfg_range   (cfg_range),
    .frame_start (frame_start),
    .rows_in     (rows_in),
    .wr_valid    (wr_valid),
    .wr_grant    (wr_grant),
    .wr_row      (wr_row),
    .wr_slot     (wr_slot),
    .wr_col      (wr_col),
    .wr_ref      (wr_ref),
    .wr_tgt      (wr_tgt),
    .ro_busy     (ro_busy),
    .ro_count    (ro_count),
    .ro_done     (ro_done),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_read_ref(cmd_read_ref),
    .cmd_read_tgt(cmd_read_tgt),
    .cmd_addr_ref(cmd_addr_ref),
    .cmd_addr_tgt(cmd_addr_tgt),
    .cmd_slot    (cmd_slot),
    .cmd_data_ref(cmd_data_ref),
    .cmd_data_tgt(cmd_data_tgt),
    .cmd_rot_base(cmd_rot_base),
    .cmd_row_mask(cmd_row_mask),
    .cmd_col_ref (cmd_col_ref),
    .cmd_col_tgt (cmd_col_tgt),
    .cmd_tag     (cmd_tag),
    .datapath_en (datapath_en)
  );

  // one gate for the line buffers' pipelines, the weight generators and the lanes, which are idle
  // between rows
  logic datapath_clk;

  asw_clock_gate u_cg_datapath (
    .clk    (clk),
    .enable (datapath_en),
    .test_en(scan_en),
    .gclk   (datapath_clk)
  );

  // line buffers
  logic                   ref_col_valid;
  logic [PIX_BITS-1:0]    ref_col_pix;
  logic [TAPS-1:0]        ref_col_mask;
  tag_t                   ref_col_tag;
  logic                   ref_win_valid;
  logic [PIX_BITS-1:0]    ref_win_pix;
  logic [TAPS-1:0]        ref_win_mask;
  logic                   tgt_col_valid;
  logic [PIX_BITS-1:0]    tgt_col_pix;
  logic [TAPS-1:0]        tgt_col_mask;
  logic                   tgt_col_tag;
  logic                   tgt_win_valid;
  logic [PIX_BITS-1:0]    tgt_win_pix;
  logic [TAPS-1:0]        tgt_win_mask;

  asw_linebuf #(
    .TAGW(TAG_BITS)
  ) u_lb_ref (
    .clk         (datapath_clk),
    .ram_clk     (clk),
    .datapath_en (datapath_en),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .cfg_width   (cfg_width),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_read    (cmd_read_ref),
    .cmd_addr    (cmd_addr_ref),
    .cmd_slot    (cmd_slot),
    .cmd_data    (cmd_data_ref),
    .cmd_rot_base(cmd_rot_base),
    .cmd_row_mask(cmd_row_mask),
    .cmd_col     (cmd_col_ref),
    .cmd_tag     (cmd_tag),
    .col_valid   (ref_col_valid),
    .col_pix     (ref_col_pix),
    .col_mask    (ref_col_mask),
    .col_tag     (ref_col_tag),
    .win_valid   (ref_win_valid),
    .win_pix     (ref_win_pix),
    .win_mask    (ref_win_mask)
  );

  asw_linebuf #(
    .TAGW          (1),
    .LOAD_ON_CHANGE(1'b1)
  ) u_lb_tgt (
    .clk         (datapath_clk),
    .ram_clk     (clk),
    .datapath_en (datapath_en),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .cfg_width   (cfg_width),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_read    (cmd_read_tgt),
    .cmd_addr    (cmd_addr_tgt),
    .cmd_slot    (cmd_slot),
    .cmd_data    (cmd_data_tgt),
    .cmd_rot_base(cmd_rot_base),
    .cmd_row_mask(cmd_row_mask),
    .cmd_col     (cmd_col_tgt),
    .cmd_tag     (1'b0),
    .col_valid   (tgt_col_valid),
    .col_pix     (tgt_col_pix),
    .col_mask    (tgt_col_mask),
    .col_tag     (tgt_col_tag),
    .win_valid   (tgt_win_valid),
    .win_pix     (tgt_win_pix),
    .win_mask    (tgt_win_mask)
  );

  // weight generators
  logic                   vref_valid;
  logic [WEIGHT_BITS-1:0] vref_weight;
  logic [PIX_BITS-1:0]    vref_pix;
  tag_t                   vref_tag;
  logic                   vtgt_valid;
  logic [WEIGHT_BITS-1:0] vtgt_weight;
  logic [PIX_BITS-1:0]    vtgt_pix;
  logic                   vtgt_tag;
  logic                   href_valid;
  logic [WEIGHT_BITS-1:0] href_weight;
  logic [PIX_BITS-1:0]    href_pix;
  logic                   href_tag;
  logic                   htgt_valid;
  logic [WEIGHT_BITS-1:0] htgt_weight;
  logic [PIX_BITS-1:0]    htgt_pix;
  logic                   htgt_tag;

  asw_weight #(
    .TAGW    (TAG_BITS),
    .PASS_PIX(1)
  ) u_weight_vref (
    .clk       (datapath_clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .lut       (cfg_vtable),
    .shift     (cfg_vshift),
    .offset    (cfg_voffset),
    .in_valid  (ref_col_valid),
    .in_pix    (ref_col_pix),
    .in_mask   (ref_col_mask),
    .in_tag    (ref_col_tag),
    .out_valid (vref_valid),
    .out_weight(vref_weight),
    .out_pix   (vref_pix),
    .out_tag   (vref_tag)
  );

  asw_weight #(
    .TAGW    (1),
    .PASS_PIX(1)
  ) u_weight_vtgt (
    .clk       (datapath_clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .lut       (cfg_vtable),
    .shift     (cfg_vshift),
    .offset    (cfg_voffset),
    .in_valid  (tgt_col_valid),
    .in_pix    (tgt_col_pix),
    .in_mask   (tgt_col_mask),
    .in_tag    (1'b0),
    .out_valid (vtgt_valid),
    .out_weight(vtgt_weight),
    .out_pix   (vtgt_pix),
    .out_tag   (vtgt_tag)
  );

  asw_weight #(
    .TAGW    (1),
    .PASS_PIX(0)
  ) u_weight_href (
    .clk       (datapath_clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .lut       (cfg_htable),
    .shift     (cfg_hshift),
    .offset    (cfg_hoffset),
    .in_valid  (ref_win_valid),
    .in_pix    (ref_win_pix),
    .in_mask   (ref_win_mask),
    .in_tag    (1'b0),
    .out_valid (href_valid),
    .out_weight(href_weight),
    .out_pix   (href_pix),
    .out_tag   (href_tag)
  );

  asw_weight #(
    .TAGW    (1),
    .PASS_PIX(0)
  ) u_weight_htgt (
    .clk       (datapath_clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .lut       (cfg_htable),
    .shift     (cfg_hshift),
    .offset    (cfg_hoffset),
    .in_valid  (tgt_win_valid),
    .in_pix    (tgt_win_pix),
    .in_mask   (tgt_win_mask),
    .in_tag    (1'b0),
    .out_valid (htgt_valid),
    .out_weight(htgt_weight),
    .out_pix   (htgt_pix),
    .out_tag   (htgt_tag)
  );

  // disparity lanes, each fed the target data of the lane before it, one column later
  logic [PIX_BITS-1:0]    lane_tgt_pix     [LANES+1];
  logic [WEIGHT_BITS-1:0] lane_tgt_weight  [LANES+1];
  logic [WEIGHT_BITS-1:0] lane_htgt_weight [LANES+1];
  logic [LANES-1:0]       lane_valid;
  tag_t                   lane_tag         [LANES];
  logic [LANES*10-1:0]    lane_cost;
  logic [LANES-1:0]       lane_cand;

  assign lane_tgt_pix[0] = vtgt_pix;
  assign lane_tgt_weight[0] = vtgt_weight;
  assign lane_htgt_weight[0] = htgt_weight;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    asw_lane #(
      .LANE    (lane),
      .LANES   (LANES),
      .HAS_NEXT(lane < LANES - 1)
    ) u_lane (
      .clk              (datapath_clk),
      .rst_n            (core_rst_n),
      .test_en          (scan_en),
      .cfg_width        (cfg_width),
      .cfg_range        (cfg_range),
      .in_valid         (vref_valid),
      .in_tag           (vref_tag),
      .in_ref_pix       (vref_pix),
      .in_ref_weight    (vref_weight),
      .in_tgt_pix       (lane_tgt_pix[lane]),
      .in_tgt_weight    (lane_tgt_weight[lane]),
      .in_href_weight   (href_weight),
      .in_htgt_weight   (lane_htgt_weight[lane]),
      .next_tgt_pix     (lane_tgt_pix[lane+1]),
      .next_tgt_weight  (lane_tgt_weight[lane+1]),
      .next_htgt_weight (lane_htgt_weight[lane+1]),
      .out_valid        (lane_valid[lane]),
      .out_tag          (lane_tag[lane]),
      .out_cost         (lane_cost[lane*10 +: 10]),
      .out_cand         (lane_cand[lane])
    );
  end

  // winner buffer
  logic        row_done;
  logic        ro_read;
  logic        ro_data_valid;
  logic [14:0] ro_data;

  asw_winner #(
    .LANES(LANES)
  ) u_winner (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .cfg_width    (cfg_width),
    .in_valid     (lane_valid[0]),
    .in_tag       (lane_tag[0]),
    .in_cost      (lane_cost),
    .in_cand      (lane_cand),
    .row_done     (row_done),
    .ro_read      (ro_read),
    .ro_addr      (ro_count),
    .ro_data_valid(ro_data_valid),
    .ro_data      (ro_data)
  );

  // read-out and output stream
  asw_disp_out u_disp_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .frame_start   (frame_start),
    .row_done      (row_done),
    .ro_read       (ro_read),
    .ro_count      (ro_count),
    .ro_data_valid (ro_data_valid),
    .ro_data       (ro_data),
    .ro_busy       (ro_busy),
    .ro_done       (ro_done),
    .frame_done    (frame_done),
    .disp_out_valid(disp_valid),
    .disp_out_ready(disp_out_ready),
    .disp_out_data (disp_out_data),
    .disp_out_sof  (disp_out_sof),
    .disp_out_eol  (disp_out_eol)
  );

endmodule

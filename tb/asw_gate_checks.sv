// A netlist has none of the modules that these checkers are bound into, so there the binds find no target.

// one clock gate against release 1.4's enable
// Four-state runs start the gated flops unknown and multiply unknown operands by zero. Only the known bits of
// the next or expected value are compared, and an unknown enable fails neither check.
module asw_gate_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             live,
  input logic             old_enable,
  input logic             new_enable,
  input logic [WIDTH-1:0] next,
  input logic [WIDTH-1:0] current
);

  logic             last_live = 1'b0;
  logic [WIDTH-1:0] expected;

  function automatic bit agrees(input logic [WIDTH-1:0] value, input logic [WIDTH-1:0] pattern);
    for (int i = 0; i < WIDTH; i++) begin
      if (!$isunknown(pattern[i]) && value[i] !== pattern[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (live) begin
      assert (!(old_enable === 1'b1 && new_enable === 1'b0 && !agrees(current, next)))
        else $error("clock gate %m closed while its flops change from 'h%h to 'h%h", current, next);
    end
    if (live && last_live) begin
      assert (agrees(current, expected))
        else $error("clock gate %m: flops hold 'h%h, release 1.4 loads 'h%h", current, expected);
    end
    expected <= old_enable ? next : current;
    last_live <= live;
  end

endmodule

// one isolated operand: zero and still once its select has been closed for two cycles
module asw_isolation_check #(
  parameter int    WIDTH = 1,
  parameter string SELECT = ""
) (
  input logic             clk,
  input logic             live,
  input logic             open,
  input logic [WIDTH-1:0] isolated
);

  logic             last_live = 1'b0;
  logic             last_open;
  logic [WIDTH-1:0] last_isolated;

  always_ff @(posedge clk) begin
    if (live && last_live && !open && !last_open) begin
      assert (isolated == '0 && isolated == last_isolated)
        else $error("isolated operand %m moved while %s was closed: 'h%h after 'h%h", SELECT, isolated, last_isolated);
    end
    last_live <= live;
    last_open <= open;
    last_isolated <= isolated;
  end

endmodule

// one capture gate against release 1.6's pair of gates
// Release 1.6 gated ram_clk with datapath_en, and that clock again with read_done, both gates with test_en on
// SCE. The pair is modelled here as latches on the same signals, and the rising edges of the gate's clock and of
// the model's are counted over each high phase of ram_clk, so that a lost, added or doubled pulse fails.
module asw_capture_check (
  input logic ram_clk,
  input logic live,
  input logic datapath_en,
  input logic read_done,
  input logic test_en,
  input logic gclk
);

  logic datapath_open;
  logic release_clk;
  logic capture_open;
  logic release_gclk;
  int         pulses = 0;
  int         release_pulses = 0;
  int         pulses_seen = 0;
  int         release_pulses_seen = 0;
  logic       known = 1'b0;
  logic [2:0] enables;

  always_latch begin
    if (!ram_clk) begin
      datapath_open = datapath_en | test_en;
    end
  end

  assign release_clk = ram_clk & datapath_open;

  always_latch begin
    if (!release_clk) begin
      capture_open = read_done | test_en;
    end
  end

  assign release_gclk = release_clk & capture_open;

  always @(posedge gclk) begin
    pulses <= pulses + 1;
  end

  always @(posedge release_gclk) begin
    release_pulses <= release_pulses + 1;
  end

  // An unknown enable before the first reset has acted fails nothing.
  always @(posedge ram_clk) begin
    known <= datapath_open === 1'b0 || !$isunknown({datapath_open, capture_open});
    enables <= {datapath_en, read_done, test_en};
  end

  always @(negedge ram_clk) begin
    if (live && known) begin
      assert (pulses - pulses_seen == release_pulses - release_pulses_seen)
        else $error("capture gate %m: pulses %0d, release 1.6's gates %0d (datapath_en, read_done, test_en %b)",
          pulses - pulses_seen, release_pulses - release_pulses_seen, enables);
    end
    pulses_seen <= pulses;
    release_pulses_seen <= release_pulses;
  end

endmodule

// register file read data
module asw_regs_checks (
  input logic        aclk,
  input logic        rst_n,
  input logic        test_en,
  input logic        s_axi_arready,
  input logic        read_load,
  input logic [31:0] read_next,
  input logic [31:0] s_axi_rdata
);

  logic reset_seen = 1'b0;
  logic live;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = rst_n && reset_seen && !test_en;

  asw_gate_check #(
    .WIDTH(32)
  ) u_cg_read (
    .clk       (aclk),
    .live      (live),
    .old_enable(s_axi_arready),
    .new_enable(read_load),
    .next      (read_next),
    .current   (s_axi_rdata)
  );

endmodule

// input register
module asw_pix_in_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        test_en,
  input logic        pix_in_ready,
  input logic        input_load,
  input logic [16:0] input_next,
  input logic [16:0] input_entry,
  input logic        copying,
  input logic        size_load,
  input logic [8:0]  reg_width,
  input logic [7:0]  reg_height,
  input logic [8:0]  cfg_width,
  input logic [7:0]  cfg_height
);

  logic reset_seen = 1'b0;
  logic live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = rst_n && reset_seen && !test_en;

  asw_gate_check #(
    .WIDTH(17)
  ) u_cg_input (
    .clk       (clk),
    .live      (live),
    .old_enable(pix_in_ready),
    .new_enable(input_load),
    .next      (input_next),
    .current   (input_entry)
  );

  // frame size, ungated in release 1.4, where it loaded the settings on a copy
  asw_gate_check #(
    .WIDTH(17)
  ) u_cg_size (
    .clk       (clk),
    .live      (live),
    .old_enable(copying),
    .new_enable(size_load),
    .next      ({reg_width, reg_height}),
    .current   ({cfg_width, cfg_height})
  );

endmodule

// position registers of the scheduler, ungated in release 1.4
// Release 1.4 updated them in one block: its next state is written out here from that block.
module asw_sched_checks #(
  parameter int TAPS = 9,
  parameter logic [5:0] LANE_STEP = 6'd2
) (
  input logic            clk,
  input logic            rst_n,
  input logic            test_en,
  input logic            frame_start,
  input logic            col_go,
  input logic            pass_end,
  input logic            pass_last,
  input logic [8:0]      last_image_col,
  input logic [7:0]      cfg_height,
  input logic            col_load,
  input logic            pass_load,
  input logic            row_load,
  input logic [8:0]      col,
  input logic            col_in_frame,
  input logic [4:0]      pass_index,
  input logic [5:0]      pass_offset,
  input logic            active,
  input logic [7:0]      row,
  input logic [3:0]      rot_base,
  input logic [TAPS-1:0] row_mask,
  input logic [7:0]      row_need,
  input logic [7:0]      write_limit
);

  logic reset_seen = 1'b0;
  logic live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = rst_n && reset_seen && !test_en;

  // release 1.4's next state
  logic [8:0]      col_next;
  logic            col_in_frame_next;
  logic [4:0]      pass_index_next;
  logic [5:0]      pass_offset_next;
  logic            active_next;
  logic [7:0]      row_next;
  logic [3:0]      rot_base_next;
  logic [TAPS-1:0] row_mask_next;
  logic [7:0]      row_need_next;
  logic [7:0]      write_limit_next;

  always_comb begin
    col_next = col;
    col_in_frame_next = col_in_frame;
    pass_index_next = pass_index;
    pass_offset_next = pass_offset;
    active_next = active;
    row_next = row;
    rot_base_next = rot_base;
    row_mask_next = row_mask;
    row_need_next = row_need;
    write_limit_next = write_limit;
    if (frame_start) begin
      active_next = 1'b1;
      row_next = 8'd0;
      pass_index_next = 5'd0;
      pass_offset_next = 6'd0;
      col_next = 9'd0;
      col_in_frame_next = 1'b1;
      rot_base_next = 4'd6;
      row_mask_next = 9'b1_1111_0000;
      row_need_next = 8'd5;
      write_limit_next = 8'd6;
    end else if (col_go) begin
      if (col == last_image_col) begin
        col_in_frame_next = 1'b0;
      end
      if (!pass_end) begin
        col_next = col + 9'd1;
      end else if (!pass_last) begin
        col_next = 9'd0;
        col_in_frame_next = 1'b1;
        pass_index_next = pass_index + 5'd1;
        pass_offset_next = pass_offset + LANE_STEP;
      end else begin
        col_next = 9'd0;
        col_in_frame_next = 1'b1;
        pass_index_next = 5'd0;
        pass_offset_next = 6'd0;
        row_next = row + 8'd1;
        rot_base_next = (rot_base == 4'd9) ? 4'd0 : rot_base + 4'd1;
        row_mask_next = {row_need != cfg_height, row_mask[TAPS-1:1]};
        row_need_next = (row_need == cfg_height) ? row_need : row_need + 8'd1;
        write_limit_next = write_limit + 8'd1;
        active_next = row + 8'd1 != cfg_height;
      end
    end
  end

  asw_gate_check #(
    .WIDTH(10)
  ) u_cg_position_col (
    .clk       (clk),
    .live      (live),
    .old_enable(1'b1),
    .new_enable(col_load),
    .next      ({col_next, col_in_frame_next}),
    .current   ({col, col_in_frame})
  );

  asw_gate_check #(
    .WIDTH(11)
  ) u_cg_position_pass (
    .clk       (clk),
    .live      (live),
    .old_enable(1'b1),
    .new_enable(pass_load),
    .next      ({pass_index_next, pass_offset_next}),
    .current   ({pass_index, pass_offset})
  );

  asw_gate_check #(
    .WIDTH(30 + TAPS)
  ) u_cg_position_row (
    .clk       (clk),
    .live      (live),
    .old_enable(1'b1),
    .new_enable(row_load),
    .next      ({active_next, row_next, rot_base_next, row_mask_next, row_need_next, write_limit_next}),
    .current   ({active, row, rot_base, row_mask, row_need, write_limit})
  );

endmodule

// command fields of the line buffers
// A buffer with LOAD_ON_CHANGE leaves its tag registers out of the compares, and so do these checks. Their
// next value is cmd_tag, which is tied low at the top, so once loaded they never change; only a power-up
// value before a stage's first load can differ, and col_tag is read by nothing. What is checked instead is
// that cmd_tag holds one value over all commands. The buffer without LOAD_ON_CHANGE compares its tags too.
module asw_linebuf_checks #(
  parameter int TAPS = 9,
  parameter int TAGW = 1,
  parameter int STAGES = 13,
  parameter bit LOAD_ON_CHANGE = 1'b0
) (
  input logic              clk,
  input logic              ram_clk,
  input logic              datapath_en,
  input logic              rst_n,
  input logic              test_en,
  input logic              read_done,
  input logic              gclk_capture_a,
  input logic              gclk_capture_b,
  input logic              cmd_valid,
  input logic [3:0]        cmd_rot_base,
  input logic [TAPS-1:0]   cmd_row_mask,
  input logic [TAGW-1:0]   cmd_tag,
  input logic [TAPS-1:0]   frame_mask,
  input logic [STAGES-1:0] valid,
  input logic              e1_load,
  input logic [3:0]        rot_base_e1,
  input logic [TAPS-1:0]   row_mask_e1,
  input logic [TAGW-1:0]   tag_e1,
  input logic [TAPS-1:0]   frame_mask_e1,
  input logic              e2_load,
  input logic [3:0]        rot_base_e2,
  input logic [TAPS-1:0]   row_mask_e2,
  input logic [TAGW-1:0]   tag_e2,
  input logic [TAPS-1:0]   frame_mask_e2,
  input logic              e3_side_load,
  input logic [TAPS-1:0]   col_mask,
  input logic [TAGW-1:0]   col_tag,
  input logic [TAPS-1:0]   frame_mask_e3
);

  localparam logic [TAGW-1:0] TAG_COMPARED = LOAD_ON_CHANGE ? '0 : '1;

  logic reset_seen = 1'b0;
  logic live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = rst_n && reset_seen && !test_en;

  asw_gate_check #(
    .WIDTH(4 + 2 * TAPS + TAGW)
  ) u_cg_e1 (
    .clk       (clk),
    .live      (live),
    .old_enable(cmd_valid),
    .new_enable(e1_load),
    .next      ({cmd_rot_base, cmd_row_mask, cmd_tag & TAG_COMPARED, frame_mask}),
    .current   ({rot_base_e1, row_mask_e1, tag_e1 & TAG_COMPARED, frame_mask_e1})
  );

  asw_gate_check #(
    .WIDTH(4 + 2 * TAPS + TAGW)
  ) u_cg_e2 (
    .clk       (clk),
    .live      (live),
    .old_enable(valid[0]),
    .new_enable(e2_load),
    .next      ({rot_base_e1, row_mask_e1, tag_e1 & TAG_COMPARED, frame_mask_e1}),
    .current   ({rot_base_e2, row_mask_e2, tag_e2 & TAG_COMPARED, frame_mask_e2})
  );

  asw_gate_check #(
    .WIDTH(2 * TAPS + TAGW)
  ) u_cg_e3_side (
    .clk       (clk),
    .live      (live),
    .old_enable(valid[1]),
    .new_enable(e3_side_load),
    .next      ({row_mask_e2, tag_e2 & TAG_COMPARED, frame_mask_e2}),
    .current   ({col_mask, col_tag & TAG_COMPARED, frame_mask_e3})
  );

  // capture gates, from the first reset on and with test_en high too
  logic capture_live = 1'b0;

  always_ff @(posedge ram_clk) begin
    if (!rst_n) begin
      capture_live <= 1'b1;
    end
  end

  asw_capture_check u_capture_a (
    .ram_clk    (ram_clk),
    .live       (capture_live),
    .datapath_en(datapath_en),
    .read_done  (read_done),
    .test_en    (test_en),
    .gclk       (gclk_capture_a)
  );

  asw_capture_check u_capture_b (
    .ram_clk    (ram_clk),
    .live       (capture_live),
    .datapath_en(datapath_en),
    .read_done  (read_done),
    .test_en    (test_en),
    .gclk       (gclk_capture_b)
  );

  // one tag for all commands
  if (LOAD_ON_CHANGE) begin : g_constant_tag
    logic            tag_seen = 1'b0;
    logic [TAGW-1:0] first_tag;

    always_ff @(posedge clk) begin
      if (live && cmd_valid) begin
        if (tag_seen) begin
          assert (cmd_tag === first_tag)
            else $error("%m: cmd_tag 'h%h after 'h%h, but LOAD_ON_CHANGE leaves the tag registers out of the compares",
              cmd_tag, first_tag);
        end else begin
          first_tag <= cmd_tag;
          tag_seen <= 1'b1;
        end
      end
    end
  end

endmodule

// operand registers and operand isolation of a lane
// The groups and the isolation block are generate scopes of the lane, reached by upward names.
module asw_lane_checks #(
  parameter int LANE = 0,
  parameter int LANE_LAT = 17,
  parameter int GROUPS = 3,
  parameter int PIX_BITS = 72,
  parameter int WEIGHT_BITS = 36
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   test_en,
  input logic                   work,
  input logic                   v_weight_valid,
  input logic                   h_window_valid,
  input logic                   h_weight_valid,
  input logic [PIX_BITS-1:0]    isolated_ref_pix,
  input logic [WEIGHT_BITS-1:0] isolated_ref_weight,
  input logic [PIX_BITS-1:0]    isolated_tgt_pix,
  input logic [WEIGHT_BITS-1:0] isolated_tgt_weight,
  input logic [WEIGHT_BITS-1:0] isolated_href_weight,
  input logic [WEIGHT_BITS-1:0] isolated_htgt_weight
);

  logic reset_seen = 1'b0;
  logic live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign live = rst_n && reset_seen && !test_en;

  // vertical pass
  for (genvar g = 0; g < GROUPS; g++) begin : g_vert
    logic        weight_load;
    logic        part_load;
    logic [11:0] weight_next;
    logic [17:0] cost_next;
    logic [11:0] weight;
    logic [17:0] cost;
    logic [11:0] num_part;
    logic [5:0]  den_part;
    logic [11:0] num_next;
    logic [5:0]  den_next;

    assign weight_load = asw_lane.g_vert[g].weight_load;
    assign part_load = asw_lane.g_vert[g].part_load;
    assign weight_next = asw_lane.g_vert[g].weight_next;
    assign cost_next = asw_lane.g_vert[g].cost_next;
    assign weight = asw_lane.g_vert[g].weight;
    assign cost = asw_lane.g_vert[g].cost;
    assign num_part = asw_lane.g_vert[g].num_part;
    assign den_part = asw_lane.g_vert[g].den_part;

    assign num_next = 12'(weight[3:0] * cost[5:0]) + 12'(weight[7:4] * cost[11:6]) + 12'(weight[11:8] * cost[17:12]);
    assign den_next = 6'(weight[3:0]) + 6'(weight[7:4]) + 6'(weight[11:8]);

    asw_gate_check #(
      .WIDTH(30)
    ) u_cg_weight (
      .clk       (clk),
      .live      (live),
      .old_enable(work),
      .new_enable(weight_load),
      .next      ({weight_next, cost_next}),
      .current   ({weight, cost})
    );

    asw_gate_check #(
      .WIDTH(18)
    ) u_cg_part (
      .clk       (clk),
      .live      (live),
      .old_enable(v_weight_valid),
      .new_enable(part_load),
      .next      ({num_next, den_next}),
      .current   ({num_part, den_part})
    );
  end

  // horizontal pass
  for (genvar g = 0; g < GROUPS; g++) begin : g_horz
    logic        weight_load;
    logic        part_load;
    logic [11:0] weight_next;
    logic [29:0] cost_next;
    logic [11:0] weight;
    logic [29:0] cost;
    logic [15:0] num_part;
    logic [5:0]  den_part;
    logic [15:0] num_next;
    logic [5:0]  den_next;

    assign weight_load = asw_lane.g_horz[g].weight_load;
    assign part_load = asw_lane.g_horz[g].part_load;
    assign weight_next = asw_lane.g_horz[g].weight_next;
    assign cost_next = asw_lane.g_horz[g].cost_next;
    assign weight = asw_lane.g_horz[g].weight;
    assign cost = asw_lane.g_horz[g].cost;
    assign num_part = asw_lane.g_horz[g].num_part;
    assign den_part = asw_lane.g_horz[g].den_part;

    assign num_next = 16'(weight[3:0] * cost[9:0]) + 16'(weight[7:4] * cost[19:10]) + 16'(weight[11:8] * cost[29:20]);
    assign den_next = 6'(weight[3:0]) + 6'(weight[7:4]) + 6'(weight[11:8]);

    asw_gate_check #(
      .WIDTH(42)
    ) u_cg_weight (
      .clk       (clk),
      .live      (live),
      .old_enable(h_window_valid),
      .new_enable(weight_load),
      .next      ({weight_next, cost_next}),
      .current   ({weight, cost})
    );

    asw_gate_check #(
      .WIDTH(22)
    ) u_cg_part (
      .clk       (clk),
      .live      (live),
      .old_enable(h_weight_valid),
      .new_enable(part_load),
      .next      ({num_next, den_next}),
      .current   ({num_part, den_part})
    );
  end

  // candidate flags of a later lane, whose gates open only when the flag changes
  if (LANE > 0) begin : g_flags
    for (genvar stage = 0; stage < LANE_LAT; stage++) begin : g_col
      asw_gate_check #(
        .WIDTH(1)
      ) u_cg (
        .clk       (clk),
        .live      (live),
        .old_enable(asw_lane.g_col[stage].enable),
        .new_enable(asw_lane.g_col[stage].load),
        .next      (asw_lane.g_col[stage].cand_in),
        .current   (asw_lane.g_col[stage].cand)
      );
    end
  end

  // operand isolation, in every lane but the first
  if (LANE > 0) begin : g_isolate
    logic vertical_open;
    logic horizontal_open;

    assign vertical_open = asw_lane.g_isolate.vertical_open;
    assign horizontal_open = asw_lane.g_isolate.horizontal_open;

    always_ff @(posedge clk) begin
      if (live) begin
        assert (!work || vertical_open)
          else $error("lane %0d: vertical_open closed while work loads the vertical operand registers", LANE);
        assert (!h_window_valid || horizontal_open)
          else $error("lane %0d: horizontal_open closed while h_window_valid loads the horizontal operand registers", LANE);
      end
    end

    asw_isolation_check #(
      .WIDTH (PIX_BITS),
      .SELECT("vertical_open")
    ) u_isolated_ref_pix (
      .clk     (clk),
      .live    (live),
      .open    (vertical_open),
      .isolated(isolated_ref_pix)
    );

    asw_isolation_check #(
      .WIDTH (WEIGHT_BITS),
      .SELECT("vertical_open")
    ) u_isolated_ref_weight (
      .clk     (clk),
      .live    (live),
      .open    (vertical_open),
      .isolated(isolated_ref_weight)
    );

    asw_isolation_check #(
      .WIDTH (PIX_BITS),
      .SELECT("vertical_open")
    ) u_isolated_tgt_pix (
      .clk     (clk),
      .live    (live),
      .open    (vertical_open),
      .isolated(isolated_tgt_pix)
    );

    asw_isolation_check #(
      .WIDTH (WEIGHT_BITS),
      .SELECT("vertical_open")
    ) u_isolated_tgt_weight (
      .clk     (clk),
      .live    (live),
      .open    (vertical_open),
      .isolated(isolated_tgt_weight)
    );

    asw_isolation_check #(
      .WIDTH (WEIGHT_BITS),
      .SELECT("horizontal_open")
    ) u_isolated_href_weight (
      .clk     (clk),
      .live    (live),
      .open    (horizontal_open),
      .isolated(isolated_href_weight)
    );

    asw_isolation_check #(
      .WIDTH (WEIGHT_BITS),
      .SELECT("horizontal_open")
    ) u_isolated_htgt_weight (
      .clk     (clk),
      .live    (live),
      .open    (horizontal_open),
      .isolated(isolated_htgt_weight)
    );
  end

endmodule

bind asw_regs asw_regs_checks u_checks (.*);

bind asw_pix_in asw_pix_in_checks u_checks (.*);

bind asw_linebuf asw_linebuf_checks #(
  .TAPS          (TAPS),
  .TAGW          (TAGW),
  .STAGES        ($bits(valid)),
  .LOAD_ON_CHANGE(LOAD_ON_CHANGE)
) u_checks (.*);

bind asw_sched asw_sched_checks #(
  .TAPS     (TAPS),
  .LANE_STEP(LANE_STEP)
) u_checks (.*);

bind asw_lane asw_lane_checks #(
  .LANE       (LANE),
  .LANE_LAT   (LANE_LAT),
  .GROUPS     (GROUPS),
  .PIX_BITS   (PIX_BITS),
  .WEIGHT_BITS(WEIGHT_BITS)
) u_checks (.*);

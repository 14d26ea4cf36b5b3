module asw_linebuf
  import asw_pkg::*;
#(
  parameter int TAGW = 1,
  parameter bit LOAD_ON_CHANGE = 1'b0
) (
  input  logic                clk,
  input  logic                ram_clk,
  input  logic                datapath_en,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic [8:0]          cfg_width,
  input  logic                cmd_valid,
  input  logic                cmd_write,
  input  logic                cmd_read,
  input  logic [8:0]          cmd_addr,
  input  logic [3:0]          cmd_slot,
  input  logic [7:0]          cmd_data,
  input  logic [3:0]          cmd_rot_base,
  input  logic [TAPS-1:0]     cmd_row_mask,
  input  logic signed [9:0]   cmd_col,
  input  logic [TAGW-1:0]     cmd_tag,
  output logic                col_valid,
  output logic [PIX_BITS-1:0] col_pix,
  output logic [TAPS-1:0]     col_mask,
  output logic [TAGW-1:0]     col_tag,
  output logic                win_valid,
  output logic [PIX_BITS-1:0] win_pix,
  output logic [TAPS-1:0]     win_mask
);

  localparam int SLOTS = 10;
  localparam int CENTRE = TAPS / 2;
  localparam int WIN_STAGES = LANE_H_IN - 1;

  // memory commands
  logic        read;
  logic        write_hi;
  logic        write_lo;
  logic [63:0] mask_hi;
  logic [15:0] mask_lo;
  logic [63:0] dout_hi;
  logic [15:0] dout_lo;

  always_comb begin
    read = cmd_valid & cmd_read;
    write_hi = cmd_write & ~cmd_slot[3];
    write_lo = cmd_write & cmd_slot[3];
    for (int s = 0; s < 8; s++) begin
      mask_hi[8*s +: 8] = {8{cmd_slot[2:0] == 3'(s)}};
    end
    mask_lo = {{8{cmd_slot[0]}}, {8{~cmd_slot[0]}}};
  end

  // checks
  // live from the first reset on, because before it the state is arbitrary
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge ram_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ram_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cmd_write && read));
      assert (!cmd_valid || cmd_rot_base < 4'(SLOTS));
    end
  end
`endif

  asw_sram_lb64 u_hi (
    .clk    (ram_clk),
    .test_en(test_en),
    .read   (read),
    .write  (write_hi),
    .addr   (cmd_addr),
    .din    ({8{cmd_data}}),
    .mask   (mask_hi),
    .dout   (dout_hi)
  );

  asw_sram_lb16 u_lo (
    .clk    (ram_clk),
    .test_en(test_en),
    .read   (read),
    .write  (write_lo),
    .addr   (cmd_addr),
    .din    ({2{cmd_data}}),
    .mask   (mask_lo),
    .dout   (dout_lo)
  );

  // valid bits, E1 to E12
  logic [LANE_H_IN+2:0] valid;
  logic                 read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      read_done <= 1'b0;
    end else begin
      valid <= {valid[LANE_H_IN+1:0], cmd_valid};
      read_done <= read;
    end
  end

  assign col_valid = valid[LB_LAT-1];
  assign win_valid = valid[LANE_H_IN+2];

  // frame mask of the horizontal window, entry j at column cmd_col - 8 + j
  logic [TAPS-1:0] frame_mask;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      logic signed [10:0] column;

      column = 11'(cmd_col) - 11'sd8 + 11'(j);
      frame_mask[j] = (column >= 11'sd0) && (column < $signed({2'b00, cfg_width}));
    end
  end

  // E1: command fields
  // The fields hold for a whole row. With LOAD_ON_CHANGE their stages load only when a field changes; a
  // buffer whose tag changes every column leaves it off, as the compare would then never close the gate.
  logic [3:0]      rot_base_e1;
  logic [TAPS-1:0] row_mask_e1;
  logic [TAGW-1:0] tag_e1;
  logic [TAPS-1:0] frame_mask_e1;
  logic            e1_load;
  logic            gclk_e1;

  assign e1_load = cmd_valid && (!LOAD_ON_CHANGE
    || {cmd_rot_base, cmd_row_mask, frame_mask} != {rot_base_e1, row_mask_e1, frame_mask_e1});

  asw_clock_gate u_cg_e1 (
    .clk    (clk),
    .enable (e1_load),
    .test_en(test_en),
    .gclk   (gclk_e1)
  );

  always_ff @(posedge gclk_e1) begin
    rot_base_e1 <= cmd_rot_base;
    row_mask_e1 <= cmd_row_mask;
    tag_e1 <= cmd_tag;
    frame_mask_e1 <= frame_mask;
  end

  // E2: read capture, with nothing between the macro outputs and the flops
  // The capture gates take the memories' own clock, so that the layout can branch them off the tree
  // together with the macros' clock pins and the read path shares that clock path (specification, section
  // Speed grades). clk is ram_clk gated by datapath_en, so the datapath enable joins the read enable here:
  // the capture flops load in exactly the cycles in which a gate on clk with read_done alone loads them.
  logic [39:0] capture_a;
  logic [39:0] capture_b;
  logic        capture_load;
  logic        gclk_capture_a;
  logic        gclk_capture_b;

  assign capture_load = read_done & datapath_en;

  asw_clock_gate u_cg_capture_a (
    .clk    (ram_clk),
    .enable (capture_load),
    .test_en(test_en),
    .gclk   (gclk_capture_a)
  );

  asw_clock_gate u_cg_capture_b (
    .clk    (ram_clk),
    .enable (capture_load),
    .test_en(test_en),
    .gclk   (gclk_capture_b)
  );

  always_ff @(posedge gclk_capture_a) begin
    capture_a <= dout_hi[39:0];
  end

  always_ff @(posedge gclk_capture_b) begin
    capture_b <= {dout_lo, dout_hi[63:40]};
  end

  logic [3:0]      rot_base_e2;
  logic [TAPS-1:0] row_mask_e2;
  logic [TAGW-1:0] tag_e2;
  logic [TAPS-1:0] frame_mask_e2;
  logic            e2_load;
  logic            gclk_e2;

  assign e2_load = valid[0] && (!LOAD_ON_CHANGE
    || {rot_base_e1, row_mask_e1, frame_mask_e1} != {rot_base_e2, row_mask_e2, frame_mask_e2});

  asw_clock_gate u_cg_e2 (
    .clk    (clk),
    .enable (e2_load),
    .test_en(test_en),
    .gclk   (gclk_e2)
  );

  always_ff @(posedge gclk_e2) begin
    rot_base_e2 <= rot_base_e1;
    row_mask_e2 <= row_mask_e1;
    tag_e2 <= tag_e1;
    frame_mask_e2 <= frame_mask_e1;
  end

  // E3: row rotation, tap i from slot (rot_base + i) mod 10
  logic [255:0]        slots;
  logic [PIX_BITS-1:0] rotated;

  // Slots past 9 read as zero, so that a base out of range selects a defined value.
  always_comb begin
    slots = {176'd0, capture_b, capture_a};
    for (int i = 0; i < TAPS; i++) begin
      logic [4:0] slot;

      slot = 5'(rot_base_e2) + 5'(i);
      if (slot >= 5'(SLOTS)) begin
        slot = slot - 5'(SLOTS);
      end
      rotated[8*i +: 8] = slots[8*slot +: 8];
    end
  end

  localparam int HALF = PIX_BITS / 2;

  logic [HALF-1:0] col_pix_lo;
  logic [HALF-1:0] col_pix_hi;
  logic [TAPS-1:0] frame_mask_e3;
  logic            e3_side_load;
  logic            gclk_e3_lo;
  logic            gclk_e3_hi;
  logic            gclk_e3_side;

  assign e3_side_load = valid[1] && (!LOAD_ON_CHANGE
    || {row_mask_e2, frame_mask_e2} != {col_mask, frame_mask_e3});

  asw_clock_gate u_cg_e3_lo (
    .clk    (clk),
    .enable (valid[1]),
    .test_en(test_en),
    .gclk   (gclk_e3_lo)
  );

  asw_clock_gate u_cg_e3_hi (
    .clk    (clk),
    .enable (valid[1]),
    .test_en(test_en),
    .gclk   (gclk_e3_hi)
  );

  asw_clock_gate u_cg_e3_side (
    .clk    (clk),
    .enable (e3_side_load),
    .test_en(test_en),
    .gclk   (gclk_e3_side)
  );

  always_ff @(posedge gclk_e3_lo) begin
    col_pix_lo <= rotated[HALF-1:0];
  end

  always_ff @(posedge gclk_e3_hi) begin
    col_pix_hi <= rotated[PIX_BITS-1:HALF];
  end

  assign col_pix = {col_pix_hi, col_pix_lo};

  always_ff @(posedge gclk_e3_side) begin
    col_mask <= row_mask_e2;
    col_tag <= tag_e2;
    frame_mask_e3 <= frame_mask_e2;
  end

  // centre pixel and frame mask, E4 to E11
  for (genvar s = 0; s < WIN_STAGES; s++) begin : g_delay
    logic [7:0]      pix_in;
    logic [TAPS-1:0] mask_in;
    logic [7:0]      pix;
    logic [TAPS-1:0] mask;
    logic            gclk;

    if (s == 0) begin : g_first
      assign pix_in = col_pix[8*CENTRE +: 8];
      assign mask_in = frame_mask_e3;
    end else begin : g_next
      assign pix_in = g_delay[s-1].pix;
      assign mask_in = g_delay[s-1].mask;
    end

    asw_clock_gate u_cg (
      .clk    (clk),
      .enable (valid[LB_LAT-1+s]),
      .test_en(test_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      pix <= pix_in;
      mask <= mask_in;
    end
  end

  // E12: horizontal window, entry 8 newest
  logic [31:0] win_old;
  logic [39:0] win_new;
  logic        gclk_win_old;
  logic        gclk_win_new;

  asw_clock_gate u_cg_win_old (
    .clk    (clk),
    .enable (valid[LANE_H_IN+1]),
    .test_en(test_en),
    .gclk   (gclk_win_old)
  );

  asw_clock_gate u_cg_win_new (
    .clk    (clk),
    .enable (valid[LANE_H_IN+1]),
    .test_en(test_en),
    .gclk   (gclk_win_new)
  );

  always_ff @(posedge gclk_win_old) begin
    win_old <= {win_new[7:0], win_old[31:8]};
    win_mask <= g_delay[WIN_STAGES-1].mask;
  end

  always_ff @(posedge gclk_win_new) begin
    win_new <= {g_delay[WIN_STAGES-1].pix, win_new[39:8]};
  end

  assign win_pix = {win_new, win_old};

endmodule

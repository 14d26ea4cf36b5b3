module asw_lane
  import asw_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 2,
  parameter bit HAS_NEXT = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [8:0]             cfg_width,
  input  logic [5:0]             cfg_range,
  input  logic                   in_valid,
  input  tag_t                   in_tag,
  input  logic [PIX_BITS-1:0]    in_ref_pix,
  input  logic [WEIGHT_BITS-1:0] in_ref_weight,
  input  logic [PIX_BITS-1:0]    in_tgt_pix,
  input  logic [WEIGHT_BITS-1:0] in_tgt_weight,
  input  logic [WEIGHT_BITS-1:0] in_href_weight,
  input  logic [WEIGHT_BITS-1:0] in_htgt_weight,
  output logic [PIX_BITS-1:0]    next_tgt_pix,
  output logic [WEIGHT_BITS-1:0] next_tgt_weight,
  output logic [WEIGHT_BITS-1:0] next_htgt_weight,
  output logic                   out_valid,
  output tag_t                   out_tag,
  output logic [9:0]             out_cost,
  output logic                   out_cand
);

  localparam int GROUPS = TAPS / 3;

  // disparity and column flags
  logic [9:0] disparity;
  logic [9:0] column;
  logic       active;
  logic       in_frame;
  logic       candidate;
  logic       work;

  always_comb begin
    disparity = 10'(in_tag.pass) * 10'(LANES) + 10'(LANE);
    column = {1'b0, in_tag.col};
    active = (LANE == 0) || (disparity < {4'b0, cfg_range});
    in_frame = (column >= disparity) && (in_tag.col < cfg_width);
    candidate = active && (column >= disparity + 10'd4) && (column <= {1'b0, cfg_width} + 10'd3);
    work = in_valid && active;
  end

  // column tag and valid, E6 to E22
  logic [LANE_LAT-1:0] col_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= '0;
    end else begin
      col_valid <= {col_valid[LANE_LAT-2:0], in_valid};
    end
  end

  for (genvar s = 0; s < LANE_LAT; s++) begin : g_col
    tag_t tag_in;
    logic cand_in;
    logic enable;
    tag_t tag;
    logic cand;
    logic gclk;

    if (s == 0) begin : g_first
      assign tag_in = in_tag;
      assign cand_in = candidate;
      assign enable = in_valid;
    end else begin : g_next
      assign tag_in = g_col[s-1].tag;
      assign cand_in = g_col[s-1].cand;
      assign enable = col_valid[s-1];
    end

    logic load;

    // only the first lane's tag reaches the winner
    // A later lane holds the candidate flag alone, which changes only at the edge columns of a pass, so its
    // gate opens only when the flag does.
    if (LANE == 0) begin : g_tag
      assign load = enable;

      always_ff @(posedge gclk) begin
        tag <= tag_in;
      end
    end else begin : g_no_tag
      assign load = enable && cand_in != cand;
      assign tag = '0;
    end

    asw_clock_gate u_cg (
      .clk    (clk),
      .enable (load),
      .test_en(test_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      cand <= cand_in;
    end
  end

  assign out_valid = col_valid[LANE_LAT-1];
  assign out_tag = g_col[LANE_LAT-1].tag;
  assign out_cand = g_col[LANE_LAT-1].cand;

  // target data for the next lane, one valid column later
  if (HAS_NEXT) begin : g_next_lane
    logic gclk_pix_lo;
    logic gclk_pix_hi;
    logic gclk_weight;
    logic gclk_hweight;

    asw_clock_gate u_cg_pix_lo (
      .clk    (clk),
      .enable (in_valid),
      .test_en(test_en),
      .gclk   (gclk_pix_lo)
    );

    asw_clock_gate u_cg_pix_hi (
      .clk    (clk),
      .enable (in_valid),
      .test_en(test_en),
      .gclk   (gclk_pix_hi)
    );

    asw_clock_gate u_cg_weight (
      .clk    (clk),
      .enable (in_valid),
      .test_en(test_en),
      .gclk   (gclk_weight)
    );

    asw_clock_gate u_cg_hweight (
      .clk    (clk),
      .enable (col_valid[LANE_H_IN-1]),
      .test_en(test_en),
      .gclk   (gclk_hweight)
    );

    logic [PIX_BITS/2-1:0] pix_lo;
    logic [PIX_BITS/2-1:0] pix_hi;

    always_ff @(posedge gclk_pix_lo) begin
      pix_lo <= in_tgt_pix[PIX_BITS/2-1:0];
    end

    always_ff @(posedge gclk_pix_hi) begin
      pix_hi <= in_tgt_pix[PIX_BITS-1:PIX_BITS/2];
    end

    always_ff @(posedge gclk_weight) begin
      next_tgt_weight <= in_tgt_weight;
    end

    always_ff @(posedge gclk_hweight) begin
      next_htgt_weight <= in_htgt_weight;
    end

    assign next_tgt_pix = {pix_hi, pix_lo};
  end else begin : g_last_lane
    assign next_tgt_pix = '0;
    assign next_tgt_weight = '0;
    assign next_htgt_weight = '0;
  end

  // work valid of the arithmetic stages
  logic v_weight_valid;
  logic v_part_valid;
  logic v_sum_valid;
  logic v_quot_valid;
  logic h_window_valid;
  logic h_weight_valid;
  logic h_part_valid;
  logic h_sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_weight_valid <= 1'b0;
      v_part_valid <= 1'b0;
      v_sum_valid <= 1'b0;
      h_window_valid <= 1'b0;
      h_weight_valid <= 1'b0;
      h_part_valid <= 1'b0;
      h_sum_valid <= 1'b0;
    end else begin
      v_weight_valid <= work;
      v_part_valid <= v_weight_valid;
      v_sum_valid <= v_part_valid;
      h_window_valid <= v_quot_valid;
      h_weight_valid <= h_window_valid;
      h_part_valid <= h_weight_valid;
      h_sum_valid <= h_part_valid;
    end
  end

  // operand isolation
  // A lane beyond the range feeds zeros to the products and differences in front of its operand registers.
  // Each select is open whenever its registers load (on work, or on h_window_valid, which trails active by
  // the lane's pipeline), so no register ever takes an isolated value.
  logic [PIX_BITS-1:0]    isolated_ref_pix;
  logic [WEIGHT_BITS-1:0] isolated_ref_weight;
  logic [PIX_BITS-1:0]    isolated_tgt_pix;
  logic [WEIGHT_BITS-1:0] isolated_tgt_weight;
  logic [WEIGHT_BITS-1:0] isolated_href_weight;
  logic [WEIGHT_BITS-1:0] isolated_htgt_weight;

  if (LANE > 0) begin : g_isolate
    logic vertical_open;
    logic horizontal_open;

    assign vertical_open = active;
    assign horizontal_open = active || h_window_valid;

    asw_isolate #(
      .WIDTH(PIX_BITS)
    ) u_isolate_ref_pix (
      .enable  (vertical_open),
      .in_data (in_ref_pix),
      .out_data(isolated_ref_pix)
    );

    asw_isolate #(
      .WIDTH(WEIGHT_BITS)
    ) u_isolate_ref_weight (
      .enable  (vertical_open),
      .in_data (in_ref_weight),
      .out_data(isolated_ref_weight)
    );

    asw_isolate #(
      .WIDTH(PIX_BITS)
    ) u_isolate_tgt_pix (
      .enable  (vertical_open),
      .in_data (in_tgt_pix),
      .out_data(isolated_tgt_pix)
    );

    asw_isolate #(
      .WIDTH(WEIGHT_BITS)
    ) u_isolate_tgt_weight (
      .enable  (vertical_open),
      .in_data (in_tgt_weight),
      .out_data(isolated_tgt_weight)
    );

    asw_isolate #(
      .WIDTH(WEIGHT_BITS)
    ) u_isolate_href_weight (
      .enable  (horizontal_open),
      .in_data (in_href_weight),
      .out_data(isolated_href_weight)
    );

    asw_isolate #(
      .WIDTH(WEIGHT_BITS)
    ) u_isolate_htgt_weight (
      .enable  (horizontal_open),
      .in_data (in_htgt_weight),
      .out_data(isolated_htgt_weight)
    );
  end else begin : g_always_active
    assign isolated_ref_pix = in_ref_pix;
    assign isolated_ref_weight = in_ref_weight;
    assign isolated_tgt_pix = in_tgt_pix;
    assign isolated_tgt_weight = in_tgt_weight;
    assign isolated_href_weight = in_href_weight;
    assign isolated_htgt_weight = in_htgt_weight;
  end

  // vertical pass, three taps a group
  for (genvar g = 0; g < GROUPS; g++) begin : g_vert
    logic [11:0] weight_next;
    logic [17:0] cost_next;
    logic [11:0] weight;
    logic [17:0] cost;
    logic [11:0] num_part;
    logic [5:0]  den_part;
    logic        gclk_weight;
    logic        gclk_part;

    always_comb begin
      for (int t = 0; t < 3; t++) begin
        logic [3:0] ref_weight;
        logic [3:0] tgt_weight;
        logic [7:0] product;
        logic [7:0] ref_pix;
        logic [7:0] tgt_pix;
        logic [7:0] diff;

        ref_weight = isolated_ref_weight[4*(3*g+t) +: 4];
        tgt_weight = isolated_tgt_weight[4*(3*g+t) +: 4];
        product = ref_weight * tgt_weight;
        weight_next[4*t +: 4] = in_frame ? product[7:4] : 4'd0;

        ref_pix = isolated_ref_pix[8*(3*g+t) +: 8];
        tgt_pix = isolated_tgt_pix[8*(3*g+t) +: 8];
        diff = (ref_pix >= tgt_pix) ? ref_pix - tgt_pix : tgt_pix - ref_pix;

        // a tap without weight passes a zero cost, so pixels never written leave no unknowns
        if (weight_next[4*t +: 4] == 4'd0) begin
          cost_next[6*t +: 6] = 6'd0;
        end else begin
          cost_next[6*t +: 6] = (diff > 8'd63) ? 6'd63 : diff[5:0];
        end
      end
    end

    // A group whose taps all lack a weight operand, or a column out of the frame, gives zeros, which the
    // operand register skips once it holds them.
    logic [2:0] weighted;
    logic       weight_load;
    logic       part_load;

    for (genvar t = 0; t < 3; t++) begin : g_weighted
      assign weighted[t] = in_ref_weight[4*(3*g+t) +: 4] != 4'd0 && in_tgt_weight[4*(3*g+t) +: 4] != 4'd0;
    end

    assign weight_load = work && ((in_frame && weighted != 3'd0) || weight != 12'd0 || cost != 18'd0);
    assign part_load = v_weight_valid && (weight != 12'd0 || num_part != 12'd0 || den_part != 6'd0);

    // This enable adds a short range compare to a register output. It keeps a lane beyond the range
    // from loading any operand, and the horizontal window then holds still too.
    asw_clock_gate u_cg_weight (
      .clk    (clk),
      .enable (weight_load),
      .test_en(test_en),
      .gclk   (gclk_weight)
    );

    always_ff @(posedge gclk_weight) begin
      weight <= weight_next;
      cost <= cost_next;
    end

    asw_clock_gate u_cg_part (
      .clk    (clk),
      .enable (part_load),
      .test_en(test_en),
      .gclk   (gclk_part)
    );

    always_ff @(posedge gclk_part) begin
      num_part <= 12'(weight[3:0] * cost[5:0]) + 12'(weight[7:4] * cost[11:6]) + 12'(weight[11:8] * cost[17:12]);
      den_part <= 6'(weight[3:0]) + 6'(weight[7:4]) + 6'(weight[11:8]);
    end
  end

  logic [12:0] v_num;
  logic [6:0]  v_den;
  logic        gclk_v_sum;

  asw_clock_gate u_cg_v_sum (
    .clk    (clk),
    .enable (v_part_valid),
    .test_en(test_en),
    .gclk   (gclk_v_sum)
  );

  always_ff @(posedge gclk_v_sum) begin
    v_num <= 13'(g_vert[0].num_part) + 13'(g_vert[1].num_part) + 13'(g_vert[2].num_part);
    v_den <= 7'(g_vert[0].den_part) + 7'(g_vert[1].den_part) + 7'(g_vert[2].den_part);
  end

  // V = 16 N / D
  logic [9:0] v_quot;
  logic       v_unused_tag;

  asw_div #(
    .NW(17),
    .DW(7),
    .QW(10),
    .TW(1)
  ) u_div_v (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .in_valid (v_sum_valid),
    .in_num   ({v_num, 4'b0000}),
    .in_den   (v_den),
    .in_tag   (1'b0),
    .out_valid(v_quot_valid),
    .out_quot (v_quot),
    .out_tag  (v_unused_tag)
  );

  // horizontal window of V, entry 8 newest, and the horizontal pass, three taps a group
  for (genvar g = 0; g < GROUPS; g++) begin : g_horz
    logic [29:0] window_next;
    logic [29:0] window;
    logic [11:0] weight_next;
    logic [11:0] weight;
    logic [29:0] cost;
    logic [15:0] num_part;
    logic [5:0]  den_part;
    logic        gclk_window;
    logic        gclk_weight;
    logic        gclk_part;

    if (g == GROUPS - 1) begin : g_newest
      assign window_next = {v_quot, window[29:10]};
    end else begin : g_older
      assign window_next = {g_horz[g+1].window[9:0], window[29:10]};
    end

    asw_clock_gate u_cg_window (
      .clk    (clk),
      .enable (v_quot_valid),
      .test_en(test_en),
      .gclk   (gclk_window)
    );

    always_ff @(posedge gclk_window) begin
      window <= window_next;
    end

    logic [29:0] cost_next;

    always_comb begin
      for (int t = 0; t < 3; t++) begin
        logic [7:0] product;

        product = isolated_href_weight[4*(3*g+t) +: 4] * isolated_htgt_weight[4*(3*g+t) +: 4];
        weight_next[4*t +: 4] = product[7:4];
        cost_next[10*t +: 10] = (product[7:4] == 4'd0) ? 10'd0 : window[10*t +: 10];
      end
    end

    // a group whose taps all lack a weight operand gives zeros, which the operand register skips once it holds them
    logic [2:0] weighted;
    logic       weight_load;
    logic       part_load;

    for (genvar t = 0; t < 3; t++) begin : g_weighted
      assign weighted[t] = in_href_weight[4*(3*g+t) +: 4] != 4'd0 && in_htgt_weight[4*(3*g+t) +: 4] != 4'd0;
    end

    assign weight_load = h_window_valid && (weighted != 3'd0 || weight != 12'd0 || cost != 30'd0);
    assign part_load = h_weight_valid && (weight != 12'd0 || num_part != 16'd0 || den_part != 6'd0);

    // the window is copied because the next column can shift it one cycle later
    asw_clock_gate u_cg_weight (
      .clk    (clk),
      .enable (weight_load),
      .test_en(test_en),
      .gclk   (gclk_weight)
    );

    always_ff @(posedge gclk_weight) begin
      weight <= weight_next;
      cost <= cost_next;
    end

    asw_clock_gate u_cg_part (
      .clk    (clk),
      .enable (part_load),
      .test_en(test_en),
      .gclk   (gclk_part)
    );

    always_ff @(posedge gclk_part) begin
      num_part <= 16'(weight[3:0] * cost[9:0]) + 16'(weight[7:4] * cost[19:10]) + 16'(weight[11:8] * cost[29:20]);
      den_part <= 6'(weight[3:0]) + 6'(weight[7:4]) + 6'(weight[11:8]);
    end
  end

  logic [16:0] h_num;
  logic [6:0]  h_den;
  logic        gclk_h_sum;

  asw_clock_gate u_cg_h_sum (
    .clk    (clk),
    .enable (h_part_valid),
    .test_en(test_en),
    .gclk   (gclk_h_sum)
  );

  always_ff @(posedge gclk_h_sum) begin
    h_num <= 17'(g_horz[0].num_part) + 17'(g_horz[1].num_part) + 17'(g_horz[2].num_part);
    h_den <= 7'(g_horz[0].den_part) + 7'(g_horz[1].den_part) + 7'(g_horz[2].den_part);
  end

  // H = N / D
  logic h_unused_valid;
  logic h_unused_tag;

  asw_div #(
    .NW(17),
    .DW(7),
    .QW(10),
    .TW(1)
  ) u_div_h (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .in_valid (h_sum_valid),
    .in_num   (h_num),
    .in_den   (h_den),
    .in_tag   (1'b0),
    .out_valid(h_unused_valid),
    .out_quot (out_cost),
    .out_tag  (h_unused_tag)
  );

endmodule

module asw_winner
  import asw_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic [8:0]         cfg_width,
  input  logic               in_valid,
  input  tag_t               in_tag,
  input  logic [LANES*10-1:0] in_cost,
  input  logic [LANES-1:0]   in_cand,
  output logic               row_done,
  input  logic               ro_read,
  input  logic [8:0]         ro_addr,
  output logic               ro_data_valid,
  output logic [14:0]        ro_data
);

  localparam logic [4:0] LANE_STEP = 5'(LANES);

  // lane select
  logic [9:0] lane_cost;
  logic [4:0] lane_index;
  logic       lane_found;
  logic       in_window;
  logic       pass_read;

  always_comb begin
    lane_cost = in_cost[9:0];
    lane_index = 5'd0;
    lane_found = in_cand[0];
    for (int l = 1; l < LANES; l++) begin
      if (in_cand[l] && (!lane_found || in_cost[l*10 +: 10] < lane_cost)) begin
        lane_cost = in_cost[l*10 +: 10];
        lane_index = 5'(l);
      end
      lane_found = lane_found || in_cand[l];
    end
  end

  assign in_window = in_tag.col >= 9'd4;
  assign pass_read = in_valid && in_window && !in_tag.first;

  // e23: best of the lanes, port a address
  logic       valid_23;
  logic       read_a;
  logic       addr_gclk;
  logic [8:0] addr_a;
  logic       gclk_23;
  logic [9:0] cost_23;
  logic [4:0] disp_23;
  logic       found_23;
  logic [8:0] x_23;
  logic       first_23;
  logic       last_23;
  logic       eol_23;

  asw_clock_gate u_cg_addr (
    .clk    (clk),
    .enable (ro_read || in_valid),
    .test_en(test_en),
    .gclk   (addr_gclk)
  );

  always_ff @(posedge addr_gclk) begin
    addr_a <= ro_read ? ro_addr : in_tag.col - 9'd4;
  end

  asw_clock_gate u_cg_23 (
    .clk    (clk),
    .enable (in_valid),
    .test_en(test_en),
    .gclk   (gclk_23)
  );

  always_ff @(posedge gclk_23) begin
    cost_23 <= lane_cost;
    disp_23 <= in_tag.pass * LANE_STEP + lane_index;
    found_23 <= lane_found;
    x_23 <= in_tag.col - 9'd4;
    first_23 <= in_tag.first;
    last_23 <= in_tag.last;
    eol_23 <= in_tag.col == cfg_width + 9'd3;
  end

  // e24: the macro reads
  logic       valid_24;
  logic       read_a_24;
  logic       gclk_24;
  logic [9:0] cost_24;
  logic [4:0] disp_24;
  logic       found_24;
  logic [8:0] x_24;
  logic       first_24;
  logic       last_24;
  logic       eol_24;

  asw_clock_gate u_cg_24 (
    .clk    (clk),
    .enable (valid_23),
    .test_en(test_en),
    .gclk   (gclk_24)
  );

  always_ff @(posedge gclk_24) begin
    cost_24 <= cost_23;
    disp_24 <= disp_23;
    found_24 <= found_23;
    x_24 <= x_23;
    first_24 <= first_23;
    last_24 <= last_23;
    eol_24 <= eol_23;
  end

  // e25: read capture, straight from the macro's outputs
  logic        valid_25;
  logic        capture_gclk;
  logic [14:0] stored;

  // bit 15 of an entry is written as 0 and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        gclk_25;
  logic [9:0]  cost_25;
  logic [4:0]  disp_25;
  logic        found_25;
  logic [8:0]  x_25;
  logic        first_25;
  logic        last_25;
  logic        eol_25;

  asw_clock_gate u_cg_capture (
    .clk    (clk),
    .enable (read_a_24),
    .test_en(test_en),
    .gclk   (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    stored <= read_data[14:0];
  end

  asw_clock_gate u_cg_25 (
    .clk    (clk),
    .enable (valid_24),
    .test_en(test_en),
    .gclk   (gclk_25)
  );

  always_ff @(posedge gclk_25) begin
    cost_25 <= cost_24;
    disp_25 <= disp_24;
    found_25 <= found_24;
    x_25 <= x_24;
    first_25 <= first_24;
    last_25 <= last_24;
    eol_25 <= eol_24;
  end

  // e26: compare and port b write; ties keep the stored entry, which has the lower disparity
  logic        replace;
  logic        write_b;
  logic        write_gclk;
  logic [8:0]  addr_b;
  logic [14:0] data_b;
  logic        last_b;
  logic        eol_b;

  assign replace = first_25 || (found_25 && cost_25 < stored[14:5]);

  asw_clock_gate u_cg_write (
    .clk    (clk),
    .enable (valid_25),
    .test_en(test_en),
    .gclk   (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    addr_b <= x_25;
    data_b <= replace ? {cost_25, disp_25} : stored;
    last_b <= last_25;
    eol_b <= eol_25;
  end

  // valid bits and read-out timing
  logic ro_read_23;
  logic ro_read_24;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_23 <= 1'b0;
      valid_24 <= 1'b0;
      valid_25 <= 1'b0;
      write_b <= 1'b0;
      read_a <= 1'b0;
      read_a_24 <= 1'b0;
      ro_read_23 <= 1'b0;
      ro_read_24 <= 1'b0;
      ro_data_valid <= 1'b0;
      row_done <= 1'b0;
    end else begin
      valid_23 <= in_valid && in_window;
      valid_24 <= valid_23;
      valid_25 <= valid_24;
      write_b <= valid_25;
      read_a <= ro_read || pass_read;
      read_a_24 <= read_a;
      ro_read_23 <= ro_read;
      ro_read_24 <= ro_read_23;
      ro_data_valid <= ro_read_24;
      row_done <= write_b && last_b && eol_b;
    end
  end

  assign ro_data = stored;

  asw_sram_win u_ram (
    .clk       (clk),
    .test_en   (test_en),
    .read      (read_a),
    .read_addr (addr_a),
    .read_data (read_data),
    .write     (write_b),
    .write_addr(addr_b),
    .write_data({1'b0, data_b})
  );

  // checks
  // live from the first reset on, because before it the state is arbitrary
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // port a has one user a cycle, and the two ports never meet on one address
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(ro_read && pass_read))
        else $error("read-out and pass read on port A in one cycle");
      assert (!(read_a && write_b && addr_a == addr_b))
        else $error("ports A and B on address %0d in one cycle", addr_a);
    end
  end
`endif

endmodule

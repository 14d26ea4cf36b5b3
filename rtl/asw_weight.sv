module asw_weight
  import asw_pkg::*;
#(
  parameter int TAGW = 1,
  parameter bit PASS_PIX = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [63:0]            lut,
  input  logic [2:0]             shift,
  input  logic [19:0]            offset,
  input  logic                   in_valid,
  input  logic [PIX_BITS-1:0]    in_pix,
  input  logic [TAPS-1:0]        in_mask,
  input  logic [TAGW-1:0]        in_tag,
  output logic                   out_valid,
  output logic [WEIGHT_BITS-1:0] out_weight,
  output logic [PIX_BITS-1:0]    out_pix,
  output logic [TAGW-1:0]        out_tag
);

  localparam int CENTRE = TAPS / 2;

  // valid bits
  logic index_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      index_valid <= in_valid;
      out_valid <= index_valid;
    end
  end

  // table index of each tap
  logic [WEIGHT_BITS-1:0] index_next;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      logic [8:0] up;
      logic [8:0] down;
      logic [7:0] diff;
      logic [7:0] scaled;
      logic [4:0] sum;
      int         distance;

      up = {1'b0, in_pix[8*i +: 8]} - {1'b0, in_pix[8*CENTRE +: 8]};
      down = {1'b0, in_pix[8*CENTRE +: 8]} - {1'b0, in_pix[8*i +: 8]};
      diff = up[8] ? down[7:0] : up[7:0];
      scaled = diff >> shift;
      distance = (i >= CENTRE) ? i - CENTRE : CENTRE - i;
      sum = {1'b0, scaled[3:0]} + {1'b0, offset[4*distance +: 4]};
      index_next[4*i +: 4] = (scaled[7:4] != 4'd0 || sum[4]) ? 4'd15 : sum[3:0];
    end
  end

  logic [WEIGHT_BITS-1:0] index;
  logic [TAPS-1:0]        mask;
  logic [TAGW-1:0]        index_tag;
  logic                   gclk_index;

  asw_clock_gate u_cg_index (
    .clk    (clk),
    .enable (in_valid),
    .test_en(test_en),
    .gclk   (gclk_index)
  );

  always_ff @(posedge gclk_index) begin
    index <= index_next;
    mask <= in_mask;
    index_tag <= in_tag;
  end

  // table look-up
  logic [WEIGHT_BITS-1:0] weight_next;
  logic                   gclk_weight;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      weight_next[4*i +: 4] = mask[i] ? lut[4*index[4*i +: 4] +: 4] : 4'd0;
    end
  end

  asw_clock_gate u_cg_weight (
    .clk    (clk),
    .enable (index_valid),
    .test_en(test_en),
    .gclk   (gclk_weight)
  );

  always_ff @(posedge gclk_weight) begin
    out_weight <= weight_next;
    out_tag <= index_tag;
  end

  // pixels alongside, in two halves a stage
  if (PASS_PIX) begin : g_pix
    localparam int HALF = PIX_BITS / 2;

    logic [HALF-1:0] index_pix_lo;
    logic [HALF-1:0] index_pix_hi;
    logic [HALF-1:0] out_pix_lo;
    logic [HALF-1:0] out_pix_hi;
    logic            gclk_index_lo;
    logic            gclk_index_hi;
    logic            gclk_out_lo;
    logic            gclk_out_hi;

    asw_clock_gate u_cg_index_lo (
      .clk    (clk),
      .enable (in_valid),
      .test_en(test_en),
      .gclk   (gclk_index_lo)
    );

    asw_clock_gate u_cg_index_hi (
      .clk    (clk),
      .enable (in_valid),
      .test_en(test_en),
      .gclk   (gclk_index_hi)
    );

    asw_clock_gate u_cg_out_lo (
      .clk    (clk),
      .enable (index_valid),
      .test_en(test_en),
      .gclk   (gclk_out_lo)
    );

    asw_clock_gate u_cg_out_hi (
      .clk    (clk),
      .enable (index_valid),
      .test_en(test_en),
      .gclk   (gclk_out_hi)
    );

    always_ff @(posedge gclk_index_lo) begin
      index_pix_lo <= in_pix[HALF-1:0];
    end

    always_ff @(posedge gclk_index_hi) begin
      index_pix_hi <= in_pix[PIX_BITS-1:HALF];
    end

    always_ff @(posedge gclk_out_lo) begin
      out_pix_lo <= index_pix_lo;
    end

    always_ff @(posedge gclk_out_hi) begin
      out_pix_hi <= index_pix_hi;
    end

    assign out_pix = {out_pix_hi, out_pix_lo};
  end else begin : g_no_pix
    assign out_pix = '0;
  end

endmodule

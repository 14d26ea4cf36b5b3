module asw_div #(
  parameter int NW = 17,
  parameter int DW = 7,
  parameter int QW = 10,
  parameter int TW = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  logic          in_valid,
  input  logic [NW-1:0] in_num,
  input  logic [DW-1:0] in_den,
  input  logic [TW-1:0] in_tag,
  output logic          out_valid,
  output logic [QW-1:0] out_quot,
  output logic [TW-1:0] out_tag
);

  localparam int STAGES = QW / 2;

  // valid chain
  logic [STAGES-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

  // The remainder is kept to DW bits because the caller keeps the quotient below 2**QW, so the upper
  // dividend bits start below the divisor. A zero divisor passes every comparison and gives all ones,
  // which is the defined result, so it needs no flag.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && in_valid && in_den != '0) begin
      assert (in_num[NW-1:QW] < in_den);
    end
  end
`endif

  // restoring stages
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [DW-1:0] rem_in;
    logic [QW-1:0] shifter_in;
    logic [DW-1:0] den_in;
    logic [TW-1:0] tag_in;
    logic          enable;
    logic [DW+1:0] partial;
    logic [DW+2:0] diff_one;
    logic [DW+2:0] diff_two;
    logic [DW+2:0] diff_three;
    logic [1:0]    quot;
    logic [QW-1:0] shifter_out;
    logic          gclk;

    if (s == 0) begin : g_first
      assign rem_in = in_num[NW-1:QW];
      assign shifter_in = in_num[QW-1:0];
      assign den_in = in_den;
      assign tag_in = in_tag;
      assign enable = in_valid;
    end else begin : g_next
      assign rem_in = g_stage[s-1].g_mid.rem;
      assign shifter_in = g_stage[s-1].g_mid.shifter;
      assign den_in = g_stage[s-1].g_mid.den;
      assign tag_in = g_stage[s-1].g_mid.tag;
      assign enable = valid[s-1];
    end

    // Both quotient bits come from one comparison against one, two and three divisors, so that a stage
    // holds a single subtraction in depth instead of two in series.
    always_comb begin
      partial = {rem_in, shifter_in[QW-1:QW-2]};
      diff_one = {1'b0, partial} - {3'b000, den_in};
      diff_two = {1'b0, partial} - {2'b00, den_in, 1'b0};
      diff_three = {1'b0, partial} - {3'b000, den_in} - {2'b00, den_in, 1'b0};
      if (!diff_three[DW+2]) begin
        quot = 2'd3;
      end else if (!diff_two[DW+2]) begin
        quot = 2'd2;
      end else if (!diff_one[DW+2]) begin
        quot = 2'd1;
      end else begin
        quot = 2'd0;
      end
      shifter_out = {shifter_in[QW-3:0], quot};
    end

    asw_clock_gate u_cg (
      .clk    (clk),
      .enable (enable),
      .test_en(test_en),
      .gclk   (gclk)
    );

    if (s < STAGES - 1) begin : g_mid
      logic [DW-1:0] rem;
      logic [QW-1:0] shifter;
      logic [DW-1:0] den;
      logic [TW-1:0] tag;
      logic [DW-1:0] rem_out;

      always_comb begin
        case (quot)
          2'd3: rem_out = diff_three[DW-1:0];
          2'd2: rem_out = diff_two[DW-1:0];
          2'd1: rem_out = diff_one[DW-1:0];
          default: rem_out = partial[DW-1:0];
        endcase
      end

      always_ff @(posedge gclk) begin
        rem <= rem_out;
        shifter <= shifter_out;
        den <= den_in;
        tag <= tag_in;
      end
    end else begin : g_last
      always_ff @(posedge gclk) begin
        out_quot <= shifter_out;
        out_tag <= tag_in;
      end
    end
  end

endmodule

module cutbank_asw (clk, rst_n, enable, d, q);
 input clk;
 input rst_n;
 input enable;
 input [3:0] d;
 output [3:0] q;

 wire gated_clk;
 wire leaf_clk;
 wire low;

 sg13g2_tielo \u_tie  (.L_LO(low));
 sg13g2_slgcp_1 \u_stage.u_cg.u_cg  (.GATE(enable),
    .SCE(low),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_buf_1 \u_stage.leaf  (.A(gated_clk),
    .X(leaf_clk));
 sg13g2_sdfrbpq_1 \u_stage.data[0]$_DFF_P_  (.Q(q[0]),
    .CLK(leaf_clk),
    .RESET_B(rst_n),
    .SCD(low),
    .D(d[0]),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_stage.data[1]$_DFF_P_  (.Q(q[1]),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(low),
    .D(d[1]),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_free.data[0]$_DFF_P_  (.Q(q[2]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(low),
    .D(d[2]),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_free.data[1]$_DFF_P_  (.Q(q[3]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(low),
    .D(d[3]),
    .SCE(low));
endmodule

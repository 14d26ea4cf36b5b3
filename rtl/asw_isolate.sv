module asw_isolate #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A(enable),
      .B(in_data[i]),
      .X(out_data[i])
    );
  end

endmodule

module sg13g2_and2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A & B;

endmodule

// function models of the kit's tie cells, which the RTL instantiates behind the REVISION wrapper
module sg13g2_tiehi (
  output wire L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output wire L_LO
);
  assign L_LO = 1'b0;
endmodule

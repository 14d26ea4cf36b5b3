// release number, read at REVISION: major in [7:4], minor in [3:0]
// Each bit comes from a tie cell of its own, which synthesis and the layout keep and leave out of
// optimization. A later number is then set in metal alone: the read logic of a bit is joined to a tie cell
// of the other value (interface document, section Revision).
module asw_revision #(
  parameter logic [7:0] VALUE = 8'h17
) (
  output logic [7:0] value
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (VALUE[i]) begin : g_tie
      sg13g2_tiehi u_tie (
        .L_HI(value[i])
      );
    end else begin : g_tie
      sg13g2_tielo u_tie (
        .L_LO(value[i])
      );
    end
  end

endmodule

module asw_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic synced_n;

  // both edges of the reset are timed, so the domain resets synchronously
  asw_sync u_sync (
    .clk(clk),
    .d  (rst_in_n),
    .q  (synced_n)
  );

  assign rst_out_n = scan_mode ? rst_in_n : synced_n;

endmodule

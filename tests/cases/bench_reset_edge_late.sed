/^  logic frame_done_seen;$/a\
  logic reset_late_n;\
\
  always_ff @(posedge clk) begin\
    reset_late_n <= rst_n;\
  end
/^  logic frame_done_seen;$/,/frame_done_seen <= 1'b0;/s/if (!rst_n) begin/if (!reset_late_n) begin/

s/if (rst_n \&\& reset_seen) begin/if (rst_n) begin/

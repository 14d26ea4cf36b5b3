s/end else if (status_clear\[1\] && !clear_missing_taken) begin/end else if (status_clear[1] \&\& !clear_missing_taken || !axi_rst_n) begin/

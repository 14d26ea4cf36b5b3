s/^  assign disp_out_valid = disp_valid \&\& core_rst_n;$/  assign disp_out_valid = disp_valid;/

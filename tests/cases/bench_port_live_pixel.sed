s/^  assign pix_in_ready = pix_ready \&\& core_rst_n;$/  assign pix_in_ready = pix_ready;/

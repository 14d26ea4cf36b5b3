0,/s_axi_bvalid <= 1'b0;/{/s_axi_bvalid <= 1'b0;/d}

s/^      sof_early <= 1'b0;$/      sof_early <= sof_early \&\& axi_rst_n;/

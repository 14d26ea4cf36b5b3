s/^  assign s_axi_arready = axi_arready \&\& axi_rst_n;$/  assign s_axi_arready = axi_arready;/
s/^  assign s_axi_rvalid = axi_rvalid \&\& axi_rst_n;$/  assign s_axi_rvalid = axi_rvalid;/

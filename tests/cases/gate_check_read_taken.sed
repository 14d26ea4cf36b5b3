# the read data gate also opens while a taken read waits
s/assign read_load = s_axi_arready && read_next != s_axi_rdata;/assign read_load = read_next != s_axi_rdata;/

# the read data gate misses a change of bit 0
s/assign read_load = s_axi_arready && read_next != s_axi_rdata;/assign read_load = s_axi_arready \&\& read_next[31:1] != s_axi_rdata[31:1];/

# the first capture gate loads on read_done alone, the second keeps the datapath enable
/u_cg_capture_a (/,/);/s/\.enable (capture_load)/.enable (read_done)/

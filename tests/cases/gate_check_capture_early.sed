# the capture gates open with the read command, a cycle before the macro outputs are valid
s/assign capture_load = read_done & datapath_en;/assign capture_load = read \& datapath_en;/

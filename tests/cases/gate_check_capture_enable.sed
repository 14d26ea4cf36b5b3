# the capture gates load on read_done alone, without the datapath enable
s/assign capture_load = read_done & datapath_en;/assign capture_load = read_done;/

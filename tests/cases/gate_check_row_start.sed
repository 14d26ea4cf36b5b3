# the row gate of the scheduler misses a frame's start
s/assign row_load = !rst_n || frame_start || (col_go \&\& row_end);/assign row_load = !rst_n || (col_go \&\& row_end);/

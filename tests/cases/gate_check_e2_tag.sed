# the second command stage compares its fields in both buffers, so the reference buffer's tag is left out
s/assign e2_load = valid\[0\] && (!LOAD_ON_CHANGE$/assign e2_load = valid[0] \&\& (1'b0/

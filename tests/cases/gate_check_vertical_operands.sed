# the vertical weight gate opens only to clear its registers, never for new operands
s/assign weight_load = work && ((in_frame && weighted != 3'd0) || weight != 12'd0 || cost != 18'd0);/assign weight_load = work \&\& (weight != 12'd0 || cost != 18'd0);/

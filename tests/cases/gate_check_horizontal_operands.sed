# the horizontal weight gate opens only to clear its registers, never for new operands
s/assign weight_load = h_window_valid && (weighted != 3'd0 || weight != 12'd0 || cost != 30'd0);/assign weight_load = h_window_valid \&\& (weight != 12'd0 || cost != 30'd0);/

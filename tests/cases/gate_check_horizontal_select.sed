# the horizontal select follows the lane's range alone
s/assign horizontal_open = active || h_window_valid;/assign horizontal_open = active;/

# the vertical select opens one cycle after the operands arrive
s/assign vertical_open = active;/assign vertical_open = active \&\& v_weight_valid;/

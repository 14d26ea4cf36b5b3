# the first command stage leaves the frame mask out of its compare
s/|| {cmd_rot_base, cmd_row_mask, frame_mask} != {rot_base_e1, row_mask_e1, frame_mask_e1});/|| {cmd_rot_base, cmd_row_mask} != {rot_base_e1, row_mask_e1});/

# tie on the enable of lane 1's operand clock gates
/\\g_lane\[1\]\.u_lane\.g_vert\[[0-9]*\]\.u_cg_weight\.u_cg /,/;/s/\.GATE([^)]*)/.GATE(1'b1)/

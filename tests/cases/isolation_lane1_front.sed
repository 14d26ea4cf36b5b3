# tie open the enable of lane 1's isolation cells
/\\g_lane\[1\]\.u_lane\.g_isolate\.[a-z_]*\.g_bit\[[0-9]*\]\.u_and /{
:instance
/;/!{
N
b instance
}
s/\.A([^)]*)/.A(1'b1)/
}

# the frame size gate opens in reset alone and misses the copy
s/assign size_load = !rst_n || copying;/assign size_load = !rst_n;/

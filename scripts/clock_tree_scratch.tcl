source scripts/check_setup.tcl
load_layout $::env(CHECK_PLACED_DEF) $::env(SLOW_LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)

# quick tree
# this tree only gives the clock check a layout to read until the flow builds its own
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.3
set_propagated_clock [all_clocks]
detailed_placement
check_placement

write_def $::env(CHECK_CLOCK_TREE_DEF)

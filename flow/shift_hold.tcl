source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_1_cts $::env(SHIFT_SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

# scan enable tree
# the functional mode holds scan_en by case analysis, so its tree is repaired only here, where it switches
estimate_parasitics -placement
repair_design

# hold in the shift mode
# chains join neighbouring flops from Q to scan input with little wire, so they need padding that the
# functional mode, with scan_en held low, never sees.
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage 4_2_shift_hold

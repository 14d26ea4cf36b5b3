source flow/setup.tcl
load_stage 3_2_scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 5 [join $::env(TIEHI_CELL_AND_PORT) /]
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_detail_place

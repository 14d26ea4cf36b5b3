source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts

source flow/port_antenna.tcl

# spare cells
source flow/spare_cells.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

# capacity by layer
# Metal2 carries most pin access and Metal3 most short jogs, so they keep more in reserve than the
# layers above. Metal1 is left to the cells and rails.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

set congestion $::env(REPORTS_DIR)/5_1_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose

# repair on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_global_route
write_guides $::env(RESULTS_DIR)/5_1_global_route.guide

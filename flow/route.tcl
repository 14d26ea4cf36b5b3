source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
read_guides $::env(RESULTS_DIR)/5_1_global_route.guide

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# fill
# plain fill cells only, because the kit's decap cells break Metal1 spacing beside some neighbours
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna.rpt
save_stage 5_2_route

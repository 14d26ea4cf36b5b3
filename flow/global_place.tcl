source flow/setup.tcl
load_stage 2_3_pdn

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set place_args [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend place_args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend place_args -routability_driven
}
# loosely bound groups would otherwise fill the channel and the corner away from their units
foreach {x0 y0 x1 y1} $::env(PLACE_BLOCKAGES) {
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

global_placement {*}$place_args

save_stage 3_1_global_place

source flow/setup.tcl

set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb
read_constraints $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
# the inputs of a gate that carry one signal are timed one by one, as the top's timer times them, so that
# every arc of the view agrees with the flat timing of the comparison (make compare-views)
source $::env(VIEW_TIMING_HOOK)

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# the abstract comes with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).abstract.lef
}

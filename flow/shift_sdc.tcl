source flow/setup.tcl
set ::clock_tree_built 1
load_stage 6_final $::env(SHIFT_SDC_FILE)

write_sdc -map_hpins $::env(VIEW_DIR)/$::env(DESIGN_NAME).shift.sdc

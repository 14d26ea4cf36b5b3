source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_5_span

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# the database and the DEF come before extraction, which drops the router's patches
write_def $::env(RESULTS_DIR)/6_final.def
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc -map_hpins $::env(RESULTS_DIR)/6_final.sdc

source flow/extract.tcl
extract_by_corner 6_final

set report $::env(REPORTS_DIR)/6_final.rpt
set out [open $report w]
puts $out "extracted in the flow, capacitance scaled by corner as in sign-off"
close $out
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 >> $report

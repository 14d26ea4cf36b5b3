source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_3_eco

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

# via resistance
# the platform's wire estimates give each via a tenth of the kit's resistance and write it into the database,
# where the extraction would read it. Sign-off extracts with the kit's values from the technology LEF, so the
# extraction takes those. The estimates keep theirs, which the clock tree was built with.
set in [open $::env(TECH_LEF)]
set lef [read $in]
close $in
set tech [ord::get_db_tech]
set layer ""
set vias {}
foreach text [split $lef \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $text -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $text]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $text -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        lappend vias $layer
    } elseif {[regexp {^\s*END\s+(\S+)} $text -> name] && $name eq $layer} {
        set layer ""
    }
}
if {[llength $vias] == 0} {
    fail "no via resistance in $::env(TECH_LEF)"
}
puts "kit resistance on [join $vias {, }]"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

# parasitics by corner
# sign-off keeps the extracted resistance at every corner and scales the capacitance by 1.12 at the slow
# corner and 0.88 at the fast one. Each corner reads a copy with its own capacitance unit, because the lower
# capacitance at the fast corner takes about 20 ps of hold from the SRAM data inputs.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set in [open $::env(RESULTS_DIR)/6_final.spef]
set spef [read $in]
close $in
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $spef line value unit]} {
    fail "6_final.spef has no capacitance unit"
}
foreach corner $::env(CORNERS) {
    set scaled [format "*C_UNIT %g %s" [expr {$value * [dict get $capacitance_scale $corner]}] $unit]
    set out [open $::env(RESULTS_DIR)/6_final_$corner.spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT.*$} $spef $scaled]
    close $out
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
unset spef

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

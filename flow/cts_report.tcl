source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_2_shift_hold

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
estimate_parasitics -placement

# clock arrivals at the slow corner
# the late arrival of the rising edge, with the sdc's derate, at every clock pin of a register. SRAM pins
# are early by design and count for the insertion delay but not for the skew.
set arrivals {}
set macro_arrivals {}
set missing {}
foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r \[0-9.\]+:(\[0-9.\]+)" $text -> late]} {
            lappend missing [get_full_name $pin]
            continue
        }
        if {[is_macro [$pin instance]]} {
            dict set macro_arrivals [get_full_name $pin] $late
        } else {
            dict lappend arrivals $clock $late
        }
    }
}

set problems {}
if {[llength $missing]} {
    lappend problems "[llength $missing] register clock pins have no arrival, such as [lrange $missing 0 4]"
}
foreach clock {clk aclk} {
    if {![dict exists $arrivals $clock]} {
        lappend problems "$clock reaches no register"
    }
}

set report [open $::env(REPORTS_DIR)/4_cts.rpt w]
puts $report [format "%-8s %9s %9s %9s %9s" clock registers earliest mean latest]
set all {}
dict for {clock times} $arrivals {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-8s %9d %9.3f %9.3f %9.3f" $clock [llength $times] [lindex $times 0] $mean [lindex $times end]]
    lappend all {*}$times
    dict set means $clock $mean
}
set all [lsort -real $all]
set latest [lindex $all end]
dict for {pin time} $macro_arrivals {
    set latest [expr {max($latest, $time)}]
}
set skew [expr {[lindex $all end] - [lindex $all 0]}]
puts $report ""
puts $report [format "insertion delay %.3f ns, limit %.3f ns" $latest $::env(CLOCK_INSERTION_LIMIT)]
puts $report [format "skew over the registers of both clocks %.3f ns, limit %.3f ns" $skew $::env(CLOCK_SKEW_LIMIT)]
puts $report ""
puts $report [format "%-40s %9s %12s" "sram clock pin" arrival "before mean"]
dict for {pin time} $macro_arrivals {
    puts $report [format "%-40s %9.3f %12.3f" $pin $time [expr {[dict get $means clk] - $time}]]
}
close $report

if {$latest > $::env(CLOCK_INSERTION_LIMIT)} {
    lappend problems [format "insertion delay %.3f ns is over %.3f ns" $latest $::env(CLOCK_INSERTION_LIMIT)]
}
if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
    lappend problems [format "skew %.3f ns is over %.3f ns" $skew $::env(CLOCK_SKEW_LIMIT)]
}

# fanout of the tree
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] == 0 || ![sta::is_clock $pin]} {
            continue
        }
        set loads [llength [lsearch -all -inline -not [lmap load [[$iterm getNet] getITerms] {$load isInputSignal}] 0]]
        if {$loads > $::env(CTS_CLUSTER_SIZE)} {
            lappend problems "clock net [[$iterm getNet] getName] drives $loads pins"
        }
    }
}

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded >> $::env(REPORTS_DIR)/4_cts.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded >> $::env(REPORTS_DIR)/4_cts.rpt
report_tns >> $::env(REPORTS_DIR)/4_cts.rpt
report_design_area >> $::env(REPORTS_DIR)/4_cts.rpt
puts [read [set in [open $::env(REPORTS_DIR)/4_cts.rpt]] ]
close $in

if {[llength $problems]} {
    foreach item $problems {
        puts "error: $item"
    }
    exit 1
}

write_def $::env(RESULTS_DIR)/4_cts.def
write_db $::env(RESULTS_DIR)/4_cts.odb

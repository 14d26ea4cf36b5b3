source scripts/check_setup.tcl
load_layout $::env(CHECK_POWER_DEF) $::env(CHECK_POWER_LIB_FILES)

set idle_limit 15.0
set half_limit 60.0
set annotated_limit 95.0

if {[info exists ::env(CHECK_POWER_SPEF)] && $::env(CHECK_POWER_SPEF) ne ""} {
    read_spef $::env(CHECK_POWER_SPEF)
    puts "parasitics from $::env(CHECK_POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# standard cells are every group but the macros and pads
proc cell_power {load} {
    set saif $::env(CHECK_POWER_SAIF_DIR)/$load.saif
    set log $::env(CHECK_POWER_SAIF_DIR)/$load.log
    if {![file exists $saif] || ![file exists $log]} {
        fail "no activity or log of test=$load in $::env(CHECK_POWER_SAIF_DIR)"
        return ""
    }
    set channel [open $log]
    set bench [regexp -line {^BENCH PASS} [read $channel]]
    close $channel
    if {!$bench} {
        fail "the bench run test=$load did not pass, so its activity is not that load's"
    }

    read_saif -scope $::env(CHECK_POWER_SCOPE) $saif
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
        fail "no annotation count for test=$load"
        return ""
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$share < $::annotated_limit} {
        fail [format "test=%s annotates %.1f%% of the pins, under %.0f%%" $load $share $::annotated_limit]
    }

    with_output_to_variable report {report_power -digits 4}
    puts $report
    set groups {}
    foreach group {Macro Pad Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts] || ![string is double -strict $watts]} {
            fail "no $group row in the power report of test=$load"
            return ""
        }
        dict set groups $group $watts
    }
    set cells [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
    puts [format "test=%s: %.1f%% of pins annotated, standard cells %.3f mW, macros %.3f mW" $load $share $cells \
        [expr {1000.0 * [dict get $groups Macro]}]]
    puts [format "FIGURE power_%s_mw %.3f" $load $cells]
    return $cells
}

foreach load {fullload halfload idle} {
    set power($load) [cell_power $load]
}

if {[string is double -strict $power(fullload)] && $power(fullload) > 0} {
    foreach load {halfload idle} limit [list $half_limit $idle_limit] {
        if {![string is double -strict $power($load)]} {
            continue
        }
        set ratio [expr {100.0 * $power($load) / $power(fullload)}]
        puts [format "FIGURE power_%s_pct %.1f" $load $ratio]
        if {$ratio > $limit} {
            fail [format "%s draws %.1f%% of full load, over %.0f%%" $load $ratio $limit]
        }
    }
} else {
    fail "no full-load power to compare with"
}

if {$failures} {
    puts "FAIL power check: $failures failures"
    exit 1
}
puts "PASS power check: idle and half load within their shares of full load"

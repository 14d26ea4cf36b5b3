# liberty by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

proc read_kit_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# a query in the sdc that matches nothing is an error here, not a warning, so that a stale name stops the
# flow. The plain queries come back once the file is read.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {sdc} {
    foreach query $::strict_queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "QUERY [lindex $args end] matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $sdc} message]
    foreach query $::strict_queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$status} {
        puts "error: $sdc: $message"
        exit 1
    }
}

proc load_stage {stage} {
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_constraints $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
    write_def $::env(RESULTS_DIR)/$stage.def
    write_db $::env(RESULTS_DIR)/$stage.odb
}

proc fail {message} {
    puts "error: $message"
    exit 1
}

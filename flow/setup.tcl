# liberty by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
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

# once the tree is built, the sdc's port budgets count from the registers' mean clock arrival
proc load_stage {stage {sdc ""}} {
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_constraints [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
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

proc is_macro {instance} {
    [[[ord::get_db_block] findInst [get_full_name $instance]] getMaster] isBlock
}

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cell] && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}
}

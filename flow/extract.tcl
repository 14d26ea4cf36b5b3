# extraction by corner, as sign-off extracts
# The final stage and the extraction that the span trim reads both call extract_by_corner, which writes
# PREFIX.spef and a copy for each corner of CORNERS, and reads each copy for its corner.

proc extract_by_corner {prefix} {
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
    write_spef $::env(RESULTS_DIR)/$prefix.spef

    # parasitics by corner
    # sign-off keeps the extracted resistance at every corner and scales the capacitance by 1.12 at the slow
    # corner and 0.88 at the fast one. Each corner reads a copy with its own capacitance unit, because the lower
    # capacitance at the fast corner takes about 20 ps of hold from the SRAM data inputs.
    set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
    set in [open $::env(RESULTS_DIR)/$prefix.spef]
    set spef [read $in]
    close $in
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $spef line value unit]} {
        fail "$prefix.spef has no capacitance unit"
    }
    foreach corner $::env(CORNERS) {
        set scaled [format "*C_UNIT %g %s" [expr {$value * [dict get $capacitance_scale $corner]}] $unit]
        set out [open $::env(RESULTS_DIR)/${prefix}_$corner.spef w]
        puts -nonewline $out [regsub -line {^\*C_UNIT.*$} $spef $scaled]
        close $out
        read_spef -corner $corner $::env(RESULTS_DIR)/${prefix}_$corner.spef
    }
}

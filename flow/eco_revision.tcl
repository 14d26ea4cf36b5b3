source flow/setup.tcl
set ::clock_tree_built 1

# released layout
# the start is the release's final database. Every cell keeps its master and its place, fill included: only
# the load pins of the changed REVISION bits and their wires move.
read_db $::env(ECO_START_DB)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# values before and after
# expr would turn the hexadecimal text into a decimal number, so the text is taken as it is
proc byte_of {variable} {
    set given ""
    if {[info exists ::env($variable)]} {
        set given $::env($variable)
    }
    if {![regexp {^0x([0-9a-fA-F]{1,2})$} $given -> digits]} {
        fail "$variable '$given' is not one byte in hexadecimal, such as 0x18"
    }
    scan $digits %x value
    return $value
}
set new_value [byte_of REVISION_VALUE]
set base_value [byte_of REVISION_BASE_VALUE]

# tie cells
# each REVISION bit has a tie cell of its own, each spare group has low ties for its unused inputs, and the
# free ties that the layout placed by the REVISION readers drive no load
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set bit_ties {}
set spare_ties {}
set free_ties {0 {} 1 {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^u_regs\.u_revision\.g_bit\\?\[([0-7])\\?\]\.g_tie\.u_tie$} [$inst getName] -> bit]} {
        dict set bit_ties $bit $inst
    } elseif {[string match spare_* [$inst getName]] && $master eq $tielo} {
        lappend spare_ties $inst
    } elseif {[regexp {^revision_spare_(hi|lo)_[0-9]+$} [$inst getName] -> kind]} {
        if {$master ne [expr {$kind eq "hi" ? $tiehi : $tielo}]} {
            fail "free tie [$inst getName] is a $master"
        }
        dict lappend free_ties [expr {$kind eq "hi"}] $inst
    }
}

proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# names in the report without the database's escapes
proc plain {name} {
    string map {\\ {}} $name
}

# value in the layout
set old_value 0
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $bit_ties $bit]} {
        fail "no tie cell u_regs.u_revision.g_bit\[$bit\].g_tie.u_tie for REVISION bit $bit in the layout"
    }
    set tie [dict get $bit_ties $bit]
    set master [[$tie getMaster] getName]
    if {$master eq $tiehi} {
        set old_value [expr {$old_value | (1 << $bit)}]
    } elseif {$master ne $tielo} {
        fail "the tie cell of REVISION bit $bit is a $master"
    }
    set net [tie_net $tie]
    if {$net eq "NULL" || [llength [loads_of $net]] == 0} {
        fail "no load pin on the tie net of REVISION bit $bit"
    }
}
foreach tie [concat {*}[dict values $free_ties]] {
    if {[tie_net $tie] eq "NULL"} {
        fail "free tie [$tie getName] has no net"
    }
}
set changed [expr {$old_value ^ $new_value}]
set record [open $::env(REPORTS_DIR)/eco_revision.rpt w]
puts $record [format "REVISION in the layout 0x%02x, new value 0x%02x" $old_value $new_value]

# the moves follow from the ties in the layout alone, so a base built from other RTL would take a change that
# the patch does not describe
if {$old_value != $base_value} {
    close $record
    fail [format "the layout reads 0x%02x, not the unpatched RTL's 0x%02x" $old_value $base_value]
}
if {$changed == 0} {
    fail [format "the layout already reads 0x%02x" $new_value]
}

# ties that take loads
# a changed bit's tie is left without a load, so only the ties of the bits that keep their value take loads,
# and the free ties of either value, and for the low value the spare groups' ties too. No tie takes more than
# TIE_FANOUT loads.
set targets {0 {} 1 {}}
for {set bit 0} {$bit < 8} {incr bit} {
    if {!(($changed >> $bit) & 1)} {
        dict lappend targets [expr {($old_value >> $bit) & 1}] [dict get $bit_ties $bit]
    }
}
dict set targets 0 [concat [dict get $targets 0] $spare_ties [dict get $free_ties 0]]
dict set targets 1 [concat [dict get $targets 1] [dict get $free_ties 1]]
set load_count {}
foreach tie [concat {*}[dict values $targets]] {
    dict set load_count [$tie getName] [llength [loads_of [tie_net $tie]]]
}

# every changed bit is checked for a tie of its new value before any load is placed, so that a value with
# none left stops on that, whichever bit comes first
for {set bit 0} {$bit < 8} {incr bit} {
    set value [expr {($new_value >> $bit) & 1}]
    if {(($changed >> $bit) & 1) && [llength [dict get $targets $value]] == 0} {
        fail "REVISION bit $bit turns to $value, and no tie of that value is left to take its loads"
    }
}

# moves
# each load pin of a changed bit goes to the nearest tie of the new value with room for it
set moves {}
set far {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {!(($changed >> $bit) & 1)} {
        continue
    }
    set value [expr {($new_value >> $bit) & 1}]
    set from [dict get $bit_ties $bit]
    foreach load [loads_of [tie_net $from]] {
        set best ""
        set best_distance 0
        foreach tie [dict get $targets $value] {
            if {[dict get $load_count [$tie getName]] >= $::env(TIE_FANOUT)} {
                continue
            }
            set distance [distance_um [center [$load getInst]] [center $tie]]
            if {$best eq "" || $distance < $best_distance} {
                set best $tie
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            fail "REVISION bit $bit turns to $value, and every tie of that value has $::env(TIE_FANOUT) loads"
        }
        if {$best_distance > $::env(TIE_REACH)} {
            lappend far [format "REVISION bit %d turns to %d, and its load %s lies %.1f um from the nearest tie of that value, over %s um" \
                $bit $value [$load getName] $best_distance $::env(TIE_REACH)]
        }
        dict incr load_count [$best getName]
        lappend moves [list $bit $load $from $best $best_distance]
    }
}

proc write_moves {record moves} {
    puts $record [format "%-4s %-12s %-24s %-24s %s" bit load from to "distance (um)"]
    foreach move $moves {
        lassign $move bit load from to distance
        puts $record [format "%-4s %-12s %-24s %-24s %.1f" $bit [pin_name $load] [plain [[tie_net $from] getName]] \
            [plain [[tie_net $to] getName]] $distance]
    }
}

# every load out of reach is named, and the report keeps the moves found, before the stage stops
if {[llength $far]} {
    puts $record "moves found, not made:"
    write_moves $record $moves
    close $record
    foreach message [lrange $far 0 end-1] {
        puts "error: $message"
    }
    fail [lindex $far end]
}

# connections
# the REVISION, spare and free tie nets are dont_touch, so each is freed for its own edit and held again. The
# moved pins take their new nets inside the incremental routing, whose wires are removed and routed anew.
global_route -start_incremental
set touched {}
foreach move $moves {
    lassign $move bit load from to
    set new_net [tie_net $to]
    foreach net [list [tie_net $from] $new_net] {
        if {![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] [list $net [$net isDoNotTouch]]
        }
        $net setDoNotTouch 0
    }
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $new_net
    [$load getInst] setDoNotTouch $held
}

# every moved pin is on its new net, and a changed bit's tie drives nothing
foreach move $moves {
    lassign $move bit load from to
    if {$load ni [loads_of [tie_net $to]]} {
        fail "load pin [pin_name $load] is not on the tie net [[tie_net $to] getName]"
    }
    if {[llength [loads_of [tie_net $from]]]} {
        fail "the tie net [[tie_net $from] getName] of REVISION bit $bit still has loads"
    }
}

dict for {name entry} $touched {
    lassign $entry net held
    $net setDoNotTouch $held
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco_revision_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    fail "the router left violations, see $drc_report"
}

# the router cures antennas by bridges, never by cells
proc antenna_count {file} {
    check_antennas -report_file $file
    set in [open $file]
    set text [read $in]
    close $in
    if {[regexp {Net violations:\s*(\d+)} $text -> count]} {
        return $count
    }
    return [llength [regexp -all -inline -line {^\s*Net:} $text]]
}
set antenna_report $::env(REPORTS_DIR)/eco_revision_antenna.rpt
if {[antenna_count $antenna_report] > 0} {
    repair_antennas $::env(ANTENNA_DIODE) -jumper_only
    detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    if {[antenna_count $antenna_report] > 0} {
        fail "antenna violations remain after the bridges, see $antenna_report"
    }
}

# frozen cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        fail "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        fail "cell $name changed its master, place or orientation"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    fail "cells were removed"
}

# the database and the DEF come before extraction, which drops the router's patches. They take their stage
# names only once timing holds, so that a failed check leaves no database.
set staged $::env(RESULTS_DIR)/5_3_eco_staged
write_def $staged.def
write_db $staged.odb

# timing
# extracted as the final stage does it, with the kit's via resistance and the capacitance scaled by corner as
# sign-off scales it
set tech [ord::get_db_tech]
set layer ""
set vias 0
set in [open $::env(TECH_LEF)]
foreach text [split [read $in] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $text -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $text]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $text -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        incr vias
    } elseif {[regexp {^\s*END\s+(\S+)} $text -> name] && $name eq $layer} {
        set layer ""
    }
}
close $in
if {$vias == 0} {
    file delete $staged.def $staged.odb
    fail "no via resistance in $::env(TECH_LEF)"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORTS_DIR)/eco_revision.spef
write_spef $spef
set in [open $spef]
set text [read $in]
close $in
regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> unit_value unit
foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open $::env(REPORTS_DIR)/eco_revision_$corner.spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT.*$} $text [format "*C_UNIT %g %s" [expr {$unit_value * $scale}] $unit]]
    close $out
    read_spef -corner $corner $::env(REPORTS_DIR)/eco_revision_$corner.spef
}
unset text

# slack through each moved load's output, and the worst of the functional mode
proc slack_through {pin kind} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -group_path_count 1]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}
}

set through {}
foreach move $moves {
    foreach iterm [[[lindex $move 1] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [pin_name $iterm]
            dict set through $pin [list [slack_through $pin max] [slack_through $pin min]]
        }
    }
}
with_output_to_variable worst {report_worst_slack -max -digits 4}
with_output_to_variable best {report_worst_slack -min -digits 4}
if {![regexp {worst slack max (\S+)} $worst -> setup] || ![regexp {worst slack min (\S+)} $best -> hold]} {
    file delete $staged.def $staged.odb
    fail "no worst slack in the timing report"
}

# report
write_moves $record $moves
puts $record ""
puts $record "nets routed again: [join [lsort [lmap name [dict keys $touched] {plain $name}]] {, }]"
puts $record "cells unchanged: [dict size $start_cells], none added or removed"
puts $record ""
puts $record [format "%-16s %-12s %s" "load output" "setup (ns)" "hold (ns)"]
dict for {pin slacks} $through {
    set shown [lmap slack $slacks {if {$slack eq "none"} {set slack} else {format %.3f $slack}}]
    puts $record [format "%-16s %-12s %s" $pin {*}$shown]
}
puts $record "func mode, slow and fast corners: worst setup slack $setup ns, worst hold slack $hold ns"
close $record
set in [open $::env(REPORTS_DIR)/eco_revision.rpt]
puts [read $in]
close $in

set failed {}
dict for {pin slacks} $through {
    lassign $slacks pin_setup pin_hold
    if {($pin_setup ne "none" && $pin_setup < $::env(SETUP_SLACK_MARGIN)) || ($pin_hold ne "none" && $pin_hold < 0)} {
        lappend failed $pin
    }
}
if {$setup < $::env(SETUP_SLACK_MARGIN) || $hold < 0} {
    lappend failed "the functional mode"
}
if {[llength $failed]} {
    file delete $staged.def $staged.odb
    fail "setup or hold slack is negative through [join $failed {, }]"
}

file rename -force $staged.def $::env(RESULTS_DIR)/5_3_eco.def
file rename -force $staged.odb $::env(RESULTS_DIR)/5_3_eco.odb

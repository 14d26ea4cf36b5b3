set failures 0
proc report_failure {message} {
    puts "FAIL $message"
    incr ::failures
}

proc give_up {} {
    puts "FAIL revision reach: $::failures failures"
    exit 1
}

if {![file exists $::env(REVISION_LAYOUT)]} {
    report_failure "no database $::env(REVISION_LAYOUT)"
    give_up
}
read_db $::env(REVISION_LAYOUT)
puts "layout $::env(REVISION_LAYOUT)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(TIE_REACH)
set fanout $::env(TIE_FANOUT)

proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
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

proc plain {name} {
    string map {\\ {}} $name
}

# tie cells
# found as the tie stage finds them: the bits' own ties, the spare groups' low ties and the free ties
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
        dict lappend free_ties [expr {$kind eq "hi"}] $inst
    }
}

set base 0
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $bit_ties $bit]} {
        report_failure "no tie cell for REVISION bit $bit"
        continue
    }
    set tie [dict get $bit_ties $bit]
    set master [[$tie getMaster] getName]
    if {$master eq $tiehi} {
        set base [expr {$base | (1 << $bit)}]
    } elseif {$master ne $tielo} {
        report_failure "the tie cell of REVISION bit $bit is a $master"
    }
    if {![llength [loads_of [tie_net $tie]]]} {
        report_failure "no reader on the tie net of REVISION bit $bit"
    }
}
if {$failures} {
    give_up
}
puts [format "REVISION in the layout 0x%02x, %d free ties of value 0 and %d of value 1, %d spare low ties" $base \
    [llength [dict get $free_ties 0]] [llength [dict get $free_ties 1]] [llength $spare_ties]]

set load_count {}
foreach tie [concat [dict values $bit_ties] $spare_ties {*}[dict values $free_ties]] {
    dict set load_count [$tie getName] [llength [loads_of [tie_net $tie]]]
}

# nearest tie of a value with room, among the given ties
proc nearest {at ties counts} {
    set best ""
    set best_distance 0
    foreach tie $ties {
        if {[dict get $counts [$tie getName]] >= $::fanout} {
            continue
        }
        set length [distance_um $at [center $tie]]
        if {$best eq "" || $length < $best_distance} {
            set best $tie
            set best_distance $length
        }
    }
    list $best $best_distance
}

# reach of each reader
# a reader may count on its own bit's tie for its own value, and on the spare and free ties for either. The
# other bits' ties are left out, since a later release may change those bits too.
puts [format "%-4s %-5s %-14s %-46s %s" bit value reader "low tie (um)" "high tie (um)"]
for {set bit 0} {$bit < 8} {incr bit} {
    set own [dict get $bit_ties $bit]
    set own_value [expr {($base >> $bit) & 1}]
    foreach load [loads_of [tie_net $own]] {
        set at [center [$load getInst]]
        set shown {}
        foreach value {0 1} {
            set ties [expr {$value ? [dict get $free_ties 1] : [concat $spare_ties [dict get $free_ties 0]]}]
            if {$value == $own_value} {
                set ties [concat [list $own] $ties]
            }
            lassign [nearest $at $ties $load_count] tie length
            if {$tie eq ""} {
                report_failure "REVISION bit $bit reader [pin_name $load] finds no tie of value $value with room"
                lappend shown none
                continue
            }
            lappend shown [format "%s %.1f" [plain [$tie getName]] $length]
            if {$length > $reach} {
                report_failure [format "REVISION bit %d reader %s lies %.1f um from the nearest tie of value %d with room, over %s um" \
                    $bit [pin_name $load] $length $value $reach]
            }
        }
        puts [format "%-4d %-5d %-14s %-46s %s" $bit $own_value [pin_name $load] {*}$shown]
    }
}

# every later value
# each change of the layout's value is tried with the tie stage's rule: the loads of each changed bit, in bit
# order, take the nearest tie of the new value with room among the unchanged bits' ties, the spare low ties
# and the free ties
set failed_changes 0
set farthest {0 {}}
for {set value 0} {$value < 256} {incr value} {
    set changed [expr {$base ^ $value}]
    if {$changed == 0} {
        continue
    }
    set targets [list 0 {} 1 {}]
    for {set bit 0} {$bit < 8} {incr bit} {
        if {!(($changed >> $bit) & 1)} {
            dict lappend targets [expr {($base >> $bit) & 1}] [dict get $bit_ties $bit]
        }
    }
    dict set targets 0 [concat [dict get $targets 0] $spare_ties [dict get $free_ties 0]]
    dict set targets 1 [concat [dict get $targets 1] [dict get $free_ties 1]]
    set counts $load_count
    set problem ""
    for {set bit 0} {$bit < 8 && $problem eq ""} {incr bit} {
        if {!(($changed >> $bit) & 1)} {
            continue
        }
        set new_bit [expr {($value >> $bit) & 1}]
        foreach load [loads_of [tie_net [dict get $bit_ties $bit]]] {
            lassign [nearest [center [$load getInst]] [dict get $targets $new_bit] $counts] tie length
            if {$tie eq ""} {
                set problem "bit $bit reader [pin_name $load] finds no tie of value $new_bit with room"
                break
            }
            if {$length > $reach} {
                set problem [format "bit %d reader %s lies %.1f um from %s, over %s um" $bit [pin_name $load] $length \
                    [plain [$tie getName]] $reach]
                break
            }
            if {$length > [lindex $farthest 0]} {
                set farthest [list $length [format "0x%02x, bit %d reader %s to %s" $value $bit [pin_name $load] \
                    [plain [$tie getName]]]]
            }
            dict incr counts [$tie getName]
        }
    }
    if {$problem ne ""} {
        incr failed_changes
        if {$failed_changes <= 5} {
            report_failure [format "the change to 0x%02x stops: %s" $value $problem]
        }
    }
}
puts [format "changes of 0x%02x tried: 255, stopped: %d, farthest move %.1f um (%s)" $base $failed_changes \
    {*}$farthest]
if {$failed_changes > 5} {
    report_failure "[expr {$failed_changes - 5}] more changes stop"
}

if {$failures} {
    give_up
}
puts [format "PASS revision reach: every REVISION reader within %s um of a tie of either value, every change of 0x%02x within it" \
    $reach $base]

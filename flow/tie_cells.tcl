# local tie cells
# synthesis gives one tie cell to many constant pins, and the reset pins of the flops without reset (about
# 5,000) would then hang on buffer trees. Each constant net is taken apart here, and its pins are shared out
# by place into groups of at most TIE_FANOUT loads, each with a tie cell of its own at the group's centre.
# Tie cells under dont_touch (the REVISION bits) stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set tie_masters [dict create 1 [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]] \
    0 [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]]
set tie_ports [dict create 1 [lindex $::env(TIEHI_CELL_AND_PORT) 1] 0 [lindex $::env(TIELO_CELL_AND_PORT) 1]]

set roots {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master in [dict values $tie_masters] && ![$inst isDoNotTouch]} {
        lappend roots $inst
    }
}

# loads with their constant, through buffers and inverters
set loads {}
set removed_buffers 0
set removed_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach root $roots {
    set value [expr {[$root getMaster] eq [dict get $tie_masters 1]}]
    set queue {}
    set root_net NULL
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set root_net [$iterm getNet]
            lappend queue [list $root_net $value]
        }
    }
    set dead {}
    set keep_root 0
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
                set cell [get_lib_cells */[[$inst getMaster] getName]]
                set next [expr {[get_property [lindex $cell 0] is_inverter] ? !$level : $level}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $next]
                    }
                }
                lappend dead $inst
                incr removed_buffers
                set master [$inst getMaster]
                set removed_area [expr {$removed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            } elseif {[$inst isDoNotTouch]} {
                # a port buffer stays on the synthesized tie
                if {$net ne $root_net} {
                    fail "dont_touch [$inst getName] behind a buffer of constant net [$net getName]"
                }
                set keep_root 1
            } else {
                lappend loads [list $iterm $level]
            }
        }
        if {[$net getBTerms] ne ""} {
            fail "constant net [$net getName] reaches a port"
        }
    }
    if {!$keep_root} {
        lappend dead $root
    }
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

# groups by recursive halving along the longer side
# A group is halved until it holds at most TIE_FANOUT loads within a box of TIE_SPAN um, width plus height.
# The tie sits at the group's centre, so no load lies further from it than that, and legalization moves it a
# few microns. Halving by count alone once left a load 494 um from its tie, in a group of two.
proc split_loads {loads limit span} {
    set xs [lmap load $loads {lindex [[[lindex $load 0] getInst] getLocation] 0}]
    set ys [lmap load $loads {lindex [[[lindex $load 0] getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $limit && $width + $height <= $span)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap load $loads {list $load [lindex [[[lindex $load 0] getInst] getLocation] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [split_loads $low $limit $span] [split_loads $high $limit $span]]
}

set ties 0
foreach value {1 0} {
    set pins [lsearch -all -inline -index 1 -exact $loads $value]
    if {![llength $pins]} {
        continue
    }
    foreach group [split_loads $pins $::env(TIE_FANOUT) [expr {$::env(TIE_SPAN) * $dbu}]] {
        set name [expr {$value ? "tie_hi_$ties" : "tie_lo_$ties"}]
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [dict get $tie_ports $value]] connect $net
        [$tie findITerm VDD] connect [$block findNet VDD]
        [$tie findITerm VSS] connect [$block findNet VSS]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr ties
    }
}
puts [format "tie cells: %d roots taken apart, %d buffers and inverters removed (%.1f um2), %d loads on %d local tie cells" \
    [llength $roots] $removed_buffers $removed_area [llength $loads] $ties]

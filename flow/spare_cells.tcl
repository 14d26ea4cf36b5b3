set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_port
set tie_master [$db findMaster $tie_name]

# group layout
# each group stands in one row, a tie cell ahead of the first cell that it feeds
set group {}
set ties 0
set tie_loads $::env(SPARE_TIE_FANOUT)
set counts {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "spare cell $name is not in the library"
    }
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend inputs [$mterm getName]
        }
    }
    set pins {}
    foreach pin $inputs {
        if {$tie_loads == $::env(SPARE_TIE_FANOUT)} {
            lappend group [list $tie_master tie$ties {}]
            incr ties
            set tie_loads 0
        }
        lappend pins $pin tie[expr {$ties - 1}]
        incr tie_loads
    }
    regsub {^sg13g2_(.*)_[0-9]+$} $name {\1} function
    set index [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    dict set counts $function [expr {$index + 1}]
    lappend group [list $master ${function}_$index $pins]
}
set group_width 0
foreach cell $group {
    incr group_width [[lindex $cell 0] getWidth]
}

proc overlaps {x0 y0 x1 y1 box {margin_x 0} {margin_y 0}} {
    expr {$x0 < [$box xMax] + $margin_x && [$box xMin] - $margin_x < $x1
        && $y0 < [$box yMax] + $margin_y && [$box yMin] - $margin_y < $y1}
}

# cells that keep their places
# the groups come after the clock tree, which stays as it was built for its sinks: no group covers a clock
# tree cell, a clock gate or a register, and those are locked while the other cells make room.
proc is_kept {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(clkbuf|clock_|sram_clock)} [$inst getName]] || [regexp {^sg13g2_(s?df|s?lgcp)} $master]}
}

set kept {}
set kept_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_kept $inst]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend kept [$box yMin] [list [$box xMin] [$box xMax]]
    lappend kept_insts $inst
}

# a group must lie within one row, clear of the blockages, the macros and their halos and the kept cells
proc free_origin {row x0 width} {
    set block [ord::get_db_block]
    set box [$row getBBox]
    set x1 [expr {$x0 + $width}]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
        return 0
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach blockage [$block getBlockages] {
        if {[overlaps $x0 $y0 $x1 $y1 [$blockage getBBox]]} {
            return 0
        }
    }
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
    set dbu [$block getDbUnitsPerMicron]
    foreach inst $::macros {
        if {[overlaps $x0 $y0 $x1 $y1 [$inst getBBox] [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]} {
            return 0
        }
    }
    if {[dict exists $::kept $y0]} {
        foreach span [dict get $::kept $y0] {
            if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
                return 0
            }
        }
    }
    return 1
}

# the nearest free origin to the grid point, within SPARE_SEARCH um along the row and in the rows beside it
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc group_origin {x y width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
    }]]
    foreach entry [lrange $rows 0 7] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set centre [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site <= $search} {incr step} {
            foreach x0 [lsort -unique [list [expr {$centre - $step * $site}] [expr {$centre + $step * $site}]]] {
                if {[free_origin $row $x0 $width]} {
                    return [list $x0 [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    return {}
}

# grid positions
# rows are numbered from the south over all grids, which are listed from the south
set positions {}
set first_row 0
foreach {area_x0 area_y0 area_x1 area_y1 columns rows} $::env(SPARE_GRIDS) {
    set pitch_x [expr {($area_x1 - $area_x0) / $columns}]
    set pitch_y [expr {($area_y1 - $area_y0) / $rows}]
    for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend positions [expr {$first_row + $grid_row}] $column \
                [expr {round(($area_x0 + ($column + 0.5) * $pitch_x) * $dbu)}] \
                [expr {round(($area_y0 + ($grid_row + 0.5) * $pitch_y) * $dbu)}]
        }
    }
    incr first_row $rows
}

# groups
set spares {}
set tie_nets {}
foreach {row column x y} $positions {
    set origin [group_origin $x $y $group_width]
    if {$origin eq ""} {
        fail "spare group $row $column at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um finds no free row"
    }
    lassign $origin cursor y orient
    dict lappend kept $y [list $cursor [expr {$cursor + $group_width}]]
    set prefix spare_${row}_${column}
    foreach cell $group {
        lassign $cell master suffix pins
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        lappend spares $inst
        if {$master eq $tie_master} {
            set net [odb::dbNet_create $block ${prefix}_${suffix}_lo]
            [$inst findITerm $tie_port] connect $net
            lappend tie_nets $net
        }
        foreach {pin tie} $pins {
            [$inst findITerm $pin] connect [$block findNet ${prefix}_${tie}_lo]
        }
    }
}

# free ties by the REVISION readers
# Each reader keeps, for either value, a tie within TIE_SPAN um that no later change of REVISION can take from
# it: its own bit's tie for its own value, and for the other a load held for it on a spare group's low tie or
# a free tie. The other bits' ties do not count, since a later release may change those bits as well. Where
# no such tie is in reach, a free tie of that value with no load goes to the free site nearest the reader.
lassign $::env(TIEHI_CELL_AND_PORT) high_name high_port
set free_masters [dict create 0 $tie_master 1 [$db findMaster $high_name]]
set free_ports [dict create 0 $tie_port 1 $high_port]
set span [expr {$::env(TIE_SPAN) * $dbu}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc input_loads {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set holders {}
foreach inst $spares {
    if {[$inst getMaster] eq $tie_master} {
        set net [[$inst findITerm $tie_port] getNet]
        dict set holders [$inst getName] [list $inst 0 [expr {$::env(TIE_FANOUT) - [input_loads $net]}]]
    }
}

set revision_ties {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.u_revision\.g_bit\\?\[([0-7])\\?\]\.g_tie\.u_tie$} [$inst getName] -> bit]} {
        dict set revision_ties $bit $inst
    }
}
if {[dict size $revision_ties] != 8} {
    fail "[dict size $revision_ties] REVISION tie cells in the layout, not 8"
}

set free_ties {}
set free_nets {}
proc hold_tie {value at reader} {
    set best ""
    set best_distance 0
    dict for {name holder} $::holders {
        lassign $holder tie tie_value room
        if {$tie_value != $value || $room == 0} {
            continue
        }
        set length [distance $at [center $tie]]
        if {$length <= $::span && ($best eq "" || $length < $best_distance)} {
            set best $name
            set best_distance $length
        }
    }
    if {$best eq ""} {
        set master [dict get $::free_masters $value]
        set best [format "revision_spare_%s_%d" [expr {$value ? "hi" : "lo"}] [llength $::free_ties]]
        set origin [group_origin {*}$at [$master getWidth]]
        if {$origin eq ""} {
            fail "free tie $best for REVISION reader $reader finds no free row"
        }
        lassign $origin x y orient
        dict lappend ::kept $y [list $x [expr {$x + [$master getWidth]}]]
        set tie [odb::dbInst_create [ord::get_db_block] $master $best]
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        set net [odb::dbNet_create [ord::get_db_block] ${best}_net]
        [$tie findITerm [dict get $::free_ports $value]] connect $net
        lappend ::free_ties $tie
        lappend ::free_nets $net
        dict set ::holders $best [list $tie $value $::env(TIE_FANOUT)]
        puts [format "free REVISION tie %s, value %d, at %.2f %.2f um, for reader %s" $best $value \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $reader]
    }
    lassign [dict get $::holders $best] tie tie_value room
    dict set ::holders $best [list $tie $tie_value [expr {$room - 1}]]
}

set readers 0
dict for {bit tie} [lsort -integer -stride 2 -index 0 $revision_ties] {
    set own [expr {[$tie getMaster] eq [dict get $free_masters 1]}]
    if {[$tie getMaster] ne [dict get $free_masters $own]} {
        fail "the tie cell of REVISION bit $bit is a [[$tie getMaster] getName]"
    }
    set net [[$tie findITerm [dict get $free_ports $own]] getNet]
    if {$net eq "NULL"} {
        fail "the tie cell of REVISION bit $bit drives no net"
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set reader "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set at [center [$load getInst]]
        if {[distance $at [center $tie]] > $span} {
            hold_tie $own $at $reader
        }
        hold_tie [expr {!$own}] $at $reader
        incr readers
    }
}
puts "free REVISION ties: [llength $free_ties] for $readers readers"
global_connect

# the other cells make room
foreach inst $kept_insts {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept_insts {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the repairs that follow must neither size, buffer nor remove the spares
set_dont_touch [lmap inst $spares {get_cells [$inst getName]}]
set_dont_touch [lmap net $tie_nets {get_nets [$net getName]}]
if {[llength $free_ties]} {
    set_dont_touch [lmap inst $free_ties {get_cells [$inst getName]}]
    set_dont_touch [lmap net $free_nets {get_nets [$net getName]}]
}
puts [format "spare cells: %d in %d groups of %.2f um, %d tie cells" [llength $spares] [expr {[llength $positions] / 4}] \
    [expr {double($group_width) / $dbu}] [llength $tie_nets]]

source flow/setup.tcl

read_kit_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fixed outline
# the die and core boxes are numbers of the settings, derived once in the specification's floorplan section,
# so that a later netlist keeps the rectangle that the SoC reserves.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
puts [format "cell and macro area %.0f um2, %.2f%% of the %.2f x %.2f um core, die %s" $cell_area \
    [expr {100.0 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $::env(DIE_AREA)]

initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
set site_width 0.48
set row_height 3.78

# tracks on Metal1 to Metal5 follow the cells' grid of 0.48 by 0.42 um, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by master, then by the name pattern of their place
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(SRAM_MACROS)} {
        lappend macros $inst
    }
}

proc find_macro {pattern} {
    set found [lsearch -all -inline -glob [lmap inst $::macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        fail "macro pattern $pattern matches [llength $found] instances: $found"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "%s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# macros snap to a whole site in x and to the row grid in y, so that the rows beside them stay whole.
proc snap_x {value} {
    expr {$::site_width * ceil($value / $::site_width - 1e-6)}
}

set core_left $core_x0
set core_bottom $core_y0
set core_right $core_x1
set core_top $core_y1

proc north_y {inst} {
    expr {$::core_bottom + $::row_height * floor(($::core_top - [macro_height $inst] - $::core_bottom) / $::row_height)}
}

# north edge from the west corner, pins south
set x $core_left
foreach pattern $::env(MACROS_NORTH) {
    set inst [find_macro $pattern]
    place_macro_at $inst $x [north_y $inst] $::env(MACRO_ORIENT_NORTH)
    set x [snap_x [expr {$x + [macro_width $inst] + $::env(MACRO_SPACING)}]]
}
set north_end $x

# north-east corner, pins south
foreach pattern $::env(MACROS_NORTH_EAST) {
    set inst [find_macro $pattern]
    set x [expr {$site_width * floor(($core_right - [macro_width $inst]) / $site_width)}]
    if {$x < $north_end} {
        fail "[$inst getName] overlaps the north row"
    }
    place_macro_at $inst $x [north_y $inst] $::env(MACRO_ORIENT_NORTH)
}

# south edge from the west corner, pins north, with the clock channel after the first
set x $core_left
set channel {}
foreach pattern $::env(MACROS_SOUTH) {
    set inst [find_macro $pattern]
    place_macro_at $inst $x $core_bottom $::env(MACRO_ORIENT_SOUTH)
    set x [expr {$x + [macro_width $inst]}]
    if {$channel eq ""} {
        set channel [list $x [expr {$x + $::env(CLOCK_CHANNEL_WIDTH)}]]
        set x [snap_x [lindex $channel 1]]
        lset channel 1 $x
    } else {
        set x [snap_x [expr {$x + $::env(MACRO_SPACING)}]]
    }
}
set south_end $x

set planned [concat $::env(MACROS_NORTH) $::env(MACROS_NORTH_EAST) $::env(MACROS_SOUTH)]
if {[llength $macros] != [llength $planned]} {
    fail "the design has [llength $macros] macros, the floorplan places [llength $planned]"
}

# halos as hard placement blockages
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - [um $halo_x], [um $core_left])}]
    set y0 [expr {max([$box yMin] - [um $halo_y], [um $core_bottom])}]
    set x1 [expr {min([$box xMax] + [um $halo_x], [um $core_right])}]
    set y1 [expr {min([$box yMax] + [um $halo_y], [um $core_top])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# a respin keeps the pins that the SoC has placed the block by, taken shape for shape from the released
# abstract. Without one, the pins go by edge as the floorplan section lays out.
if {$::env(PINS_FROM_ABSTRACT) ne ""} {
    set in [open $::env(PINS_FROM_ABSTRACT)]
    set pin ""
    set placed 0
    while {[gets $in line] >= 0} {
        set words [string map {";" ""} [string trim $line]]
        switch -- [lindex $words 0] {
            PIN {
                set pin [lindex $words 1]
                set layer ""
                set done 0
            }
            USE {
                if {[lindex $words 1] ne "SIGNAL"} {
                    set pin ""
                }
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$pin eq "" || $done} {
                    continue
                }
                if {[$block findBTerm $pin] eq "NULL"} {
                    fail "pin $pin of $::env(PINS_FROM_ABSTRACT) is not a port of the design"
                }
                lassign [lrange $words 1 4] x0 y0 x1 y1
                place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
                set done 1
                incr placed
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
        }
    }
    close $in
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
            fail "port [$bterm getName] has no pin in $::env(PINS_FROM_ABSTRACT)"
        }
    }
    puts "$placed pins placed from $::env(PINS_FROM_ABSTRACT)"
} else {
    # clock and reset pins in the south channel
    set channel_middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    set pitch 8.4
    set offset [expr {-$pitch * ([llength $::env(PINS_SOUTH_CHANNEL)] - 1) / 2.0}]
    foreach name $::env(PINS_SOUTH_CHANNEL) {
        set x [expr {$site_width * round(($channel_middle + $offset) / $site_width)}]
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary
        set offset [expr {$offset + $pitch}]
    }

    # other pins by edge
    proc port_names {patterns} {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    lappend names [$bterm getName]
                    break
                }
            }
        }
        return $names
    }

    set west_from [expr {$die_height / 3}]
    set west_to [expr {2 * $die_height / 3}]
    set east_from [expr {$die_height / 2}]
    set south_from [expr {$south_end + $halo_x}]
    set_io_pin_constraint -pin_names [port_names $::env(PINS_WEST)] -region left:$west_from-$west_to
    set_io_pin_constraint -pin_names [port_names $::env(PINS_EAST_UPPER)] -region right:$east_from-$die_height
    set_io_pin_constraint -pin_names [port_names $::env(PINS_SOUTH_EAST)] -region bottom:$south_from-$die_width
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 20
}

# release number ties
# each REVISION bit keeps its tie cell and net through every repair, so that a metal-only change can move it
foreach inst [$block getInsts] {
    if {[string match u_regs.u_revision.* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# operand isolation cells
# The timing repairs rebuild cones of logic and folded three isolation cells into the gates behind them. Each
# cell is kept as it is, so that the isolation stays in front of the products and a netlist edit finds it.
foreach inst [$block getInsts] {
    if {[string match *.g_isolate.*.u_and [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

save_stage 2_1_floorplan

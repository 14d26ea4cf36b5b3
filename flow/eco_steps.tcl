# steps that the ECO stage and the span trim share

# worst slacks and limit violations
# the stages before time on estimates at one capacitance for both corners, and only these parasitics show the
# fast corner's lower capacitance, which takes about 20 ps from the SRAM data inputs.
proc violations {} {
    with_output_to_variable text {report_worst_slack -max -digits 4}
    regexp {worst slack max (\S+)} $text -> setup
    with_output_to_variable text {report_worst_slack -min -digits 4}
    regexp {worst slack min (\S+)} $text -> hold
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set count [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
    puts "setup slack $setup ns, hold slack $hold ns, limit violations $count"
}

# the shift constraints set every clock, port delay, driver and case value again, so a session that reads
# them over the functional ones times the shift mode
proc shift_mode {} {
    read_constraints $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# pins of every net, to find the nets whose pins a repair changes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}

proc net_snapshot {} {
    set before {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_pins $net]
        }
    }
    return $before
}

# cells that stand as they were are locked around the legalization, so that only new and resized cells
# move.
proc master_snapshot {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# hold in the functional mode
proc repair_functional_hold {} {
    # the router's default repair also pads ends that meet the margin narrowly. On these parasitics that took 606
    # cells for 21 ends under the margin (run r17), so the hook repairs only the ends under it.
    # Paths between the clocks keep the slack that the SoC's tolerance between the clk and aclk pins takes, so
    # their hold uncertainty grows by that tolerance less sign-off's bar for this repair alone.
    set crossing_uncertainty [expr {0.05 + $::env(CLOCK_PIN_TOLERANCE) - 0.1}]
    set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks clk] -to [get_clocks aclk]
    set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks aclk] -to [get_clocks clk]

    # The SoC closed hold at each input against release 1.0's views, and a respin may raise no input's hold
    # requirement by more than its interface's slack there. Inputs therefore get their group's margin more hold
    # slack in this repair alone, by a negative minimum input delay from the same reference.
    set port_inputs {}
    foreach {clock margin patterns} $::env(PORT_HOLD_INPUTS) {
        set ports [get_ports -filter "direction == input" $patterns]
        set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] $ports
        lappend port_inputs $clock $ports
    }
    repair_hold_to_margin $::env(ECO_HOLD_MARGIN)
    foreach {clock ports} $port_inputs {
        set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $ports
    }
    unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks aclk]
    unset_clock_uncertainty -hold -from [get_clocks aclk] -to [get_clocks clk]
    violations
}

# hold in the shift mode
proc repair_shift_hold {} {
    shift_mode
    violations
    repair_hold_to_margin $::env(ECO_HOLD_MARGIN)
    violations
}

proc legalize_changed {masters} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $name
        }
    }
    detailed_placement
    foreach name $locked {
        [$block findInst $name] setPlacementStatus PLACED
    }
}

# wires of the nets whose pins changed are routed again
proc route_changed {before stage} {
    set block [ord::get_db_block]
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "nets routed again: $changed"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
}

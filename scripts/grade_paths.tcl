# Paths by class at one corner and mode, for judging a speed grade (specification, section Speed grades).
# Reads CHECK_NETLIST, CHECK_SPEF, CHECK_SDC (with CLK_PERIOD_NS for the functional mode), CHECK_CORNER,
# CHECK_MODE and CHECK_DELAY (max for setup, min for hold), in one timing session with that corner's libraries
# and the clocks propagated. Prints the worst slack and TNS, the endpoints under GRADE_NEAR_NS by class, and the
# worst path of each class split into launch clock, cells, wires and capture clock, and for hold the delay
# cells on the SRAM inputs.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set delay $::env(CHECK_DELAY)
set near $::env(GRADE_NEAR_NS)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "corner $corner, mode $mode, [expr {$delay eq "max" ? "setup" : "hold"}], constraints $::env(CHECK_SDC),\
 parasitics $::env(CHECK_SPEF)"
foreach clock [all_clocks] {
    puts [format "clock %s period %.3f ns" [get_name $clock] [get_property $clock period]]
}

# classes, first match wins, on the start and end instance and the cells along the path
proc instance_of {name} {
    set slash [string last / $name]
    expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}
}

proc is_sram {inst} {
    expr {$inst ne "" && [string match RM_IHPSG13_* [get_property [get_cells $inst] ref_name]]}
}

proc is_gate {inst} {
    expr {$inst ne "" && [get_property [get_cells $inst] ref_name] in {sg13g2_slgcp_1 sg13g2_lgcp_1}}
}

proc path_class {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set from [instance_of $start]
    set to [instance_of $end]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$from eq "" || $to eq ""} {
        return ports
    }
    if {$start_clock ne "NULL" && $end_clock ne "NULL" && [get_name $start_clock] ne [get_name $end_clock]} {
        return between_clocks
    }
    if {[is_sram $to]} {
        return sram_inputs
    }
    if {[is_sram $from]} {
        return sram_read
    }
    if {[is_gate $to]} {
        if {[string match u_sched.* $from]} {
            return gate_enable_scheduler
        }
        return gate_enable_other
    }
    foreach point [get_property $path_end points] {
        if {[string match *u_isolate* [get_full_name [get_property $point pin]]]} {
            return isolated_operands
        }
    }
    if {[string match u_regs.* $to] || [string match u_regs.* $from]} {
        return axi
    }
    if {[string match u_lb_* $from] && ([string match u_weight_* $to] || [string match g_lane* $to])} {
        return linebuf_fanout
    }
    if {[string match u_weight_* $to]} {
        return weight
    }
    if {[string match *.u_div.* $to] || [string match *u_div* $to]} {
        return divider
    }
    if {[string match g_lane* $to]} {
        return lane
    }
    if {[string match u_winner.* $to]} {
        return winner
    }
    if {[string match u_disp_out.* $to]} {
        return readout
    }
    return other
}

# launch clock, cells, wires and capture clock of a path, in ns
proc clock_arrival {inst delay} {
    if {$inst eq ""} {
        return 0.0
    }
    set property [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set capture [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
    foreach pin [get_pins -quiet $inst/*] {
        if {[get_property $pin is_clock] || [string match *CLK [get_full_name $pin]]} {
            if {[get_property $pin direction] eq "input"} {
                return [list [get_property $pin $property] [get_property $pin $capture]]
            }
        }
    }
    return {}
}

# cells and wires along a path, from its points alone: a query of pin arrivals would renew the search and free
# the path
proc path_steps {path_end} {
    set points [get_property $path_end points]
    set cells 0.0
    set wires 0.0
    set previous ""
    foreach point $points {
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property [get_property $point pin] direction] eq "input"} {
                set wires [expr {$wires + $step}]
            } else {
                set cells [expr {$cells + $step}]
            }
        }
        set previous $arrival
    }
    list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        [get_property [lindex $points 0] arrival] $cells $wires
}

# a register's clock-to-output starts at its clock pin, which the path's first point does not hold
proc split_path {steps delay} {
    lassign $steps start end first cells wires
    set launch [lindex [clock_arrival [instance_of $start] $delay] 0]
    set capture [lindex [clock_arrival [instance_of $end] $delay] 1]
    if {$launch eq "" || [instance_of $start] eq ""} {
        set launch 0.0
    }
    if {$capture eq "" || [instance_of $end] eq ""} {
        set capture 0.0
    }
    set cells [expr {$cells + $first - $launch}]
    format "launch clock %.3f, cells %.3f, wires %.3f, capture clock %.3f" $launch $cells $wires $capture
}

set classes {sram_read sram_inputs linebuf_fanout weight lane divider winner readout axi between_clocks
    gate_enable_scheduler gate_enable_other isolated_operands ports other}
foreach class $classes {
    set count($class,fail) 0
    set count($class,near) 0
    set worst($class) ""
}

set path_ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 1e6 -sort_by_slack]
if {![llength $path_ends]} {
    fail "no timed path"
}
set total 0
set tns 0.0
set wns ""
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    incr total
    if {$wns eq "" || $slack < $wns} {
        set wns $slack
    }
    if {$slack < 0} {
        set tns [expr {$tns + $slack}]
    }
    set class [path_class $path_end]
    if {$slack < 0} {
        incr count($class,fail)
    } elseif {$slack < $near} {
        incr count($class,near)
    }
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack [path_steps $path_end]]
    }
}
puts [format "FIGURE %s_wns_ns %.3f" [expr {$delay eq "max" ? "setup" : "hold"}] $wns]
puts [format "FIGURE %s_tns_ns %.3f" [expr {$delay eq "max" ? "setup" : "hold"}] $tns]
puts "$total endpoints timed"
foreach class $classes {
    if {$worst($class) eq ""} {
        puts [format "class %-22s no endpoint" $class]
        continue
    }
    lassign $worst($class) slack steps
    puts [format "class %-22s %5d under 0, %5d under %.2f ns, worst %+.3f ns: %s to %s; %s" $class $count($class,fail) \
        $count($class,near) $near $slack [lindex $steps 0] [lindex $steps 1] [split_path $steps $delay]]
}

# delay cells on the SRAM inputs, which pad their hold
if {$delay eq "min"} {
    set delay_cells 0
    set delay_area 0.0
    foreach cell [get_cells -quiet *] {
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_dlygate* $ref]} {
            incr delay_cells
            set delay_area [expr {$delay_area + [get_property [get_lib_cells */$ref] area]}]
        }
    }
    puts [format "delay cells: %d, %.1f um2" $delay_cells $delay_area]
}

if {$failures} {
    puts "FAIL $failures faults"
    exit 1
}
puts "PASS"

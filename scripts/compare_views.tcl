set session $::env(COMPARE_SESSION)
set corner $::env(COMPARE_CORNER)
set design $::env(DESIGN_NAME)
set folder $::env(COMPARE_DIR)
set flat_figures $::env(COMPARE_FLAT)
set tolerance_ps 10.0

# arc groups
# name, port direction, port pattern, check, label
set groups {
    disp_out_late        output disp_out_*     late  "clock to disp_out_*, late"
    disp_out_early       output disp_out_*     early "clock to disp_out_*, early"
    pix_in_ready_late    output pix_in_ready   late  "clock to pix_in_ready, late"
    pix_in_ready_early   output pix_in_ready   early "clock to pix_in_ready, early"
    pix_in_setup         input  pix_in_*       setup "setup of pix_in_*"
    pix_in_hold          input  pix_in_*       hold  "hold of pix_in_*"
    s_axi_setup          input  s_axi_*        setup "setup of s_axi_* inputs"
    s_axi_hold           input  s_axi_*        hold  "hold of s_axi_* inputs"
    s_axi_out_late       output s_axi_*        late  "clock to s_axi_* outputs, late"
    s_axi_out_early      output s_axi_*        early "clock to s_axi_* outputs, early"
    disp_out_ready_setup input  disp_out_ready setup "setup of disp_out_ready"
    disp_out_ready_hold  input  disp_out_ready hold  "hold of disp_out_ready"
}

# groups allowed past the tolerance, each with its reason
set explained {}

# ports that must have no arc in either session, with the reason
set without_arcs {
    {s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]}
    "the byte offsets of the AXI4-Lite addresses are not read"
    {s_axi_rresp[0] s_axi_rresp[1]}
    "the read response is tied to OKAY"
}

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "FAIL $text"
}

proc finish {} {
    if {[llength $::problems]} {
        puts "FAIL $::session session at the $::corner corner: [llength $::problems] problems"
        exit 1
    }
}

proc read_file {name} {
    set in [open $name]
    set text [read $in]
    close $in
    return $text
}

proc write_file {name text} {
    set out [open $name w]
    puts -nonewline $out $text
    close $out
}

# comparison constraints
# the view's constraints with every port delay set to 0 on its own clock and no uncertainty, so that a path
# from or to a port measures the arc itself. The port delays of the hand-off copy count from a register
# inside the block, which a top cannot name.
proc derive_constraints {source target} {
    set kept {}
    set delays [dict create input {} output {}]
    set command ""
    foreach line [split [read_file $source] \n] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        set word [lindex [split [string trimleft $command]] 0]
        switch -- $word {
            set_input_delay -
            set_output_delay {
                set direction [dict get {set_input_delay input set_output_delay output} $word]
                if {[regexp {\n|-clock_fall} $command]
                    || ![regexp {\-clock \[get_clocks \{([^{}]+)\}\]} $command -> clock]
                    || ![regexp {\[get_ports \{([^{}]+)\}\]$} $command -> port]} {
                    problem "unparsed line of $source: $command"
                } elseif {[dict exists $delays $direction $port] && [dict get $delays $direction $port] ne $clock} {
                    problem "$port has delays on two clocks in $source"
                } else {
                    dict set delays $direction $port $clock
                }
            }
            current_design -
            set_clock_uncertainty {}
            default {
                lappend kept $command
            }
        }
        set command ""
    }
    lappend kept "# port delays of the comparison"
    foreach direction {input output} {
        dict for {port clock} [dict get $delays $direction] {
            lappend kept "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
        }
    }
    write_file $target "# written by scripts/compare_views.tcl from $source\n[join $kept \n]\n"
    return $delays
}

# one arc: clock-to-output is the arrival at the port, setup is the period less the slack and hold the
# negative slack, with no port delay. The result is a value in ns, or "missing" when no path exists.
proc measure {direction port clock edge check} {
    set side [dict get {late max early min setup max hold min} $check]
    if {$direction eq "output"} {
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
    } else {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side]
    }
    set found {}
    foreach end $ends {
        if {$direction eq "output"} {
            if {![$end is_output_delay]} {
                continue
            }
            if {[get_property [get_property $end startpoint] is_port]} {
                problem "$port $edge $check: the path starts at input [get_full_name [get_property $end startpoint]]"
                continue
            }
            set value [sta::time_sta_ui [$end data_arrival_time]]
        } else {
            if {![$end is_check]} {
                continue
            }
            set capture [get_name [get_property $end endpoint_clock]]
            if {$capture ne $clock} {
                problem "$port $edge $check: the path is captured by $capture, not by $clock"
                continue
            }
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                problem "$port $edge $check: unparsed slack '$slack'"
                continue
            }
            set value [expr {$check eq "setup" ? [get_property [get_clocks $clock] period] - $slack : -$slack}]
        }
        if {![string is double -strict $value] || abs($value) > 1e3} {
            problem "$port $edge $check: unparsed value '$value'"
            continue
        }
        lappend found $value
    }
    if {![llength $found]} {
        return missing
    }
    set found [lsort -real $found]
    return [format %.5f [expr {$check eq "early" ? [lindex $found 0] : [lindex $found end]}]]
}

# input slews of the flat session
# write_timing_model characterizes the setup of each input with every other input at its max transition, the
# worst case of what the view lets a top drive them with. A gate that two inputs share takes the slower of the
# two slews on its late side, so the address decode of the AXI4-Lite port comes out slower than with the other
# inputs at 0: by 13.4 ps at s_axi_awaddr[7] at the slow corner of release 1.6, which failed the comparison
# while the flat session held every input at 0 (run r49). Hold it characterizes with the other inputs at 0, the
# early worst case, and the clock-to-output arcs of release 1.6 do not move with the input slews. The flat
# session therefore times the setup of each input with the other inputs at their max transition and the input
# itself at 0, the view's first table point, and every other arc with all inputs at 0. The clock ports stay at
# 0. An input without a gate on its net has no max transition and no arc, and stays at 0.
set input_limits {}
set inputs_at_limit 0
set input_at_zero ""

proc library_max_transition {file} {
    if {![dict exists $::library_limits $file]} {
        if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)\s*;} [read_file $file] -> limit]} {
            set limit ""
        }
        dict set ::library_limits $file $limit
    }
    return [dict get $::library_limits $file]
}

# the max transition of each input port but the clocks': the smallest default_max_transition of the libraries
# whose cells its net drives
proc find_input_limits {} {
    set ::library_limits {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set limit ""
        set net [get_nets -quiet -of_objects $port]
        if {[llength $net]} {
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                foreach cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]] {
                    set value [library_max_transition [get_property $cell filename]]
                    if {$value ne "" && ($limit eq "" || $value < $limit)} {
                        set limit $value
                    }
                }
            }
        }
        if {$limit eq ""} {
            continue
        }
        dict set ::input_limits $name [list $port $limit]
    }
    if {![dict size $::input_limits]} {
        problem "no input port has a max transition in the libraries"
    }
}

proc set_input_slews {direction port check} {
    if {$::session ne "flat"} {
        return
    }
    if {$direction eq "input" && $check eq "setup"} {
        if {!$::inputs_at_limit} {
            dict for {name entry} $::input_limits {
                set_input_transition [lindex $entry 1] [lindex $entry 0]
            }
            set ::inputs_at_limit 1
        }
        if {$::input_at_zero ne $port} {
            if {[dict exists $::input_limits $::input_at_zero]} {
                lassign [dict get $::input_limits $::input_at_zero] object limit
                set_input_transition $limit $object
            }
            if {[dict exists $::input_limits $port]} {
                set_input_transition 0 [lindex [dict get $::input_limits $port] 0]
            }
            set ::input_at_zero $port
        }
    } elseif {$::inputs_at_limit} {
        dict for {name entry} $::input_limits {
            set_input_transition 0 [lindex $entry 0]
        }
        set ::inputs_at_limit 0
        set ::input_at_zero ""
    }
}

proc measure_groups {delays} {
    set figures {}
    foreach {name direction pattern check label} $::groups {
        dict for {port clock} [dict get $delays $direction] {
            if {![string match $pattern $port]} {
                continue
            }
            set_input_slews $direction $port $check
            foreach edge {rise fall} {
                dict set figures "$port $edge $check" [measure $direction $port $clock $edge $check]
            }
        }
    }
    set_input_slews output "" late
    return $figures
}

puts "$session session, $corner corner"
file mkdir $folder
set constraints [file join $folder ${session}_${corner}.sdc]

# flat: the final layout in the flow's own session, with this corner's libraries and parasitics
if {$session eq "flat"} {
    if {$::env(CORNERS) ne $corner} {
        puts "FAIL the flat session must load the $corner corner alone, not '$::env(CORNERS)'"
        exit 1
    }
    source flow/setup.tcl
    set delays [derive_constraints $::env(COMPARE_SDC) $constraints]
    finish
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_constraints $constraints
    read_spef $::env(COMPARE_SPEF)
    # the inputs of a gate that carry one signal are timed one by one, as in the view writer's session
    source $::env(VIEW_TIMING_HOOK)
    puts "read $::env(RESULTS_DIR)/6_final.odb, $::env(COMPARE_SPEF) and $constraints"
    find_input_limits
    finish
    set limits [lsort -unique -real [lmap entry [dict values $input_limits] {lindex $entry 1}]]
    set slews "each input's setup with the other inputs of [dict size $input_limits] at their max transition ([join $limits {, }] ns)"
    puts "timing $slews, every other arc with all inputs at 0"

    set figures [measure_groups $delays]
    finish
    set lines [list "# flat figures at the $corner corner, written by scripts/compare_views.tcl" "# $slews"]
    dict for {arc value} $figures {
        lappend lines "$arc $value"
    }
    write_file $flat_figures "[join $lines \n]\n"
    puts "wrote [dict size $figures] arcs to $flat_figures"
    exit 0
}

if {$session ne "top"} {
    puts "FAIL unknown session '$session'"
    exit 1
}

# view at top: the view as the one cell of a small top, with the same clocks, derates and port delays
set view $::env(COMPARE_VIEW)
foreach file [list $view $::env(COMPARE_SDC) $flat_figures] {
    if {![file readable $file]} {
        problem "cannot read $file"
    }
}
finish
read_liberty $view
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
    problem "$view holds [llength $cells] cells named $design"
    finish
}

set ports {}
set connections {}
set declarations {}
foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus_bit]} {
        continue
    }
    set name [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
        set bits {}
        set members [$pin member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    set direction [get_property $pin direction]
    if {![dict exists {input input output output tristate output bidirect inout} $direction]} {
        problem "pin $name of $view has direction $direction"
        continue
    }
    lappend ports $name
    lappend declarations "  [dict get {input input output output tristate output bidirect inout} $direction] $range$name;"
    lappend connections ".$name\($name\)"
}
finish
set netlist [file join $folder top_${corner}.v]
write_file $netlist "module top ([join $ports {, }]);\n[join $declarations \n]\n  $design u_block ([join $connections {, }]);\nendmodule\n"
read_verilog $netlist
link_design top

set delays [derive_constraints $::env(COMPARE_SDC) $constraints]
finish
sta::redirect_string_begin
set status [catch {read_sdc $constraints} message]
set text [sta::redirect_string_end]
if {$status} {
    problem "$constraints: $message"
}
foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        problem "$constraints: $line"
    }
}
finish
puts "read $view as u_block of $netlist, with $constraints"

set figures [measure_groups $delays]

# comparison with the flat figures
set flat {}
foreach line [split [read_file $flat_figures] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[catch {llength $line} count] || $count != 4
        || (![string is double -strict [lindex $line 3]] && [lindex $line 3] ne "missing")} {
        problem "unparsed line of $flat_figures: $line"
        continue
    }
    dict set flat [join [lrange $line 0 2]] [lindex $line 3]
}
dict for {arc value} $flat {
    if {![dict exists $figures $arc]} {
        problem "$arc of $flat_figures is not an arc of the view's constraints"
    }
}

set table [list [format "%-32s %5s %10s %10s %10s  %s" group arcs "flat ns" "view ns" "diff ps" "largest at"]]
set figure_lines {}
set verdicts {}
set compared 0
foreach {name direction pattern check label} $groups {
    set count 0
    set flat_values {}
    set view_values {}
    set largest ""
    set unmatched {}
    set reasons {}
    dict for {arc value} $figures {
        lassign $arc port edge arc_check
        if {$arc_check ne $check || ![string match $pattern $port] || ![dict exists $delays $direction $port]} {
            continue
        }
        if {![dict exists $flat $arc]} {
            problem "$label: $port $edge is not in $flat_figures"
            continue
        }
        set flat_value [dict get $flat $arc]
        set reason ""
        foreach {listed why} $without_arcs {
            if {$port in $listed} {
                set reason $why
            }
        }
        if {$reason ne ""} {
            if {$value ne "missing" || $flat_value ne "missing"} {
                problem "$label: $port $edge is listed without arcs but has one (view $value, flat $flat_value)"
            } else {
                lappend unmatched "$port $edge"
                if {$reason ni $reasons} {
                    lappend reasons $reason
                }
            }
            continue
        }
        if {$value eq "missing" || $flat_value eq "missing"} {
            problem "$label: $port $edge has no arc (view $value, flat $flat_value)"
            continue
        }
        incr count
        lappend flat_values $flat_value
        lappend view_values $value
        set difference [expr {1000.0 * ($value - $flat_value)}]
        if {abs($difference) < 0.05} {
            set difference 0.0
        }
        if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
            set largest [list $difference $port $edge]
        }
    }
    if {[llength $unmatched]} {
        puts "explained: [llength $unmatched] arcs of $label absent in both sessions ([join $reasons {, }])"
    }
    if {$count == 0} {
        problem "$label: no arc compared"
        continue
    }
    incr compared $count
    set pick [expr {$check eq "early" ? 0 : "end"}]
    lassign $largest difference port edge
    set where [expr {$difference == 0.0 ? "-" : "$port $edge"}]
    lappend table [format "%-32s %5d %10.3f %10.3f %+10.1f  %s" $label $count \
        [lindex [lsort -real $flat_values] $pick] [lindex [lsort -real $view_values] $pick] $difference $where]
    lappend figure_lines [format "FIGURE view_diff_%s_%s_ps %.1f" $name $corner $difference]
    if {abs($difference) > $tolerance_ps} {
        if {[dict exists $explained $name]} {
            lappend verdicts "explained: $label differs by [format %+.1f $difference] ps at $port $edge ([dict get $explained $name])"
        } else {
            lappend verdicts "FAIL $label differs by [format %+.1f $difference] ps at $port $edge, beyond $tolerance_ps ps"
            lappend problems "$label beyond the tolerance"
        }
    }
}

puts "view $view against $flat_figures, difference is view less flat"
puts [join $table \n]
puts [join $figure_lines \n]
if {[llength $verdicts]} {
    puts [join $verdicts \n]
}
finish
puts "PASS view at the $corner corner within $tolerance_ps ps of the flat layout on $compared arcs"
exit 0

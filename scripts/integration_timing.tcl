set corner $::env(CHECK_CORNER)
set grade $::env(CHECK_GRADE)
set tolerance $::env(CLOCK_PIN_TOLERANCE)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc figure {name value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$name has no value ($value)"
        return
    }
    puts [format "FIGURE %s %.3f" $name $value]
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

# one corner a session
# with several corners loaded, one corner's delays reach another's figures
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
puts [format "corner %s, grade %s MHz (clk %.3f ns), %d cells, parasitics %s, constraints %s" $corner $grade \
    [get_property [get_clocks clk] period] [llength [get_cells -hierarchical *]] $::env(CHECK_SPEF) $::env(CHECK_SDC)]

# register clock arrivals
# the SoC balances its tree to the mean arrival of each clock at the block's registers. SRAM clock pins are
# clocked early on purpose and are given as their lead on the mean of clk.
set sram_pins {}
set register_arrival {}
set span_pins {}
set slew_pins {}
foreach clock {clk aclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend slew_pins $pin
        set arrival [late_arrival $pin]
        if {$arrival eq ""} {
            fail "clock pin [get_full_name $pin] of $clock has no arrival"
            continue
        }
        lappend span_pins [list $arrival [get_full_name $pin]]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::env(SRAM_MACROS)} {
            lappend sram_pins [list [get_full_name $pin] $arrival [get_full_name $cell]]
            continue
        }
        dict set register_arrival [get_full_name $cell] $arrival
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        fail "clock $clock reaches no register"
        continue
    }
    set mean($clock) [mean $arrivals]
    set sorted [lsort -real $arrivals]
    puts [format "clock %s: %d registers, arrivals %.3f to %.3f ns" $clock [llength $arrivals] [lindex $sorted 0] \
        [lindex $sorted end]]
    figure clock_${clock}_mean_${corner}_ns $mean($clock)
    figure clock_${clock}_latest_${corner}_ns [lindex $sorted end]
    figure clock_${clock}_earliest_${corner}_ns [lindex $sorted 0]
    lappend all_arrivals {*}$arrivals
}
if {[info exists all_arrivals]} {
    set sorted [lsort -real $all_arrivals]
    figure clock_skew_${corner}_ns [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# the SoC's tree
# the two means stay together, so that one balance serves both clocks, and neither comes later than the
# previous release's by more than the SoC's tree can absorb
if {[info exists mean(clk)] && [info exists mean(aclk)]} {
    set apart [expr {abs($mean(clk) - $mean(aclk))}]
    figure clock_means_apart_${corner}_ns $apart
    if {$apart > $::env(CLOCK_MEAN_MATCH)} {
        fail [format "the clk and aclk mean arrivals lie %.3f ns apart, over %.2f ns" $apart $::env(CLOCK_MEAN_MATCH)]
    }
}
foreach {clock base} [dict get $::env(CLOCK_MEAN_BASE) $corner] {
    if {![info exists mean($clock)]} {
        continue
    }
    set move [expr {$mean($clock) - $base}]
    figure clock_${clock}_mean_move_${corner}_ns $move
    if {$move > $::env(CLOCK_MEAN_RISE)} {
        fail [format "the %s mean arrival is %.3f ns later than the previous release's %.3f ns, over %.2f ns" \
            $clock $move $base $::env(CLOCK_MEAN_RISE)]
    }
}

# span over every clock pin
# the skew target holds from the earliest to the latest clock pin of both clocks, the early SRAM clock pins and
# the late capture registers included
if {[llength $span_pins]} {
    set span_pins [lsort -real -index 0 $span_pins]
    lassign [lindex $span_pins 0] earliest earliest_pin
    lassign [lindex $span_pins end] latest latest_pin
    set span [expr {$latest - $earliest}]
    puts [format "clock span: %d register and SRAM clock pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
        [llength $span_pins] $earliest $earliest_pin $latest $latest_pin]
    figure clock_span_${corner}_ns $span
    if {$span > $::env(CLOCK_SPAN_LIMIT)} {
        fail [format "clock span %.3f ns from %s to %s, over %.2f ns" $span $earliest_pin $latest_pin \
            $::env(CLOCK_SPAN_LIMIT)]
    }
}

# clock gates
# a gate sits above its registers in the tree, so the span with the gates' clock pins is only reported
set gate_pins {}
foreach gate_cell $::env(CLOCK_GATE_CELLS) {
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $gate_cell"] {
        set pin [get_pins -quiet [get_full_name $gate]/CLK]
        if {![llength $pin]} {
            fail "clock gate [get_full_name $gate] has no CLK pin"
            continue
        }
        lappend slew_pins $pin
        set arrival [late_arrival $pin]
        if {$arrival eq ""} {
            fail "clock gate pin [get_full_name $pin] has no arrival"
            continue
        }
        lappend gate_pins [list $arrival [get_full_name $pin]]
    }
}
if {![llength $gate_pins]} {
    fail "no clock gate ($::env(CLOCK_GATE_CELLS)) found"
} elseif {[llength $span_pins]} {
    set gate_pins [lsort -real -index 0 $gate_pins]
    lassign [lindex $gate_pins 0] gate_earliest gate_earliest_pin
    set every_pin [lsort -real -index 0 [concat $span_pins $gate_pins]]
    set span [expr {[lindex $every_pin end 0] - [lindex $every_pin 0 0]}]
    puts [format "clock gates: %d clock pins, earliest %.3f ns at %s" [llength $gate_pins] $gate_earliest \
        $gate_earliest_pin]
    figure clock_gate_earliest_${corner}_ns $gate_earliest
    figure clock_span_with_gates_${corner}_ns $span
}

# SRAM leads
# each SRAM clock pin against the clk mean and against the mean of the registers whose data pins its SRAM's
# outputs drive without a cell between them
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
if {[llength $sram_pins] != 6} {
    fail "[llength $sram_pins] SRAM clock pins found, 6 expected"
}
puts [format "sram %-28s %8s %10s %8s %12s" "clock pin" "arrival" "clk mean" "capture" "capture mean"]
set leads {}
foreach entry [lsort -index 0 $sram_pins] {
    lassign $entry pin arrival sram
    set captures {}
    foreach output [get_pins -of_objects [get_cells $sram] -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $output] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[dict exists $data_pins [get_full_name $load]]} {
                    dict set captures [get_full_name [get_cells -of_objects $load]] 1
                }
            }
        }
    }
    set capture_arrivals {}
    foreach register [dict keys $captures] {
        if {![dict exists $register_arrival $register]} {
            fail "capture register $register of $sram has no clock arrival"
            continue
        }
        lappend capture_arrivals [dict get $register_arrival $register]
    }
    if {![llength $capture_arrivals] || ![info exists mean(clk)]} {
        fail "$pin: no clk mean or no capture register"
        continue
    }
    set capture_mean [mean $capture_arrivals]
    set clk_lead [expr {$mean(clk) - $arrival}]
    set capture_lead [expr {$capture_mean - $arrival}]
    puts [format "sram %-28s %8.3f %10.3f %8d %12.3f" $pin $arrival $clk_lead [llength $capture_arrivals] $capture_lead]
    lappend leads [list $clk_lead $capture_lead]
}
if {[llength $leads]} {
    figure sram_lead_clk_mean_least_${corner}_ns [tcl::mathfunc::min {*}[lmap lead $leads {lindex $lead 0}]]
    figure sram_lead_capture_mean_least_${corner}_ns [tcl::mathfunc::min {*}[lmap lead $leads {lindex $lead 1}]]
}

# clock pin slews
# every register, SRAM and clock gate clock pin at the typical corner, the larger of rise and fall
if {$corner eq "typ"} {
    set worst {-1.0 ""}
    foreach pin $slew_pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || abs($slew) > 1e6} {
            fail "clock pin [get_full_name $pin] has no slew"
            continue
        }
        if {$slew > $::env(CLOCK_PIN_SLEW_LIMIT)} {
            fail [format "clock pin slew %.4f ns at %s, over %.3f ns at the typ corner" $slew [get_full_name $pin] \
                $::env(CLOCK_PIN_SLEW_LIMIT)]
        }
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    puts [format "clock pin slew: %d clock pins, worst %.4f ns at %s" [llength $slew_pins] {*}$worst]
    figure clock_pin_slew_worst_${corner}_ns [lindex $worst 0]
}

# worst slack of each interface
# setup at the slow corner, hold at the fast one, as the port budgets are given
set interfaces {
    pixel_in_inputs {-from {pix_in_valid pix_in_sof pix_in_data*}}
    pixel_in_ready {-to {pix_in_ready}}
    disparity_outputs {-to {disp_out_valid disp_out_sof disp_out_eol disp_out_data*}}
    disparity_ready {-from {disp_out_ready}}
    axi_inputs {-from {s_axi_*}}
    axi_outputs {-to {s_axi_*}}
}
proc worst {delay arguments} {
    set options {}
    foreach {option ports} $arguments {
        lappend options $option [get_ports $ports]
    }
    set paths [find_timing_paths {*}$options -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
if {$corner ne "typ"} {
    set delay [dict get {slow max fast min} $corner]
    set kind [dict get {slow setup fast hold} $corner]
    foreach {name arguments} $interfaces {
        lassign [worst $delay $arguments] slack from to
        figure port_${name}_${kind}_${corner}_${grade}mhz_ns $slack
        if {[string is double -strict $slack] && $slack < 0} {
            fail [format "%s %s slack %.3f ns at %s MHz, from %s to %s" $name $kind $slack $grade $from $to]
        }
    }
}

# paths between the clocks
# their hold slack must cover the tolerance that the SoC is granted between the clock pins
foreach {from to} {clk aclk aclk clk} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            fail "no path from $from to $to"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set kind [dict get {max setup min hold} $delay]
        figure crossing_${from}_${to}_${kind}_${corner}_${grade}mhz_ns $slack
        if {$corner eq "fast" && $delay eq "min" && $slack < $tolerance} {
            fail [format "hold from %s to %s %.3f ns, under the clock pin tolerance of %.2f ns" $from $to $slack $tolerance]
        }
    }
}

if {$failures} {
    puts "FAIL $failures problems at the $corner corner, $grade MHz"
    exit 1
}
puts "PASS $corner corner, $grade MHz"
exit 0

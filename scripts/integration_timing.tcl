set corner $::env(CHECK_CORNER)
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

# one corner a session
# with several corners loaded, one corner's delays reach another's figures
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
puts "corner $corner, [llength [get_cells -hierarchical *]] cells, parasitics $::env(CHECK_SPEF), constraints $::env(CHECK_SDC)"

# register clock arrivals
# the SoC balances its tree to the mean arrival of each clock at the block's registers. SRAM clock pins are
# clocked early on purpose and are given as their lead on the mean of clk.
set sram_pins {}
foreach clock {clk aclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "clock pin [get_full_name $pin] of $clock has no arrival"
            continue
        }
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sram_pins [list [get_full_name $pin] $arrival]
            continue
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        fail "clock $clock reaches no register"
        continue
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set mean($clock) [expr {$sum / [llength $arrivals]}]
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
if {[llength $sram_pins] != 6} {
    fail "[llength $sram_pins] SRAM clock pins found, 6 expected"
}
foreach entry [lsort -index 0 $sram_pins] {
    lassign $entry pin arrival
    if {[info exists mean(clk)]} {
        puts [format "sram clock pin %-28s lead on the clk mean %.3f ns" $pin [expr {$mean(clk) - $arrival}]]
    }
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
    return [get_property [lindex $paths 0] slack]
}
if {$corner ne "typ"} {
    set delay [dict get {slow max fast min} $corner]
    set kind [dict get {slow setup fast hold} $corner]
    foreach {name arguments} $interfaces {
        set slack [worst $delay $arguments]
        figure port_${name}_${kind}_${corner}_ns $slack
        if {[string is double -strict $slack] && $slack < 0} {
            fail "$name $kind slack $slack ns"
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
        figure crossing_${from}_${to}_${kind}_${corner}_ns $slack
        if {$corner eq "fast" && $delay eq "min" && $slack < $tolerance} {
            fail [format "hold from %s to %s %.3f ns, under the clock pin tolerance of %.2f ns" $from $to $slack $tolerance]
        }
    }
}

if {$failures} {
    puts "FAIL $failures problems at the $corner corner"
    exit 1
}
puts "PASS $corner corner"
exit 0

source scripts/check_setup.tcl
load_layout $::env(CHECK_CLOCK_DEF) $::env(SLOW_LIB_FILES)

# the release's bars on the register tree, inside the specification's budget of 2.7 ns of insertion and 0.6 ns
# over every register and SRAM clock pin. Clock gates are nodes of the tree and count in neither.
set insertion_limit 2.0
set skew_limit 0.25

# propagated clocks, 5% derate
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {[info exists ::env(CHECK_CLOCK_SPEF)] && $::env(CHECK_CLOCK_SPEF) ne ""} {
    read_spef $::env(CHECK_CLOCK_SPEF)
    puts "parasitics from $::env(CHECK_CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# late arrivals of the rising edge at the register clock pins
# the skew is the spread of these arrivals. Early arrivals would add the derate's 10% of the latency once more.
set failures 0
set flop_arrivals {}
set counted 0
foreach clock {clk aclk} {
    set arrivals {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        incr counted
        set master [get_property [get_property $pin instance] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        if {$master in $::env(SRAM_MACROS)} {
            puts [format "sram clock pin %-40s %.3f ns, left out of the skew" [get_full_name $pin] $arrival]
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL clock $clock reaches no flop"
        incr failures
        continue
    }
    if {$unclocked} {
        puts "FAIL $unclocked clock pins on $clock have no arrival"
        incr failures
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts [format "clock %s: %d flops, arrivals %.3f to %.3f ns, earliest %s, latest %s" $clock [llength $arrivals] \
        $earliest $latest $earliest_pin $latest_pin]
    puts [format "FIGURE clock_insertion_%s_ns %.3f" $clock $latest]
    if {$latest > $insertion_limit} {
        puts [format "FAIL clock %s insertion delay %.3f ns, over %.1f ns" $clock $latest $insertion_limit]
        incr failures
    }
    lappend flop_arrivals {*}$arrivals
}

# spare flops
# their clock pins sit on tie cells, so they belong to no clock and are left out. A spare that a metal change
# has clocked counts again.
set spares 0
foreach pin [get_pins -quiet spare_*/CLK] {
    if {[get_property $pin clocks] eq ""} {
        incr spares
    }
}
puts "spare flops without a clock, left out: $spares"

set registers [expr {[llength [all_registers -clock_pins]] - $spares}]
if {$registers != $counted} {
    puts "FAIL [expr {$registers - $counted}] of $registers register clock pins are on neither clk nor aclk"
    incr failures
}

# skew over the flops of both clocks
if {[llength $flop_arrivals]} {
    set flop_arrivals [lsort -real -index 0 $flop_arrivals]
    set skew [expr {[lindex $flop_arrivals end 0] - [lindex $flop_arrivals 0 0]}]
    puts [format "FIGURE clock_skew_ns %.3f" $skew]
    if {$skew > $skew_limit} {
        puts [format "FAIL skew %.3f ns over the flops of both clocks, over %.2f ns" $skew $skew_limit]
        incr failures
    }
}

if {$failures} {
    puts "FAIL clock check: $failures failures"
    exit 1
}
puts "PASS clock check: insertion delay and skew within limits at the slow corner"

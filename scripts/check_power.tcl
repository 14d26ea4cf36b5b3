# speed grade
# the functional constraints read clk's period from CLK_PERIOD_NS, and the clock pins' activity follows it,
# not the activity files
if {![info exists ::env(CLK_PERIOD_NS)] || ![string is double -strict $::env(CLK_PERIOD_NS)]
    || $::env(CLK_PERIOD_NS) <= 0} {
    puts "FAIL no clk period in CLK_PERIOD_NS"
    exit 1
}
set clk_period $::env(CLK_PERIOD_NS)
set grade [format "%.0f MHz" [expr {1000.0 / $clk_period}]]
set figure_prefix power
if {[info exists ::env(CHECK_POWER_FIGURES)] && $::env(CHECK_POWER_FIGURES) ne ""} {
    set figure_prefix $::env(CHECK_POWER_FIGURES)
}
puts "grade $grade, clk period $clk_period ns"

source scripts/check_setup.tcl
load_layout $::env(CHECK_POWER_DEF) $::env(CHECK_POWER_LIB_FILES)

set idle_limit 15.0
set half_limit 60.0
set annotated_limit 95.0
set period_tolerance 1.0

if {[info exists ::env(CHECK_POWER_SPEF)] && $::env(CHECK_POWER_SPEF) ne ""} {
    read_spef $::env(CHECK_POWER_SPEF)
    puts "parasitics from $::env(CHECK_POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# clocks are propagated through the tree, so that the slew at each clock pin sets the internal power of the
# flip-flops and clock gates as the tree gives it, not as an ideal edge would
set_propagated_clock [all_clocks]
puts "clocks propagated"

set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# cell groups
# a clock tree buffer is a buffer or inverter that drives a clock net, or a cell that the clock tree stage
# named (clkbuf, clock_balance, sram_clock_tap, sram_branch). The spare cells, flop included, and their ties form a group
# of their own. The hold group takes the repair's hold buffers and every delay
# cell, also those that the repair named load_slew or rebuffer. Fill cells draw nothing and are left out, which
# the sum of the groups confirms.
set group_names {clock_tree clock_gates flops hold_delay spare other}
foreach group [concat $group_names sram] {
    set members($group) {}
}
set grouped_cells {}
set group_of {}

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin clocks] ne ""} {
            return 1
        }
    }
    return 0
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

foreach cell [get_cells -filter "ref_name !~ sg13g2_fill*"] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set group sram
    } elseif {[string match spare_* $name]} {
        set group spare
    } elseif {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        set group clock_gates
    } elseif {[dict exists $registers $name]} {
        set group flops
    } elseif {[string match hold* $name] || [string match sg13g2_dlygate* $master]} {
        set group hold_delay
    } elseif {[regexp {^(clkbuf|clock_|sram_clock|sram_branch)} $name]
              || (([get_property $cell is_buffer] || [get_property $cell is_inverter]) && [drives_clock $cell])} {
        set group clock_tree
    } else {
        set group other
    }
    lappend members($group) $cell
    lappend grouped_cells $cell
    dict set group_of $name $group
}

# membership, for the sign-off engine's instances to be grouped alike
set channel [open $::env(CHECK_POWER_SAIF_DIR)/groups.tsv w]
dict for {name group} $group_of {
    puts $channel "[string map {\\ {}} $name]\t$group"
}
close $channel

foreach group [concat $group_names sram] {
    set area($group) 0.0
    foreach cell $members($group) {
        set area($group) [expr {$area($group) + [get_property [get_property $cell liberty_cell] area]}]
    }
    puts [format "group %-11s %6d cells %10.1f um2" $group [llength $members($group)] $area($group)]
}

# power by group
# the instance report goes to a file, kept beside the activity, because OpenROAD prints it past
# with_output_to_variable.
proc group_power {load cells macros} {
    set file $::env(CHECK_POWER_SAIF_DIR)/$load.instances.rpt
    report_power -instances $::grouped_cells -digits 6 > $file
    set channel [open $file]
    set report [read $channel]
    close $channel

    foreach group [concat $::group_names sram] {
        set watts($group) 0.0
        set rows($group) 0
    }
    set strangers 0
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
            || ![string is double -strict $total]} {
            continue
        }
        set name [string map {\\ {}} $name]
        if {![dict exists $::group_of $name]} {
            incr strangers
            continue
        }
        set group [dict get $::group_of $name]
        set watts($group) [expr {$watts($group) + $total}]
        incr rows($group)
    }

    if {$strangers} {
        fail "test=$load: $strangers instances of the power report are in no group"
    }

    set sum 0.0
    puts [format "%-12s %7s %12s %10s %8s" group cells "area (um2)" "power (mW)" share]
    foreach group [concat $::group_names sram] {
        if {$rows($group) != [llength $::members($group)]} {
            fail "test=$load: $rows($group) of [llength $::members($group)] $group instances read from the power report"
        }
        set milliwatts($group) [expr {1000.0 * $watts($group)}]
        if {$group eq "sram"} {
            puts [format "%-12s %7d %12.1f %10.3f" $group $rows($group) $::area($group) $milliwatts($group)]
            continue
        }
        set sum [expr {$sum + $milliwatts($group)}]
        set share [expr {$cells > 0 ? 100.0 * $milliwatts($group) / $cells : 0.0}]
        puts [format "%-12s %7d %12.1f %10.3f %7.1f%%" $group $rows($group) $::area($group) $milliwatts($group) $share]
    }
    puts [format "%-12s %7s %12s %10.3f" "cells, sum" "" "" $sum]
    foreach group [concat $::group_names sram] {
        puts [format "FIGURE %s_%s_%s_mw %.3f" $::figure_prefix $load $group $milliwatts($group)]
    }

    if {abs($sum - $cells) > 0.001 * $cells} {
        fail [format "test=%s: groups add up to %.3f mW, standard cells %.3f mW" $load $sum $cells]
    }
    if {abs($milliwatts(sram) - $macros) > 0.001 * $macros} {
        fail [format "test=%s: sram instances add up to %.3f mW, macros %.3f mW" $load $milliwatts(sram) $macros]
    }
}

# clk period of the bench run
# the run's length over its clk cycles must give the grade's period, so that one grade's activity is never
# read at the other's clock
proc activity_period {load saif log} {
    set channel [open $saif]
    set header [read $channel 4096]
    close $channel
    set channel [open $log]
    set text [read $channel]
    close $channel
    set units {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)} $header -> scale unit]
        || ![regexp {\(DURATION\s+(\d+)\s*\)} $header -> duration]
        || ![regexp -line {^test \S+:.* (\d+) clk cycles$} $text -> cycles] || $cycles == 0} {
        fail "no run length or clk cycle count for test=$load"
        return
    }
    set period [expr {double($duration) * $scale * [dict get $units $unit] / $cycles}]
    puts [format "test=%s: bench ran clk at %.3f ns over %d cycles" $load $period $cycles]
    if {abs($period - $::clk_period) > $::period_tolerance / 100.0 * $::clk_period} {
        fail [format "test=%s: the bench ran clk at %.3f ns, not at the grade's %s ns" $load $period $::clk_period]
    }
}

# standard cells are every group but the macros and pads
proc cell_power {load} {
    set saif $::env(CHECK_POWER_SAIF_DIR)/$load.saif
    set log $::env(CHECK_POWER_SAIF_DIR)/$load.log
    if {![file exists $saif] || ![file exists $log]} {
        fail "no activity or log of test=$load in $::env(CHECK_POWER_SAIF_DIR)"
        return ""
    }
    set channel [open $log]
    set bench [regexp -line {^BENCH PASS} [read $channel]]
    close $channel
    if {!$bench} {
        fail "the bench run test=$load did not pass, so its activity is not that load's"
    }
    activity_period $load $saif $log

    read_saif -scope $::env(CHECK_POWER_SCOPE) $saif
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
        fail "no annotation count for test=$load"
        return ""
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$share < $::annotated_limit} {
        fail [format "test=%s annotates %.1f%% of the pins, under %.0f%%" $load $share $::annotated_limit]
    }

    with_output_to_variable report {report_power -digits 4}
    puts $report
    set groups {}
    foreach group {Macro Pad Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts] || ![string is double -strict $watts]} {
            fail "no $group row in the power report of test=$load"
            return ""
        }
        dict set groups $group $watts
    }
    set cells [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
    puts [format "test=%s: %.1f%% of pins annotated, standard cells %.3f mW, macros %.3f mW" $load $share $cells \
        [expr {1000.0 * [dict get $groups Macro]}]]
    puts [format "FIGURE %s_%s_mw %.3f" $::figure_prefix $load $cells]
    group_power $load $cells [expr {1000.0 * [dict get $groups Macro]}]
    return $cells
}

# loads in the environment are reported and held to no share
set reported_loads {}
if {[info exists ::env(CHECK_POWER_REPORTED_LOADS)]} {
    set reported_loads $::env(CHECK_POWER_REPORTED_LOADS)
}
foreach load [concat {fullload halfload idle} $reported_loads] {
    set power($load) [cell_power $load]
}

if {[string is double -strict $power(fullload)] && $power(fullload) > 0} {
    foreach load {halfload idle} limit [list $half_limit $idle_limit] {
        if {![string is double -strict $power($load)]} {
            continue
        }
        set ratio [expr {100.0 * $power($load) / $power(fullload)}]
        puts [format "FIGURE %s_%s_pct %.1f" $figure_prefix $load $ratio]
        if {$ratio > $limit} {
            fail [format "%s draws %.1f%% of full load, over %.0f%%" $load $ratio $limit]
        }
    }
} else {
    fail "no full-load power to compare with"
}

# bars of the grade
# figures are compared as printed, to three decimals
foreach load {fullload idle} variable {CHECK_POWER_FULL_LIMIT_MW CHECK_POWER_IDLE_LIMIT_MW} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        continue
    }
    set bar $::env($variable)
    if {![string is double -strict $bar]} {
        fail "$variable is not a number: $bar"
        continue
    }
    if {![string is double -strict $power($load)]} {
        fail "no $load power to hold to the bar of $bar mW"
        continue
    }
    set figure [format %.3f $power($load)]
    puts [format "bar %s %s mW at %s, at most %.3f mW" $load $figure $grade $bar]
    if {$figure > $bar} {
        fail [format "%s draws %s mW at %s, over the bar of %.3f mW" $load $figure $grade $bar]
    }
}

if {$failures} {
    puts "FAIL power check at $grade: $failures failures"
    exit 1
}
puts "PASS power check at $grade: idle and half load within their shares of full load"

source flow/setup.tcl
source $::env(HOLD_REPAIR_HOOK)
source flow/eco_steps.tcl
set ::clock_tree_built 1
# each pass loads the stage before it and reads that stage's extraction
set from $::env(SPAN_TRIM_FROM)
set to $::env(SPAN_TRIM_TO)
load_stage $from

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

# the routed layout of the stage before, extracted as the final stage extracts it
# A resized cell's nets fall back to estimates in the session, so the extraction is read again before each
# round and before each check of a change, which gives back every net whose pins are as they were.
proc read_extraction {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/${::from}_$corner.spef
    }
}
read_extraction

# span trim
# The skew target holds over every register and SRAM clock pin of both clocks, and the ECO stage judges it on
# the parasitics of the layout before its own changes and routing, which read the span 0.016 to 0.02 ns under
# the final layout's (run r58). This stage measures it on the routed ECO result, as the integration check does,
# and trims the clock paths of the SRAM clock pins and of the registers that capture their read data:
# - a clock buffer above those registers, below their gate, or an SRAM tap or capture delay buffer, resized to
#   a size of SRAM_TRIM_SIZES;
# - a buffer of those sizes put in ahead of an SRAM clock pin or of one of those buffers.
# Each round takes the one change that lowers a cost most: the span, less SPAN_TRIM_SLACK_WEIGHT times the sum
# over the SRAMs of each one's read slack over SPAN_TRIM_READ_FLOOR ns, up to SPAN_TRIM_SLACK_CAP ns. The credit
# lets a round first give an SRAM read slack, which a later round spends on the span. No change may take an
# SRAM's read slack under the floor, unless it was already under it and does not fall further, nor the worst
# setup slack under the floor or its value before the stage, as the trial times them. A resized cell's nets are
# estimates in the trial, and the stage's closing report can read lower than sign-off (in run r58 the second
# pass reported 0.042 ns, and sign-off then read +0.071 ns at 144 MHz). The rounds end once the span is within
# SPAN_TRIM_TARGET ns, after SPAN_TRIM_ROUNDS rounds, or when no change lowers the cost.
# A buffer put in has no extracted wires until it is routed, and its estimate missed the final arrival of its
# registers by up to 0.07 ns (run r58). The trim therefore runs in two passes, the second on the extraction of
# the first one's routed result, where it may also resize the buffers that the first put in.
set floor $::env(SPAN_TRIM_READ_FLOOR)
set weight $::env(SPAN_TRIM_SLACK_WEIGHT)
set credit_cap $::env(SPAN_TRIM_SLACK_CAP)

set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $::env(SRAM_MACROS) ? [$inst getName] : [continue]}}]
set clock_pins {}
foreach clock {clk aclk} {
    lappend clock_pins {*}[all_registers -clock $clock -edge_triggered -clock_pins]
}
set sram_clock_pins [lmap pin $clock_pins {expr {[is_macro [$pin instance]] ? $pin : [continue]}}]

# registers that capture read data, and the clock buffers above them up to their gate or a shared tree buffer
set capture_cells {}
foreach sram $srams {
    foreach out [get_pins -of_objects [get_cells $sram] -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
            set cell [get_full_name [get_cells -of_objects $load]]
            if {[llength [get_pins -quiet $cell/CLK]]} {
                dict set capture_cells $cell 1
            }
        }
    }
}
set capture_buffers {}
dict for {cell -} $capture_cells {
    set net [get_nets -of_objects [get_pins $cell/CLK]]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[get_property [get_cells $name] ref_name] ni $::env(SRAM_TRIM_SIZES) || [regexp {^(sram_|clock_balance)} $name]} {
            break
        }
        dict set capture_buffers $name 1
        set net [get_nets -of_objects [get_pins $name/A]]
    }
}
set lead_cells [lmap inst [$block getInsts] \
    {expr {[regexp {^(sram_clock_tap|sram_branch|clkbuf_capture_late|clkbuf_span_trim)} [$inst getName]] ? [$inst getName] : [continue]}}]
set trim_cells [lsort -unique [concat $lead_cells [dict keys $capture_buffers]]]
unset_dont_touch [get_cells $trim_cells]
puts [format "span trim: %d SRAM clock pins, %d capture registers, %d buffers that may change" \
    [llength $sram_clock_pins] [dict size $capture_cells] [llength $trim_cells]]

puts "span trim: $from to $to"

# The span is read on the pins within 0.06 ns of either end and on every SRAM and capture register clock
# pin, which are all that a change moves by more; each change taken is checked on every pin.
set always {}
foreach pin $sram_clock_pins {
    dict set always [get_full_name $pin] 1
}
dict for {cell -} $capture_cells {
    dict set always $cell/CLK 1
}
proc watch_pins {} {
    set arrivals [lsort -real -index 0 [lmap pin $::clock_pins {list [get_property $pin arrival_max_rise] $pin}]]
    set early [expr {[lindex $arrivals 0 0] + 0.06}]
    set late [expr {[lindex $arrivals end 0] - 0.06}]
    set ::watched [lmap entry $arrivals {lassign $entry arrival pin
        expr {$arrival < $early || $arrival > $late || [dict exists $::always [get_full_name $pin]] ? $pin : [continue]}}]
}

# span over the pins, with the count of pins within 3 ps of either end, and the ends
proc span_of {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set count 0
    foreach arrival $arrivals {
        if {$arrival < $low + 0.003 || $arrival > $high - 0.003} {
            incr count
        }
    }
    list [expr {$high - $low}] $count
}

proc read_slacks {} {
    lmap sram $::srams {
        set path [lindex [find_timing_paths -path_delay max \
            -through [get_pins -of_objects [get_cells $sram] -filter "direction == output"]] 0]
        get_property $path slack
    }
}

proc worst_setup {} {
    with_output_to_variable text {report_worst_slack -max -digits 4}
    if {![regexp {worst slack max (\S+)} $text -> slack] || ![string is double -strict $slack]} {
        fail "unparsed worst setup slack: $text"
    }
    return $slack
}

# cost of the present state against the read slacks before the change: cost, allowed, span
proc trial_cost {before} {
    lassign [span_of $::watched] span count
    set credit 0.0
    set allowed 1
    foreach slack [read_slacks] old $before {
        if {$slack < $::floor && $slack < $old - 0.0005} {
            set allowed 0
        }
        set credit [expr {$credit + min($slack - $::floor, $::credit_cap)}]
    }
    if {[worst_setup] < min($::floor, $::setup_before)} {
        set allowed 0
    }
    list [expr {$span + 0.00001 * $count - $::weight * $credit}] $allowed $span
}

proc insert_ahead {load size} {
    insert_buffer -buffer_cell $size -load_pins $load -buffer_name clkbuf_span_trim -net_name clk_span_trim
}

proc take_out {buffer load} {
    set name [get_full_name $buffer]
    set in_net [get_nets -of_objects [get_pins $name/A]]
    set out_net [get_nets -of_objects [get_pins $name/X]]
    disconnect_pin $out_net $load
    connect_pin $in_net $load
    disconnect_pin $in_net [get_pins $name/A]
    delete_instance $buffer
    delete_net $out_net
}

proc apply_change {change} {
    lassign $change kind name size
    if {$kind eq "resize"} {
        replace_cell $name $size
        return ""
    }
    insert_ahead [get_pins $name] $size
}

set setup_before [worst_setup]
watch_pins
set slacks [read_slacks]
lassign [trial_cost $slacks] cost allowed span
puts [format "span trim: span %.4f ns, read slacks %s ns, worst setup slack %.4f ns" $span \
    [join [lmap sram $srams slack $slacks {format "%s %.3f" $sram $slack}] ", "] $setup_before]
set changes {}
set refused {}
for {set round 1} {$round <= $::env(SPAN_TRIM_ROUNDS) && $span > $::env(SPAN_TRIM_TARGET)} {incr round} {
    read_extraction
    watch_pins
    set slacks [read_slacks]
    lassign [trial_cost $slacks] cost allowed span
    set best ""
    foreach name $trim_cells {
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        set master [get_property [get_cells $name] ref_name]
        foreach size $::env(SRAM_TRIM_SIZES) {
            if {$size eq $master || [dict exists $refused "resize $name $size"]} {
                continue
            }
            replace_cell $name $size
            lassign [trial_cost $slacks] trial trial_allowed trial_span
            if {$trial_allowed && $trial < $cost - 0.0001 && ($best eq "" || $trial < [lindex $best 0])} {
                set best [list $trial $trial_span [list resize $name $size $master]]
            }
            replace_cell $name $master
        }
    }
    set loads [concat $sram_clock_pins [lmap name $trim_cells {expr {[$block findInst $name] eq "NULL" ? [continue] : [get_pins $name/A]}}]]
    foreach load $loads {
        foreach size $::env(SRAM_TRIM_SIZES) {
            if {[dict exists $refused "insert [get_full_name $load] $size"]} {
                continue
            }
            set buffer [insert_ahead $load $size]
            lassign [trial_cost $slacks] trial trial_allowed trial_span
            if {$trial_allowed && $trial < $cost - 0.0001 && ($best eq "" || $trial < [lindex $best 0])} {
                set best [list $trial $trial_span [list insert [get_full_name $load] $size]]
            }
            take_out $buffer $load
        }
    }
    if {$best eq ""} {
        puts "span trim: no change lowers the cost"
        break
    }
    lassign $best trial trial_span change
    set buffer [apply_change $change]
    read_extraction
    watch_pins
    lassign [span_of $clock_pins] every
    if {abs($every - $trial_span) > 0.0005} {
        puts [format "span trim: %s refused, span %.4f ns on every pin against %.4f ns on the pins read" $change $every $trial_span]
        dict set refused [lrange $change 0 2] 1
        if {[lindex $change 0] eq "resize"} {
            replace_cell [lindex $change 1] [lindex $change 3]
        } else {
            take_out $buffer [get_pins [lindex $change 1]]
        }
        watch_pins
        continue
    }
    lappend changes $change
    set slacks [read_slacks]
    lassign [trial_cost $slacks] cost allowed span
    puts [format "span trim: %s %s %s, span %.4f ns, read slacks %s ns" {*}[lrange $change 0 2] $span \
        [join [lmap slack $slacks {format %.3f $slack}] " "]]
}
read_extraction
lassign [span_of $clock_pins] span
puts [format "span trim: %d changes, span %.4f ns, worst setup slack %.4f ns" [llength $changes] $span [worst_setup]]

# The changes were found on the extracted parasitics. They are taken back and made again under the
# incremental global route, which then routes the nets that they touch.
foreach change [lreverse $changes] {
    lassign $change kind name size master
    if {$kind eq "resize"} {
        replace_cell $name $master
    } else {
        set load [get_pins $name]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
        take_out $driver $load
    }
}
lassign [span_of $clock_pins] span
puts [format "span trim: taken back, span %.4f ns" $span]

set before [net_snapshot]
set masters [master_snapshot]
violations
remove_fillers
global_route -start_incremental
foreach change $changes {
    apply_change $change
}
lassign [span_of $clock_pins] span
puts [format "span trim: made again, span %.4f ns" $span]
violations

# hold in both modes, to the ECO's margin, since earlier capture registers and later SRAM clock pins take hold
# slack from the paths that they launch or capture
repair_functional_hold
repair_shift_hold

legalize_changed $masters
route_changed $before $to

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/${to}_antenna.rpt

save_stage $to

source flow/setup.tcl
source $::env(HOLD_REPAIR_HOOK)
source flow/eco_steps.tcl
set ::clock_tree_built 1
load_stage 5_2_route

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

# sign-off's parasitics
foreach corner $::env(CORNERS) {
    set files [glob -nocomplain $::env(ECO_PARASITICS)/$corner*.spef]
    if {[llength $files] != 1} {
        fail "expected one parasitics file of the $corner corner in $::env(ECO_PARASITICS), found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
}

# repair
set before [net_snapshot]
set masters [master_snapshot]
violations
remove_fillers
global_route -start_incremental

# clock balance on sign-off's parasitics
# Routing and extraction move aclk's mean register arrival against clk's by more than the clock tree stage
# foresees. Whole buffers of the balance chain at aclk's root are taken out while aclk is later by more than
# half a buffer's delay, and then single chain buffers are resized while that brings the two means closer,
# until aclk's mean lies within a quarter of CLOCK_MEAN_MATCH of CLOCK_MEAN_AIM after clk's at the slow corner.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {[is_macro [$pin instance]] || ![string is double -strict $late] || abs($late) > 1e6} {
            continue
        }
        set sum [expr {$sum + $late}]
        incr count
    }
    expr {$sum / $count}
}

proc balance_gap {} {
    expr {[mean_arrival aclk] - [mean_arrival clk] - $::env(CLOCK_MEAN_AIM)}
}

proc balance_chain {} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] \
        {expr {[string match clock_balance* [$inst getName]] ? [$inst getName] : [continue]}}]
}

set balance_tolerance [expr {$::env(CLOCK_MEAN_MATCH) / 4.0}]
set gap [balance_gap]
puts [format "clock balance: aclk mean %.3f ns from its aim, %d chain buffers" $gap [llength [balance_chain]]]
while {[llength [balance_chain]] > 0} {
    set last [lindex [balance_chain] end]
    set stage [expr {[get_property [get_pins $last/X] arrival_max_rise] - [get_property [get_pins $last/A] arrival_max_rise]}]
    if {$gap <= $stage / 2.0} {
        break
    }
    remove_buffers $last
    set gap [balance_gap]
    puts [format "clock balance: %s taken out, aclk mean %.3f ns from its aim" $last $gap]
}
foreach round {1 2 3 4 5 6} {
    if {abs($gap) <= $balance_tolerance} {
        break
    }
    set best ""
    foreach name [balance_chain] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        foreach size $::env(BALANCE_SIZES) {
            if {$size eq $master} {
                continue
            }
            replace_cell $name $size
            set trial [balance_gap]
            if {abs($trial) < abs($gap) && ($best eq "" || abs($trial) < abs([lindex $best 2]))} {
                set best [list $name $size $trial]
            }
            replace_cell $name $master
        }
    }
    if {$best eq ""} {
        break
    }
    lassign $best name size gap
    replace_cell $name $size
    puts [format "clock balance: %s resized to %s, aclk mean %.3f ns from its aim" $name $size $gap]
}
# sram lead on sign-off's parasitics
# At 144 MHz the read paths from the SRAMs into their capture registers are the slow corner's worst, and their
# slack follows the lead of each SRAM clock pin over its capture registers. The SRAM taps and the capture
# registers' delay buffers are resized one at a time, keeping the change that raises the worst read slack most,
# while the span from the earliest SRAM clock pin to the latest register stays within SRAM_CLOCK_SPAN ns.
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $::env(SRAM_MACROS) ? [$inst getName] : [continue]}}]
set sram_outputs [get_pins -of_objects [get_cells $srams] -filter "direction == output"]
set sram_clocks [lmap pin [get_pins -of_objects [get_cells $srams] -filter "direction == input"] \
    {expr {[lsearch $::env(SRAM_CLOCK_PINS) [get_property $pin lib_pin_name]] >= 0 ? $pin : [continue]}}]
set register_clocks [lmap pin [concat [all_registers -clock clk -edge_triggered -clock_pins] \
    [all_registers -clock aclk -edge_triggered -clock_pins]] {expr {[is_macro [$pin instance]] ? [continue] : $pin}}]

proc read_slack {} {
    set path [lindex [find_timing_paths -path_delay max -through $::sram_outputs -group_path_count 1] 0]
    get_property $path slack
}

proc clock_span {} {
    set earliest ""
    foreach pin $::sram_clocks {
        set late [get_property $pin arrival_max_rise]
        if {$earliest eq "" || $late < $earliest} {
            set earliest $late
        }
    }
    set latest ""
    foreach pin $::register_clocks {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && abs($late) < 1e6 && ($latest eq "" || $late > $latest)} {
            set latest $late
        }
    }
    expr {$latest - $earliest}
}

# a span over the bound counts before any slack, so that a layout that starts over it is first brought within it.
# Within it, a tenth of the room left counts too, so that a change which narrows the span at equal slack is
# taken and leaves room for the next.
proc lead_score {slack span} {
    set room [expr {$::env(SRAM_CLOCK_SPAN) - $span}]
    expr {$room < 0 ? 1000.0 * $room - 10.0 : $slack + 0.1 * $room}
}

# late branches on sign-off's parasitics
# Routing leaves a few branches of ordinary registers later than the capture registers, and they, not the reads,
# then set the span. While the span is over SRAM_CLOCK_SPAN ns, the buffers on the clock path of the latest
# register that captures no SRAM read, up to the first that also clocks an SRAM or a capture register, are tried
# at larger sizes, and the one change that brings that register earliest is kept, unless it widens the span or
# brings the earliest register forward, which would widen the register skew. Several registers often end within
# a few ps of each other, so a change is judged by the latest register's own arrival, not by the span, which
# narrows once all of them have come earlier (run r52). The step stops when the capture registers are the
# latest. At most ECO_LATE_BRANCHES changes are made.
set capture_pins {}
foreach pin $sram_outputs {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        lappend capture_pins [get_full_name [get_cells -of_objects $load]]/CLK
    }
}

proc register_extremes {} {
    set latest ""
    set earliest ""
    foreach pin $::register_clocks {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            continue
        }
        if {$earliest eq "" || $late < $earliest} {
            set earliest $late
        }
        if {[get_full_name $pin] ni $::capture_pins && ($latest eq "" || $late > [lindex $latest 1])} {
            set latest [list $pin $late]
        }
    }
    list {*}$latest $earliest
}

proc clock_ancestors {pin} {
    set ancestors {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return $ancestors
        }
        set cell [get_cells -of_objects $driver]
        lappend ancestors [get_full_name $cell]
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {![llength $input]} {
            set input [get_pins -quiet [get_full_name $cell]/CLK]
        }
        if {![llength $input]} {
            return $ancestors
        }
        set net [get_nets -of_objects $input]
    }
}
set read_clock_buffers {}
foreach pin [concat $sram_clocks [get_pins $capture_pins]] {
    foreach name [clock_ancestors $pin] {
        dict set read_clock_buffers $name 1
    }
}

proc clock_path_buffers {pin} {
    set buffers {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {$master in $::env(CLOCK_GATE_CELLS)} {
            set net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
            continue
        }
        if {[lsearch $::env(CTS_BUFFERS) $master] < 0} {
            break
        }
        if {[dict exists $::read_clock_buffers [get_full_name $cell]]} {
            break
        }
        lappend buffers [get_full_name $cell]
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return $buffers
}

# A larger buffer loads the net above it, and the registers of its sibling branches come later, which their
# inputs' hold repair then pays for in delay cells. A change that makes any register later is not taken.
proc register_arrivals {} {
    lmap pin $::register_clocks {get_property $pin arrival_max_rise}
}

proc latest_rise {before after} {
    set rise 0.0
    foreach old $before new $after {
        if {[string is double -strict $old] && [string is double -strict $new] && abs($old) < 1e6 && $new - $old > $rise} {
            set rise [expr {$new - $old}]
        }
    }
    return $rise
}

set pulled 0
proc latest_register {} {
    set latest ""
    foreach pin $::register_clocks {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && abs($late) < 1e6 && ($latest eq "" || $late > $latest)} {
            set latest $late
        }
    }
    return $latest
}

while {[clock_span] > $::env(SRAM_CLOCK_SPAN) && $pulled < $::env(ECO_LATE_BRANCHES)} {
    lassign [register_extremes] pin late earliest
    set span [clock_span]
    if {$late < [latest_register] - 0.002} {
        puts [format "late branches: the capture registers at %.3f ns are the latest, the others end at %.3f ns" \
            [latest_register] $late]
        break
    }
    set arrivals [register_arrivals]
    set best ""
    foreach name [clock_path_buffers $pin] {
        set master [get_property [get_cells $name] ref_name]
        foreach size [lrange $::env(CTS_BUFFERS) [expr {[lsearch $::env(CTS_BUFFERS) $master] + 1}] end] {
            replace_cell $name $size
            lassign [register_extremes] trial_pin trial_late trial_earliest
            set trial [clock_span]
            set own [get_property $pin arrival_max_rise]
            if {$own < $late - 0.002 && $trial <= $span + 0.0005 && $trial_earliest > $earliest - 0.002
                    && ($best eq "" || $own < [lindex $best 4]) && [latest_rise $arrivals [register_arrivals]] < 0.003} {
                set best [list $name $master $size $trial $own]
            }
        }
        replace_cell $name $master
    }
    if {$best eq ""} {
        puts [format "late branch of %s at %.3f ns: no larger buffer on its clock path brings it earlier alone" \
            [get_full_name $pin] $late]
        break
    }
    lassign $best name master size trial own
    replace_cell $name $size
    incr pulled
    puts [format "late branch %s: %s to %s for %s at %.3f to %.3f ns, span %.3f to %.3f ns" $name $master $size \
        [get_full_name $pin] $late $own $span $trial]
}

set lead_cells [lmap inst [$block getInsts] \
    {expr {[regexp {^(sram_clock_tap|sram_branch|clkbuf_capture_late)} [$inst getName]] ? [$inst getName] : [continue]}}]
unset_dont_touch [get_cells $lead_cells]
set slack [read_slack]
set span [clock_span]
puts [format "sram lead: read slack %.3f ns, span %.3f ns, %d taps and delay buffers" $slack $span [llength $lead_cells]]
set score [lead_score $slack $span]
for {set round 1} {$round <= 10} {incr round} {
    set best ""
    foreach name $lead_cells {
        set master [[[$block findInst $name] getMaster] getName]
        foreach size $::env(SRAM_TRIM_SIZES) {
            if {$size eq $master} {
                continue
            }
            replace_cell $name $size
            set trial_slack [read_slack]
            set trial_span [clock_span]
            set trial_score [lead_score $trial_slack $trial_span]
            if {$trial_score > $score + 0.001 && ($best eq "" || $trial_score > [lindex $best 4])} {
                set best [list $name $size $trial_slack $trial_span $trial_score]
            }
            replace_cell $name $master
        }
    }
    if {$best eq ""} {
        break
    }
    lassign $best name size slack span score
    replace_cell $name $size
    puts [format "sram lead: %s resized to %s, read slack %.3f ns, span %.3f ns" $name $size $slack $span]
}
set_dont_touch [get_cells $lead_cells]

# early branches on sign-off's parasitics
# The capture registers are the latest registers by design, so the earliest ordinary branch alone sets the
# register skew. The step follows the lead's changes, which move the capture registers, and aims under the
# release's bar by the estimate's error (0.043 ns in run r56). While it is over ECO_REGISTER_SKEW ns, the buffers on the clock path of the earliest register
# are tried at smaller sizes, and the one change that brings that register latest is kept, unless it makes the
# latest register later. At most ECO_EARLY_BRANCHES changes are made.
proc earliest_register {} {
    set earliest ""
    foreach pin $::register_clocks {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && abs($late) < 1e6 && ($earliest eq "" || $late < [lindex $earliest 1])} {
            set earliest [list $pin $late]
        }
    }
    return $earliest
}

set delayed 0
while {$delayed < $::env(ECO_EARLY_BRANCHES)} {
    lassign [earliest_register] pin early
    set latest [latest_register]
    if {$latest - $early <= $::env(ECO_REGISTER_SKEW)} {
        puts [format "early branches: register skew %.3f ns, from %s at %.3f ns to %.3f ns" [expr {$latest - $early}] \
            [get_full_name $pin] $early $latest]
        break
    }
    set best ""
    foreach name [clock_path_buffers $pin] {
        set master [get_property [get_cells $name] ref_name]
        foreach size [lrange $::env(CTS_BUFFERS) 0 [expr {[lsearch $::env(CTS_BUFFERS) $master] - 1}]] {
            replace_cell $name $size
            set own [get_property $pin arrival_max_rise]
            if {$own > $early + 0.002 && [latest_register] <= $latest + 0.0005
                    && ($best eq "" || $own > [lindex $best 3])} {
                set best [list $name $master $size $own]
            }
        }
        replace_cell $name $master
    }
    if {$best eq ""} {
        puts [format "early branch of %s at %.3f ns: no smaller buffer on its clock path brings it later alone" \
            [get_full_name $pin] $early]
        break
    }
    lassign $best name master size own
    replace_cell $name $size
    incr delayed
    lassign [earliest_register] next_pin next_early
    puts [format "early branch %s: %s to %s for %s at %.3f to %.3f ns, register skew %.3f to %.3f ns" $name $master \
        $size [get_full_name $pin] $early $own [expr {$latest - $early}] [expr {[latest_register] - $next_early}]]
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

repair_functional_hold

repair_shift_hold

legalize_changed $masters

route_changed $before 5_3_eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_3_antenna.rpt

save_stage 5_3_eco

source flow/setup.tcl
load_stage 3_3_detail_place

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

# clock gates at the centre of their sinks
# placement leaves a gate where its enable and its clock pull it, and the gated clock net then spans
# further than the flops it serves
set dbu [$block getDbUnitsPerMicron]
set gates_moved 0
set gate_travel 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CLOCK_GATE_CELLS) || [$inst isFixed]} {
        continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }

    # a gate that clocks other gates is a branch of the trunk, and stays where placement put it
    set branch 0
    foreach sink $sinks {
        if {[[$sink getMaster] getName] in $::env(CLOCK_GATE_CELLS)} {
            set branch 1
        }
    }
    if {$branch || ![llength $sinks]} {
        continue
    }

    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$inst getBBox]
    set x [expr {round($sum_x / [llength $sinks] - [$box dx] / 2.0)}]
    set y [expr {round($sum_y / [llength $sinks] - [$box dy] / 2.0)}]
    set gate_travel [expr {$gate_travel + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    $inst setLocation $x $y
    incr gates_moved
}
detailed_placement
puts [format "clock gates moved to their sinks: %d, %.0f um in all" $gates_moved $gate_travel]

# clock trees
# leaves of CTS_LEAF_BUFFER drive at most CTS_CLUSTER_SIZE sinks within CTS_CLUSTER_DIAMETER, and the levels
# above take the cells of CTS_BUFFERS. The skew bound keeps the builder from spending skew on timing, and it
# balances clk and aclk to each other because paths between them are timed in one clk period.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_slew $::env(CTS_MAX_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt

# arrivals at the slow corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# late arrival of a rising edge that the clock's rising edge starts, empty where the pin sees it inverted
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r \[0-9.\]+:(\[0-9.\]+)" $text -> late]} {
        return ""
    }
    return $late
}

proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[is_macro [$pin instance]]} {
            continue
        }
        set late [arrival $pin $clock]
        if {$late eq ""} {
            fail "no rising $clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $late}]
        incr count
    }
    expr {$sum / $count}
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(SRAM_MACROS)} {
            foreach name $::env(SRAM_CLOCK_PINS) {
                if {[$inst findITerm $name] ne "NULL"} {
                    lappend pins [get_pins [$inst getName]/$name]
                }
            }
        }
    }
    return $pins
}

# single-load chains above the gates
# A tree buffer ahead of the gates whose output drives one buffer or gate within CTS_CHAIN_REACH um only
# delays its branch. It is taken out where the branch's earliest register, less the buffer's delay, still
# comes no earlier than the earliest register of the tree, so that the skew does not grow. The others carry
# the tree's balance and stay, as do repeaters on longer wires.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_gate {inst} {
    expr {[[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS)}
}

# earliest register clock arrival under a net, through buffers and gates
proc branch_earliest {net} {
    set earliest ""
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_gate $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $late] && abs($late) < 1e6 && ($earliest eq "" || $late < $earliest)} {
                set earliest $late
            }
        }
    }
    return $earliest
}

foreach clock {clk aclk} {
    set tree_earliest($clock) ""
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && abs($late) < 1e6 && ![is_macro [$pin instance]]
            && ($tree_earliest($clock) eq "" || $late < $tree_earliest($clock))} {
            set tree_earliest($clock) $late
        }
    }
}

# buffers ahead of the gates, from the clock ports through buffers alone
set ahead {}
foreach clock {clk aclk} {
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend ahead [list $inst $clock]
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
}

set chain {}
foreach entry $ahead {
    lassign $entry inst clock
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [output_net $inst]
    set loads [input_loads $output]
    if {[llength $loads] != 1 || [$output getBTerms] ne ""} {
        continue
    }
    set load [[lindex $loads 0] getInst]
    if {![is_buffer $load] && ![is_gate $load]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set reach 0.0
    foreach net [list $input $output] {
        set box [$net getTermBBox]
        set reach [expr {$reach + double([$box dx] + [$box dy]) / $dbu}]
    }
    set in_pin [get_pins [$inst getName]/A]
    set out_pin [get_pins [$inst getName]/X]
    set delay [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
    set earliest [branch_earliest $output]
    set kept [expr {$reach > $::env(CTS_CHAIN_REACH) || $earliest eq "" || $earliest - $delay < $tree_earliest($clock)}]
    puts [format "single-load %s (%s) into %s, %.0f um, %.3f ns, branch from %s ns: %s" [$inst getName] \
        [[$inst getMaster] getName] [$load getName] $reach $delay $earliest [expr {$kept ? "kept" : "taken out"}]]
    if {!$kept} {
        lappend chain [$inst getName]
    }
}
puts [format "single-load tree buffers taken out: %d, earliest register clk %.3f ns, aclk %.3f ns" [llength $chain] \
    $tree_earliest(clk) $tree_earliest(aclk)]
if {[llength $chain]} {
    remove_buffers {*}$chain
    estimate_parasitics -placement
}

# clock balance
# the builder balances aclk against clk only as far as hold asks. Buffers at the root of the earlier
# clock bring the two means together, so that the skew bound holds over the registers of both.
set port_location {}
foreach port {clk aclk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    dict set port_location $port [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 10.0}]]
}
set balance_step 0.05
for {set round 0} {$round < 10} {incr round} {
    set clk_mean [mean_register_arrival clk]
    set aclk_mean [mean_register_arrival aclk]
    puts [format "mean register clock arrival: clk %.3f ns, aclk %.3f ns" $clk_mean $aclk_mean]
    if {abs($clk_mean - $aclk_mean) < $balance_step} {
        break
    }
    set early [expr {$clk_mean < $aclk_mean ? "clk" : "aclk"}]
    insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -net $early -location [dict get $port_location $early] \
        -buffer_name clock_balance -net_name clock_balance
    detailed_placement
    estimate_parasitics -placement
}

# capture registers clocked late
# The registers that take an SRAM's read data straight from its outputs are clocked late by design (useful
# skew): buffers of CAPTURE_DELAY_CELL go between their clock gate and its subtree, one at least, until the mean
# of the gate's registers comes within half a buffer of SRAM_CAPTURE_MARGIN ns before the latest other register
# at the slow corner. The ECO stage sizes them on sign-off's parasitics. A gate that also clocks other registers
# is left as it is. The read path gains what the registers are
# delayed, their own output paths lose it, and the span over every clock pin does not grow (specification,
# section Speed grades).
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sram_capture_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [input_loads [$iterm getNet]] {
            set inst [$load getInst]
            if {[$inst findITerm CLK] ne "NULL" && ![is_macro [get_cells [$inst getName]]]} {
                dict set registers [$inst getName] 1
            }
        }
    }
    dict keys $registers
}

proc clock_gate_of {register} {
    set net [[[[ord::get_db_block] findInst $register] findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc gated_registers {gate} {
    set registers {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [output_net $inst]
            } else {
                lappend registers [$inst getName]
            }
        }
    }
    return $registers
}

proc mean_arrival_of {registers} {
    set sum 0.0
    foreach register $registers {
        set late [arrival [get_pins $register/CLK] clk]
        if {$late eq ""} {
            fail "no rising clk arrival at $register/CLK"
        }
        set sum [expr {$sum + $late}]
    }
    expr {$sum / [llength $registers]}
}

set capture_of {}
set capture_gates {}
set late_captures {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_MACROS)} {
        continue
    }
    set registers [sram_capture_registers $inst]
    dict set capture_of [$inst getName] $registers
    set late [expr {[[$inst getMaster] getName] in $::env(SRAM_LATE_CAPTURE_MACROS)}]
    foreach register $registers {
        set gate [clock_gate_of $register]
        if {$gate ne ""} {
            dict lappend capture_gates [$gate getName] $register
        }
        if {$late} {
            lappend late_captures $register
        }
    }
}
set captures_all {}
foreach registers [dict values $capture_of] {
    lappend captures_all {*}$registers
}
set latest_other ""
foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {[is_macro [$pin instance]] || $name in $captures_all} {
            continue
        }
        set late [arrival $pin $clock]
        if {$late ne "" && ($latest_other eq "" || $late > $latest_other)} {
            set latest_other $late
        }
    }
}
set capture_target [expr {$latest_other - $::env(SRAM_CAPTURE_MARGIN)}]
puts [format "latest register other than the capture registers %.3f ns, capture register target %.3f ns" \
    $latest_other $capture_target]

set capture_buffers {}
foreach name [dict keys $capture_gates] {
    set gate [$block findInst $name]
    set captures [lsort -unique [dict get $capture_gates $name]]
    set registers [gated_registers $gate]
    if {[llength $registers] != [llength $captures]} {
        puts "capture gate $name also clocks other registers ([llength $registers] against [llength $captures]), left as it is"
        continue
    }
    if {![llength [lmap register $captures {expr {$register in $late_captures ? $register : [continue]}}]]} {
        puts "capture gate $name serves no SRAM of SRAM_LATE_CAPTURE_MACROS, left as it is"
        continue
    }
    set box [$gate getBBox]
    set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set step_delay 0.12
    for {set round 0} {$round < 6} {incr round} {
        set mean [mean_arrival_of $captures]
        if {$round > 0} {
            set step_delay [expr {$mean - $previous}]
        }
        set previous $mean
        if {$round > 0 && $mean + $step_delay / 2.0 >= $capture_target} {
            break
        }
        lappend capture_buffers [insert_buffer -buffer_cell $::env(CAPTURE_DELAY_CELL) \
            -net [[$gate findITerm GCLK] getNet] -location $location -buffer_name clkbuf_capture_late \
            -net_name capture_late]
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "capture gate %s: %d registers, mean clock arrival %.3f ns after %d buffers" $name [llength $captures] \
        [mean_arrival_of $captures] $round]
}
set_dont_touch $capture_buffers

# early sram clocks
# each sram clock pin leaves its leaf for a buffer on the tree net whose arrival, with the buffer's own
# delay, comes nearest to SRAM_CLOCK_LEAD ns before the mean arrival of the late capture registers, among nets
# with room under the fanout limit. Every SRAM takes the same target, so that the faster macros, which need less
# lead, do not widen the span. The buffers are kept from later repairs.
set tap_delay 0.15
set taps {}
if {![llength $late_captures]} {
    fail "no register captures an SRAM of SRAM_LATE_CAPTURE_MACROS"
}
set target [expr {[mean_arrival_of $late_captures] - $::env(SRAM_CLOCK_LEAD)}]
puts [format "%d late capture registers, sram clock target %.3f ns" [llength $late_captures] $target]
foreach pin [macro_clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {![llength [dict get $capture_of [[$iterm getInst] getName]]]} {
        fail "[get_full_name $pin]: the SRAM's outputs reach no register"
    }
    set net [$iterm getNet]
    set chosen $net
    set best [expr {abs([arrival $pin clk] - $target)}]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set late [arrival $driver_pin clk]
        set loads [llength [lsearch -all [lmap load [$net getITerms] {$load isInputSignal}] 1]]
        if {$late ne "" && abs($late + $tap_delay - $target) < $best && $loads < $::env(CTS_CLUSTER_SIZE)} {
            set best [expr {abs($late + $tap_delay - $target)}]
            set chosen $net
        }
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal]} {
                set net [$other getNet]
            }
        }
    }
    if {$chosen eq [$iterm getNet]} {
        continue
    }
    $iterm disconnect
    $iterm connect $chosen
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [expr {[[$iterm getInst] getOrient] eq "MX" ? 20.0 : -20.0}]
    lappend taps [insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -load_pins [get_full_name $pin] \
        -location [list $x [expr {$y + $side}]] -buffer_name sram_clock_tap -net_name sram_clock]
    puts "[get_full_name $pin] tapped from [$chosen getName]"
}

# tap sizes
# the tap's delay follows its wire and the macro's pin load, so each tap takes the size that brings its pin
# nearest the target. The faster macros aim SRAM_CLOCK_OTHER_LATER ns later, so that the 512x64 macros' pins
# open the span.
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match sram_clock_tap* [$inst getName]]} {
        continue
    }
    set load [lindex [input_loads [output_net $inst]] 0]
    set sram [$load getInst]
    set pin [get_pins [$sram getName]/[[$load getMTerm] getName]]
    set aim [expr {[[$sram getMaster] getName] in $::env(SRAM_LATE_CAPTURE_MACROS) ? $target \
        : $target + $::env(SRAM_CLOCK_OTHER_LATER)}]
    set best ""
    foreach size $::env(SRAM_TRIM_SIZES) {
        replace_cell [$inst getName] $size
        set late [arrival $pin clk]
        if {$late ne "" && ($best eq "" || abs($late - $aim) < abs([lindex $best 1] - $aim))} {
            set best [list $size $late]
        }
    }
    replace_cell [$inst getName] [lindex $best 0]
    puts [format "%s for %s: %s, %.3f ns against %.3f ns" [$inst getName] [$sram getName] {*}$best $aim]
}
set_dont_touch $taps

# leaves that clocked only sram pins are left without a load, and go
set unloaded 1
while {$unloaded} {
    set unloaded 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        if {[lsearch [lmap load [$output getITerms] {$load isInputSignal}] 1] >= 0 || [$output getBTerms] ne ""} {
            continue
        }
        puts "unloaded clock buffer [$inst getName] removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set unloaded 1
    }
}
detailed_placement

# trunk rule
proc is_trunk {net} {
    if {[$net getBTerms] ne ""} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# the rule names each trunk layer by itself, because the database takes no layer range
set trunk_widths {}
set trunk_spacings {}
foreach layer $::env(CTS_TRUNK_LAYER_NAMES) {
    lappend trunk_widths $layer *$::env(CTS_TRUNK_WIDTH)
    lappend trunk_spacings $layer *$::env(CTS_TRUNK_SPACING)
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
set trunk 0
set queue [lmap port {clk aclk} {[$block findBTerm $port] getNet}]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[is_trunk $net]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
puts "trunk nets under the double rule: $trunk"

# port budgets after the tree
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach pin [macro_clock_pins] {
    puts [format "%s clock arrival %.3f ns" [get_full_name $pin] [arrival $pin clk]]
}

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_1_cts

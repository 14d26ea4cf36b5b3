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

# capture gates during the tree build
# As sinks of the root, the capture gates of the 512x64 macros changed the builder's trunk and made every
# register about 0.17 ns later. During the build they therefore hang from SRAM_BRANCH_TREE_GATE, where release
# 1.6 clocked them, and the capture branches below move them to the tree ahead of that gate.
if {$::env(SRAM_CAPTURE_BRANCH)} {
    set tree_gate [$block findInst $::env(SRAM_BRANCH_TREE_GATE)]
    if {$tree_gate eq "NULL"} {
        fail "no instance $::env(SRAM_BRANCH_TREE_GATE) for the capture gates during the tree build"
    }
    set tree_gate_clock [[$tree_gate findITerm GCLK] getNet]
    set moved {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(SRAM_LATE_CAPTURE_MACROS)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set clock [[$load getInst] findITerm CLK]
                if {![$load isInputSignal] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$clock getNet] getITerms] {
                    set gate [$driver getInst]
                    if {![$driver isOutputSignal] || [[$gate getMaster] getName] ni $::env(CLOCK_GATE_CELLS)
                            || [$gate getName] in $moved} {
                        continue
                    }
                    set gate_clock [$gate findITerm CLK]
                    if {[[$gate_clock getNet] getBTerms] eq ""} {
                        fail "capture gate [$gate getName] is not clocked from a clock port"
                    }
                    $gate_clock disconnect
                    $gate_clock connect $tree_gate_clock
                    lappend moved [$gate getName]
                }
            }
        }
    }
    puts "capture gates under $::env(SRAM_BRANCH_TREE_GATE) during the tree build: $moved"
}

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

# The last balance buffer's size, or taking it out and sizing the one before, brings aclk's mean nearest
# CLOCK_BALANCE_AIM ns after clk's. Routing put aclk's mean about 0.02 ns later than this estimate (run r52),
# and the ECO stage can then only slow aclk down.
proc balance_chain {} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] \
        {expr {[string match clock_balance* [$inst getName]] ? [$inst getName] : [continue]}}]
}

proc balance_miss {} {
    expr {[mean_register_arrival aclk] - [mean_register_arrival clk] - $::env(CLOCK_BALANCE_AIM)}
}

set sizes [lsort -unique [concat sg13g2_buf_1 $::env(BALANCE_SIZES)]]
if {[llength [balance_chain]]} {
    set last [lindex [balance_chain] end]
    set master [[[$block findInst $last] getMaster] getName]
    set best [list $master [balance_miss]]
    foreach size $sizes {
        replace_cell $last $size
        if {abs([balance_miss]) < abs([lindex $best 1])} {
            set best [list $size [balance_miss]]
        }
    }
    replace_cell $last [lindex $best 0]
    if {[lindex $best 1] > 0 && [llength [balance_chain]] > 1} {
        set before [lindex [balance_chain] end-1]
        set before_master [[[$block findInst $before] getMaster] getName]
        remove_buffers $last
        estimate_parasitics -placement
        set shorter [list $before_master [balance_miss]]
        foreach size $sizes {
            replace_cell $before $size
            if {abs([balance_miss]) < abs([lindex $shorter 1])} {
                set shorter [list $size [balance_miss]]
            }
        }
        if {abs([lindex $shorter 1]) < abs([lindex $best 1])} {
            replace_cell $before [lindex $shorter 0]
            set best [list "taken out, $before [lindex $shorter 0]" [lindex $shorter 1]]
        } else {
            replace_cell $before $before_master
            insert_buffer -buffer_cell [lindex $best 0] -net aclk -location [dict get $port_location aclk] \
                -buffer_name clock_balance -net_name clock_balance
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock balance %s: %s, aclk mean %.3f ns from its aim" $last {*}$best]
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
set ::captures_all {}
foreach registers [dict values $capture_of] {
    lappend ::captures_all {*}$registers
}
proc latest_of {pins clock} {
    set latest ""
    foreach pin $pins {
        set late [arrival $pin $clock]
        if {$late ne "" && ($latest eq "" || $late > $latest)} {
            set latest $late
        }
    }
    return $latest
}

proc other_arrivals {} {
    set arrivals {}
    foreach clock {clk aclk} {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[is_macro [$pin instance]] || [get_full_name [$pin instance]] in $::captures_all} {
                continue
            }
            set late [arrival $pin $clock]
            if {$late ne ""} {
                lappend arrivals [list $late $pin $clock]
            }
        }
    }
    lsort -real -decreasing -index 0 $arrivals
}

# late leaves pulled in
# Leaves whose registers come within CLOCK_PULL_IN ns of the latest register other than the capture registers
# take the larger tree buffer that makes their latest register earliest, so that the capture registers can be
# the latest sinks of the tree without widening the span.
if {$::env(CLOCK_PULL_IN) > 0} {
    set arrivals [other_arrivals]
    set latest [lindex $arrivals 0 0]
    set leaves {}
    foreach entry $arrivals {
        lassign $entry late pin clock
        if {$late < $latest - $::env(CLOCK_PULL_IN)} {
            break
        }
        set driver [driver_of [[$block findITerm [get_full_name $pin]] getNet]]
        if {$driver ne "" && [is_buffer [$driver getInst]]} {
            dict set leaves [[$driver getInst] getName] $clock
        }
    }
    set pulled 0
    dict for {name clock} $leaves {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set pins [lmap load [input_loads [output_net $inst]] {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
        set best [list $master [latest_of $pins $clock]]
        set before [lindex $best 1]
        foreach size [lrange $::env(CTS_BUFFERS) [expr {[lsearch $::env(CTS_BUFFERS) $master] + 1}] end] {
            replace_cell $name $size
            set late [latest_of $pins $clock]
            if {$late < [lindex $best 1] - 0.002} {
                set best [list $size $late]
            }
        }
        replace_cell $name [lindex $best 0]
        if {[lindex $best 0] ne $master} {
            incr pulled
            puts [format "leaf %s: %s to %s, latest register %.3f to %.3f ns" $name $master {*}$best $before]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "late leaves resized: %d of %d within %.3f ns of the latest register" $pulled [dict size $leaves] \
        $::env(CLOCK_PULL_IN)]
}

set latest_other [lindex [other_arrivals] 0 0]
set capture_target [expr {$latest_other - $::env(SRAM_CAPTURE_MARGIN)}]
puts [format "latest register other than the capture registers %.3f ns, capture register target %.3f ns" \
    $latest_other $capture_target]

# capture branches
# The capture gates of each SRAM_LATE_CAPTURE_MACROS macro leave their leaves for a net of their own, which a
# branch buffer drives together with the taps of every macro whose reads those gates capture. The read paths
# then share the tree down to the branch buffer, and the common path's credit grows with its arrival. The
# branch buffer's tree net and size set the macro's clock pin at SRAM_CLOCK_LEAD ns before the capture
# target, and the capture registers are brought to that target below their gates.
proc clock_path_nets {net} {
    set nets [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $nets
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            fail "[$inst getName] drives the clock path of [[lindex $nets 0] getName] and is not a buffer"
        }
        set net [[$inst findITerm A] getNet]
        lappend nets $net
    }
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc insert_tap {iterm size} {
    set block [ord::get_db_block]
    lassign [pin_centre $iterm] x y
    set side [expr {[[$iterm getInst] getOrient] eq "MX" ? 20.0 : -20.0}]
    insert_buffer -buffer_cell $size -load_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        -location [list $x [expr {$y + $side}]] -buffer_name sram_clock_tap -net_name sram_clock
    [driver_of [$iterm getNet]] getInst
}

proc sram_clock_iterms {inst} {
    lmap name $::env(SRAM_CLOCK_PINS) {expr {[$inst findITerm $name] ne "NULL" ? [$inst findITerm $name] : [continue]}}
}

set placed_taps {}
set fixed_taps {}
set branches {}
if {$::env(SRAM_CAPTURE_BRANCH)} {
    set sram_target [expr {$capture_target - $::env(SRAM_CLOCK_LEAD)}]
    set branched {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(SRAM_LATE_CAPTURE_MACROS) || [$inst getName] in $branched} {
            continue
        }
        set gates [lsort -unique [lmap register [dict get $capture_of [$inst getName]] {[clock_gate_of $register] getName}]]
        set members {}
        dict for {sram registers} $capture_of {
            foreach register $registers {
                if {[[clock_gate_of $register] getName] in $gates} {
                    lappend members $sram
                    break
                }
            }
        }
        lappend branched {*}$members

        # one net for the gates and clock pins, then the branch buffer on it
        set gate_iterms [lmap gate $gates {[$block findInst $gate] findITerm CLK}]
        set candidates [clock_path_nets [[lindex [sram_clock_iterms $inst] 0] getNet]]
        set start [lindex $candidates 0]
        set clock_iterms {}
        foreach member $members {
            lappend clock_iterms {*}[sram_clock_iterms [$block findInst $member]]
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [concat $gate_iterms [sram_clock_iterms $inst]] {
            lassign [pin_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [expr {[llength $gate_iterms] + [llength [sram_clock_iterms $inst]]}]
        foreach iterm [concat $gate_iterms $clock_iterms] {
            $iterm disconnect
            $iterm connect $start
        }
        insert_buffer -buffer_cell $::env(SRAM_BRANCH_BUFFER) \
            -load_pins [lmap iterm [concat $gate_iterms $clock_iterms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
            -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name sram_branch -net_name sram_branch
        set branch [[driver_of [[lindex $gate_iterms 0] getNet]] getInst]

        # taps at the clock pins
        set main_taps {}
        foreach iterm $clock_iterms {
            set late_macro [expr {[[[$iterm getInst] getMaster] getName] in $::env(SRAM_LATE_CAPTURE_MACROS)}]
            set size [expr {$late_macro && $::env(SRAM_TAP_SLEW_SIZES) ne "" ? [lindex $::env(SRAM_TAP_SLEW_SIZES) end] : $::env(SRAM_TAP_BUFFER)}]
            set tap [insert_tap $iterm $size]
            lappend placed_taps [$tap getName]
            if {$late_macro} {
                lappend main_taps [list $tap $iterm]
                if {$::env(SRAM_TAP_SLEW_SIZES) ne ""} {
                    lappend fixed_taps [$tap getName]
                }
            }
        }
        detailed_placement
        estimate_parasitics -placement

        # the branch buffer's tree net and size, for the macro's clock pin at the target
        set main_pins [lmap entry $main_taps {get_pins [[[lindex $entry 1] getInst] getName]/[[[lindex $entry 1] getMTerm] getName]}]
        # a net whose driver the branch would slow past the tree's slew aim is taken only if no other serves. Such
        # a driver is first tried at the larger sizes of SRAM_BRANCH_DRIVER_SIZES, since the nets near the root
        # give the earliest clock pin and their buffers were sized for their subtree alone.
        set best ""
        foreach net $candidates {
            set loads [llength [input_loads $net]]
            if {$net ne [[$branch findITerm A] getNet] && $loads >= $::env(CTS_CLUSTER_SIZE)} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "" || [[[[$driver getInst] findITerm A] getNet] getBTerms] ne ""} {
                continue
            }
            set driver_name [[$driver getInst] getName]
            set driver_master [[[$driver getInst] getMaster] getName]
            set driver_sizes [list $driver_master]
            set larger [expr {[lsearch $::env(SRAM_BRANCH_DRIVER_SIZES) $driver_master] + 1}]
            lappend driver_sizes {*}[lrange $::env(SRAM_BRANCH_DRIVER_SIZES) $larger end]
            [$branch findITerm A] disconnect
            [$branch findITerm A] connect $net
            foreach size $::env(SRAM_BRANCH_SIZES) {
                replace_cell [$branch getName] $size
                foreach driver_size $driver_sizes {
                    replace_cell $driver_name $driver_size
                    estimate_parasitics -placement
                    set late [latest_of $main_pins clk]
                    set slew [get_property [get_pins $driver_name/[[$driver getMTerm] getName]] slew_max_rise]
                    set over [expr {$slew > $::env(CTS_MAX_SLEW)}]
                    puts [format "branch candidate %s %s for %s, driver %s: clock pin %s ns, driver slew %.3f ns" \
                        [$net getName] $size [$inst getName] $driver_size $late $slew]
                    if {$late ne "" && ($best eq "" || $over < [lindex $best 3]
                            || ($over == [lindex $best 3] && abs($late - $sram_target) < abs([lindex $best 2] - $sram_target)))} {
                        set best [list $net $size $late $over $slew $driver_name $driver_size]
                    }
                    if {!$over} {
                        break
                    }
                }
                replace_cell $driver_name $driver_master
            }
        }
        lassign $best net size late over slew driver_name driver_size
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $net
        replace_cell [$branch getName] $size
        if {[[[[ord::get_db_block] findInst $driver_name] getMaster] getName] ne $driver_size} {
            puts "branch driver $driver_name resized to $driver_size"
            replace_cell $driver_name $driver_size
        }
        estimate_parasitics -placement

        # taps of the slew sizes take the one nearest the target
        foreach entry $main_taps {
            lassign $entry tap iterm
            if {[$tap getName] ni $fixed_taps} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set chosen ""
            foreach tap_size $::env(SRAM_TAP_SLEW_SIZES) {
                replace_cell [$tap getName] $tap_size
                set tap_late [arrival $pin clk]
                if {$chosen eq "" || abs($tap_late - $sram_target) < abs([lindex $chosen 1] - $sram_target)} {
                    set chosen [list $tap_size $tap_late]
                }
            }
            replace_cell [$tap getName] [lindex $chosen 0]
            set late [lindex $chosen 1]
        }
        lappend branches [$branch getName]
        puts [format "branch %s (%s) for %s from %s (slew %.3f ns): gates %s, macros %s, clock pin %.3f ns against %.3f ns" \
            [$branch getName] $size [$inst getName] [$net getName] $slew $gates $members $late $sram_target]
    }
    set_dont_touch $branches
}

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
    # the last buffer's size brings the mean nearest the target
    if {$::env(SRAM_CAPTURE_FINE)} {
        set last [[[lindex [input_loads [[$gate findITerm GCLK] getNet]] 0] getInst] getName]
        set best ""
        foreach size [lsort -unique [concat $::env(CAPTURE_DELAY_CELL) $::env(SRAM_TRIM_SIZES)]] {
            replace_cell $last $size
            set mean [mean_arrival_of $captures]
            if {$best eq "" || abs($mean - $capture_target) < abs([lindex $best 1] - $capture_target)} {
                set best [list $size $mean]
            }
        }
        replace_cell $last [lindex $best 0]
    }
    puts [format "capture gate %s: %d registers, mean clock arrival %.3f ns after %d buffers" $name [llength $captures] \
        [mean_arrival_of $captures] $round]
}
set_dont_touch $capture_buffers

# early sram clocks
# each sram clock pin leaves its leaf for a buffer on the tree net whose arrival, with the buffer's own
# delay, comes nearest to SRAM_CLOCK_LEAD ns before the mean arrival of the late capture registers, among nets
# with room under the fanout limit. Every SRAM takes the same target, so that the faster macros, which need less
# lead, do not widen the span. A macro of SRAM_LATE_CAPTURE_MACROS takes a tap of the largest of SRAM_TAP_SLEW_SIZES where that
# is set, for the least clock-to-output, and the tree net alone then aims it. Pins on a capture branch already
# have their taps. The buffers are kept from later repairs.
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
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [[$driver getInst] getName] in $placed_taps} {
        continue
    }
    if {[[[$iterm getInst] getMaster] getName] in $::env(SRAM_LATE_CAPTURE_MACROS) && $::env(SRAM_TAP_SLEW_SIZES) ne ""} {
        set candidates [clock_path_nets [$iterm getNet]]
        set tap [insert_tap $iterm [lindex $::env(SRAM_TAP_SLEW_SIZES) end]]
        detailed_placement
        set best ""
        foreach net $candidates {
            if {$net ne [[$tap findITerm A] getNet] && [llength [input_loads $net]] >= $::env(CTS_CLUSTER_SIZE)} {
                continue
            }
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $net
            estimate_parasitics -placement
            set late [arrival $pin clk]
            if {$late ne "" && ($best eq "" || abs($late - $target) < abs([lindex $best 1] - $target))} {
                set best [list $net $late]
            }
        }
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [lindex $best 0]
        estimate_parasitics -placement
        lappend taps $tap
        lappend fixed_taps [$tap getName]
        puts [format "%s tapped by %s (%s) from %s, %.3f ns against %.3f ns" [get_full_name $pin] [$tap getName] \
            [lindex $::env(SRAM_TAP_SLEW_SIZES) end] [[lindex $best 0] getName] [lindex $best 1] $target]
        continue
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
    if {![string match sram_clock_tap* [$inst getName]] || [$inst getName] in $fixed_taps} {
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
set_dont_touch [get_cells sram_clock_tap*]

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

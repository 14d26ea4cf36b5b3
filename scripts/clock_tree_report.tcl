source flow/setup.tcl

set failures 0
proc report_failure {message} {
    puts "FAIL $message"
    incr ::failures
}

proc stop_on_failures {} {
    if {$::failures} {
        puts "FAIL clock tree report: $::failures failures"
        exit 1
    }
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

proc maximum {values} {
    if {![llength $values]} {
        return 0.0
    }
    tcl::mathfunc::max {*}$values
}

# inputs
set layout $::env(CLOCK_TREE_LAYOUT)
set spefs $::env(CLOCK_TREE_SPEFS)
set load $::env(CLOCK_TREE_LOAD)
set saif $::env(CLOCK_TREE_SAIF_DIR)/$load.saif
set bench_log $::env(CLOCK_TREE_SAIF_DIR)/$load.log
set slew_limit $::env(CLOCK_TREE_SLEW_LIMIT)
set power_corner typ
set corners $::env(CORNERS)

if {![file exists $layout]} {
    report_failure "no layout $layout"
}
foreach corner $corners {
    if {![dict exists $spefs $corner]} {
        report_failure "no parasitics given for the $corner corner"
    } elseif {![file exists [dict get $spefs $corner]]} {
        report_failure "no parasitics [dict get $spefs $corner] for the $corner corner"
    }
}
if {$power_corner ni $corners} {
    report_failure "the corners $corners leave out $power_corner, where the power is reported"
}
if {![file exists $saif] || ![file exists $bench_log]} {
    report_failure "no activity or log of test=$load in $::env(CLOCK_TREE_SAIF_DIR)"
} else {
    set channel [open $bench_log]
    set bench [regexp -line {^BENCH PASS} [read $channel]]
    close $channel
    if {!$bench} {
        report_failure "the bench run test=$load did not pass, so its activity is not that load's"
    }
}
stop_on_failures

read_db $layout
puts "layout $layout"
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
    puts "parasitics $corner [dict get $spefs $corner]"
}
puts "clocks propagated, SDC $::env(SDC_FILE) with its derates"
read_saif -scope $::env(CLOCK_TREE_SCOPE) $saif
puts "activity test=$load from $saif"
with_output_to_variable annotation {report_activity_annotation}
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    report_failure "no annotation count for test=$load"
    stop_on_failures
}
puts [format "pins annotated from the activity file: %d of %d (%.1f%%)" $annotated [expr {$annotated + $missing}] \
    [expr {100.0 * $annotated / ($annotated + $missing)}]]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
    string map {\\ {}} $name
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spread {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc wire_length {net} {
    if {$net eq "NULL"} {
        return 0.0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        report_failure "clock net [plain [$net getName]] has no routed wire"
        return 0.0
    }
    expr {[$wire getLength] / $::dbu}
}

# late arrival of the clock's rising edge, on whichever edge the pin sees it
proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
            if {[string is double -strict $rise_late]} {
                return $rise_late
            }
            if {[string is double -strict $fall_late]} {
                return $fall_late
            }
        }
    }
    report_failure "no rising clock arrival at [get_full_name $pin] at the $corner corner"
    return ""
}

proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 4 $pin]
    if {![regexp {\^\s+(\S+):(\S+)\s+v\s+(\S+):(\S+)} $text -> rise_min rise_max fall_min fall_max]
        || ![string is double -strict $rise_max] || ![string is double -strict $fall_max]} {
        report_failure "no slew at [get_full_name $pin] at the $corner corner"
        return ""
    }
    expr {max($rise_max, $fall_max)}
}

# pin and wire capacitance of a net in fF, the larger of a range
proc net_capacitance {net corner} {
    with_output_to_variable text [list report_net -corner $corner -digits 6 [$net getName]]
    set values {}
    foreach part {Pin Wire} {
        if {![regexp -line "^\\s*$part capacitance:\\s*(\\S+)" $text -> value]} {
            report_failure "no [string tolower $part] capacitance of net [plain [$net getName]]"
            return {0.0 0.0}
        }
        lappend values [expr {1000.0 * [lindex [split $value -] end]}]
    }
    return $values
}

# clock network
# nodes are the clock ports, buffers, inverters and clock gates. A node's level counts the buffers, inverters
# and gates from the port down to it.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set sram_masters $::env(SRAM_MACROS)
set sram_pins $::env(SRAM_CLOCK_PINS)
set diode $::env(ANTENNA_DIODE)
set diodes 0
set queue {}
foreach clock {clk aclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        report_failure "no clock port $clock"
        continue
    }
    set kind($clock) port
    set level($clock) 0
    set gate($clock) ""
    set clock_of($clock) $clock
    set out_net($clock) [$bterm getNet]
    set location($clock) [centre [[lindex [$bterm getBPins] 0] getBBox]]
    lappend queue $clock
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set node [lindex $queue $index]
    set children($node) {}
    set direct($node) {}
    set fanout($node) 0
    set net $out_net($node)
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout($node)
        set cell [$iterm getInst]
        set name [plain [$cell getName]]
        set master [[$cell getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[info exists kind($name)] || [info exists sink_driver($name)]} {
            report_failure "$name is reached twice in the clock network"
            continue
        }
        set owner [expr {$kind($node) eq "gate" ? $node : $gate($node)}]
        if {[is_buffer $cell] || ($master in $gate_masters && $pin eq "CLK")} {
            set kind($name) [expr {[is_buffer $cell] ? "buffer" : "gate"}]
            set inst($name) $cell
            set master_of($name) $master
            set parent($name) $node
            set input($name) $iterm
            set level($name) [expr {$level($node) + 1}]
            set clock_of($name) $clock_of($node)
            set gate($name) $owner
            set out($name) NULL
            foreach other [$cell getITerms] {
                if {[$other isOutputSignal]} {
                    set out($name) $other
                }
            }
            set out_net($name) [expr {$out($name) eq "NULL" ? "NULL" : [$out($name) getNet]}]
            set location($name) [centre [$cell getBBox]]
            lappend children($node) $name
            lappend queue $name
            if {$kind($name) eq "gate"} {
                lappend direct($node) [list gate $name $iterm]
            }
        } elseif {$master in $sram_masters && $pin in $sram_pins} {
            lappend direct($node) [list sram $name/$pin $iterm]
            set sink_driver($name/$pin) $node
            set sink_iterm($name/$pin) $iterm
            set sink_gate($name/$pin) $owner
        } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
            lappend direct($node) [list flop $name $iterm]
            set sink_driver($name) $node
            set sink_iterm($name) $iterm
            set sink_gate($name) $owner
            set sink_clock($name) $clock_of($node)
            set sink_location($name) [centre [$iterm getBBox]]
        } elseif {$master eq $diode} {
            incr diodes
        } else {
            report_failure "clock net [plain [$net getName]] drives $name/$pin ($master), neither a tree cell nor a clock pin"
        }
    }
}
set order $queue
set buffers [lmap node $order {expr {$kind($node) eq "buffer" ? $node : [continue]}}]
set gates [lmap node $order {expr {$kind($node) eq "gate" ? $node : [continue]}}]
set flops [lsort [lmap name [array names sink_driver] {expr {[info exists sink_clock($name)] ? $name : [continue]}}]]
set srams [lsort [lmap name [array names sink_driver] {expr {[info exists sink_clock($name)] ? [continue] : $name}}]]
puts [format "clock network: %d buffers and inverters, %d clock gates, %d flops, %d SRAM clock pins, %d antenna diodes" \
    [llength $buffers] [llength $gates] [llength $flops] [llength $srams] $diodes]

# every register clocked, every tree cell on the network
# spare flops have their clock pin tied, as the clock check leaves them out
set spares 0
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in $sram_masters || [info exists sink_driver($name)]} {
        continue
    }
    if {[string match spare_* $name]} {
        incr spares
        continue
    }
    report_failure "flop $name gets no clock from the tree"
}
foreach cell [$block getInsts] {
    set name [plain [$cell getName]]
    if {[regexp {^(clkbuf|clock_balance|sram_clock_tap|sram_branch)} $name] && ![info exists kind($name)]} {
        report_failure "clock tree cell $name is not on the clock network"
    }
}
foreach cell [$block getInsts] {
    set master [[$cell getMaster] getName]
    if {$master in $sram_masters} {
        foreach pin $sram_pins {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL" && ![info exists sink_driver([plain [$cell getName]]/$pin)]} {
                report_failure "SRAM clock pin [plain [$cell getName]]/$pin gets no clock from the tree"
            }
        }
    }
}
puts "spare flops, clock pin tied and left out: $spares"

# parasitics of the clock nets at every corner
foreach corner $corners {
    set bare 0
    foreach node $order {
        if {$out_net($node) eq "NULL" || $fanout($node) == 0} {
            continue
        }
        if {[lindex [net_capacitance $out_net($node) $corner] 1] <= 0.0} {
            incr bare
            if {$bare <= 5} {
                report_failure "clock net [plain [$out_net($node) getName]] has no wire capacitance at the $corner corner"
            }
        }
    }
    if {$bare > 5} {
        report_failure "[expr {$bare - 5}] more clock nets have no wire capacitance at the $corner corner"
    }
}

# cones
foreach node [lreverse $order] {
    foreach type {gate flop sram} {
        set cone($node,$type) 0
    }
    foreach sink $direct($node) {
        incr cone($node,[lindex $sink 0])
    }
    foreach child $children($node) {
        foreach type {gate flop sram} {
            incr cone($node,$type) $cone($child,$type)
        }
    }
}

# parts
# the SRAM taps clock macros alone, but hang off the trunk and toggle with the clock, so they count above the
# gates
set part_names {above_tree above_balance above_sram_tap behind_gates ungated_leaves}
foreach part $part_names {
    set members($part) {}
}
foreach name $buffers {
    set behind [expr {$gate($name) ne ""}]
    set tap [string match sram_clock_tap* $name]
    set sinks [expr {$cone($name,gate) + $cone($name,flop) + $cone($name,sram)}]
    set above [expr {!$behind && ($cone($name,gate) > 0 || $tap)}]
    set under [expr {$behind && $sinks > 0}]
    set ungated [expr {!$behind && !$tap && $cone($name,gate) == 0 && $cone($name,flop) > 0}]
    if {$above + $under + $ungated != 1} {
        report_failure [format "clock buffer %s (%s) falls in %d parts: %d gates, %d flops, %d SRAM pins below it, %s" \
            $name $master_of($name) [expr {$above + $under + $ungated}] $cone($name,gate) $cone($name,flop) $cone($name,sram) \
            [expr {$behind ? "behind $gate($name)" : "behind no gate"}]]
        continue
    }
    if {$above} {
        set part [expr {[string match clock_balance* $name] ? "above_balance" : ($tap ? "above_sram_tap" : "above_tree")}]
    } elseif {$under} {
        set part behind_gates
    } else {
        set part ungated_leaves
    }
    lappend members($part) $name
}
set placed [tcl::mathop::+ {*}[lmap part $part_names {llength $members($part)}]]
if {$placed != [llength $buffers]} {
    report_failure "[expr {[llength $buffers] - $placed}] of [llength $buffers] clock buffers land in no part"
}

# activity
# a buffer toggles with its root, the clock port or the gate above it. The activity file and the timer's
# propagation must agree on that, or the figures are not this layout's.
set pairs {}
foreach name [concat $buffers $gates] {
    set root [expr {$gate($name) ne "" ? [sta_pin $out($gate($name))] : [get_ports $clock_of($name)]}]
    lappend pairs [list [sta_pin $input($name)] $root]
    if {$kind($name) eq "buffer" && $out($name) ne "NULL"} {
        lappend pairs [list [sta_pin $out($name)] $root]
    }
}
foreach name [array names sink_driver] {
    set root [expr {$sink_gate($name) ne "" ? [sta_pin $out($sink_gate($name))] : [get_ports $clock_of($sink_driver($name))]}]
    lappend pairs [list [sta_pin $sink_iterm($name)] $root]
}
set disagreements 0
foreach pair $pairs {
    lassign $pair pin root
    set density [lindex [get_property $pin activity] 0]
    set expected [lindex [get_property $root activity] 0]
    if {abs($density - $expected) > 0.01 * $expected + 1.0} {
        incr disagreements
        if {$disagreements <= 10} {
            report_failure [format "activity of clock pin %s is %.4g/s, its root's %.4g/s" [get_full_name $pin] $density $expected]
        }
    }
}
if {$disagreements > 10} {
    report_failure "[expr {$disagreements - 10}] more clock pins disagree with their root's activity"
}
set checked [llength $pairs]
puts "clock network pins whose activity follows their root: [expr {$checked - $disagreements}] of $checked"

# pins of the reported cells by the source of their activity
set sources {}
foreach group {buffers gates flops} {
    set names [set $group]
    foreach name $names {
        set cell [expr {$group eq "flops" ? [$sink_iterm($name) getInst] : $inst($name)}]
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            dict incr sources "$group [lindex [get_property [sta_pin $iterm] activity] 2]"
        }
    }
}
puts [format "%-8s %-12s %7s" cells source pins]
foreach key [lsort [dict keys $sources]] {
    puts [format "%-8s %-12s %7d" {*}$key [dict get $sources $key]]
}
foreach name $gates {
    set source [lindex [get_property [sta_pin $out($name)] activity] 2]
    if {$source ne "saif"} {
        report_failure "clock gate output $name/[[$out($name) getMTerm] getName] takes its activity from $source, not from the activity file"
    }
}
set flop_pins 0
set flop_saif 0
dict for {key count} $sources {
    if {[lindex $key 0] eq "flops"} {
        incr flop_pins $count
        if {[lindex $key 1] eq "saif"} {
            incr flop_saif $count
        }
    }
}
set flop_share [expr {$flop_pins ? 100.0 * $flop_saif / $flop_pins : 0.0}]
puts [format "FIGURE clock_tree_%s_flop_pins_annotated_pct %.1f" $load $flop_share]
if {$flop_share < 95.0} {
    report_failure [format "only %.1f%% of the flops' pins take their activity from the file" $flop_share]
}
stop_on_failures

# power by instance
# the instance report goes to a file, because the tool prints it past with_output_to_variable
set cells {}
foreach name [concat $buffers $gates] {
    lappend cells [get_cells [$inst($name) getName]]
}
foreach name $flops {
    lappend cells [get_cells [[$sink_iterm($name) getInst] getName]]
}
set instance_file $::env(CLOCK_TREE_INSTANCES)
report_power -instances $cells -corner $power_corner -digits 6 > $instance_file
set channel [open $instance_file]
set rows [split [read $channel] \n]
close $channel
foreach line $rows {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        || ![string is double -strict $total]} {
        continue
    }
    set name [plain $name]
    if {[info exists power($name)]} {
        report_failure "$name appears twice in the power report"
    }
    set power($name) [list [expr {1e6 * $internal}] [expr {1e6 * $switching}] [expr {1e6 * $total}]]
}
foreach name [concat $buffers $gates $flops] {
    if {![info exists power($name)]} {
        report_failure "$name is missing from the power report $instance_file"
        set power($name) {0.0 0.0 0.0}
    }
}
puts "power at the $power_corner corner from report_power -instances, [llength $cells] cells, in $instance_file"

proc power_sum {names {column 2}} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [lindex $::power($name) $column]}]
    }
    return $sum
}

proc area_sum {names} {
    set sum 0.0
    foreach name $names {
        set master [$::inst($name) getMaster]
        set sum [expr {$sum + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    return $sum
}

# power by part
set gated_flops [lmap name $flops {expr {$sink_gate($name) ne "" ? $name : [continue]}}]
set ungated_flops [lmap name $flops {expr {$sink_gate($name) eq "" ? $name : [continue]}}]
set part_rows [list \
    above_tree "above the gates, tree buffers" $members(above_tree) \
    above_balance "above the gates, clock_balance" $members(above_balance) \
    above_sram_tap "above the gates, sram_clock_tap" $members(above_sram_tap) \
    gates "clock gates" $gates \
    behind_gates "behind the gates" $members(behind_gates) \
    ungated_leaves "leaves of ungated flops" $members(ungated_leaves)]
set tree_total [power_sum [concat $buffers $gates]]
puts ""
puts "clock tree power by part, test=$load"
puts [format "%-34s %6s %10s %10s %10s %10s %7s" part cells "area um2" "int mW" "sw mW" "total mW" share]
foreach {key label names} $part_rows {
    set total [power_sum $names]
    puts [format "%-34s %6d %10.1f %10.3f %10.3f %10.3f %6.1f%%" $label [llength $names] [area_sum $names] \
        [expr {[power_sum $names 0] / 1000.0}] [expr {[power_sum $names 1] / 1000.0}] [expr {$total / 1000.0}] \
        [expr {$tree_total > 0 ? 100.0 * $total / $tree_total : 0.0}]]
    puts [format "FIGURE clock_tree_%s_%s_mw %.3f" $load $key [expr {$total / 1000.0}]]
}
set above [concat $members(above_tree) $members(above_balance) $members(above_sram_tap)]
puts [format "%-34s %6d %10.1f %10.3f %10.3f %10.3f" "clock tree, buffers and gates" [expr {[llength $buffers] + [llength $gates]}] \
    [area_sum [concat $buffers $gates]] [expr {[power_sum [concat $buffers $gates] 0] / 1000.0}] \
    [expr {[power_sum [concat $buffers $gates] 1] / 1000.0}] [expr {$tree_total / 1000.0}]]
foreach {label names} [list "flip-flops behind a gate" $gated_flops "flip-flops behind no gate" $ungated_flops] {
    puts [format "%-34s %6d %10s %10.3f %10.3f %10.3f" $label [llength $names] "" [expr {[power_sum $names 0] / 1000.0}] \
        [expr {[power_sum $names 1] / 1000.0}] [expr {[power_sum $names] / 1000.0}]]
}
puts [format "FIGURE clock_tree_%s_above_gates_mw %.3f" $load [expr {[power_sum $above] / 1000.0}]]
puts [format "FIGURE clock_tree_%s_buffers_mw %.3f" $load [expr {[power_sum $buffers] / 1000.0}]]
puts [format "FIGURE clock_tree_%s_power_mw %.3f" $load [expr {$tree_total / 1000.0}]]
puts [format "FIGURE clock_tree_%s_gated_flops_mw %.3f" $load [expr {[power_sum $gated_flops] / 1000.0}]]
puts [format "FIGURE clock_tree_%s_ungated_flops_mw %.3f" $load [expr {[power_sum $ungated_flops] / 1000.0}]]
set masters_used [lsort -unique [lmap name $buffers {set master_of($name)}]]
puts ""
puts "clock buffers by part and master"
puts [format "%-34s %s" part [join [lmap master $masters_used {format %8s [string map {sg13g2_ {}} $master]}] ""]]
foreach {key label names} $part_rows {
    if {$key eq "gates"} {
        continue
    }
    set counts [lmap master $masters_used {llength [lmap name $names {expr {$master_of($name) eq $master ? 1 : [continue]}}]}]
    puts [format "%-34s %s" $label [join [lmap count $counts {format %8d $count}] ""]]
}
puts "FIGURE clock_tree_buffers [llength $buffers]"
puts "FIGURE clock_tree_gates [llength $gates]"
puts "FIGURE clock_tree_gated_flops [llength $gated_flops]"
puts "FIGURE clock_tree_ungated_flops [llength $ungated_flops]"
foreach part $part_names {
    puts "FIGURE clock_tree_${part}_buffers [llength $members($part)]"
}

# gates and their subtrees
set leaves [lmap name $buffers {expr {[llength $direct($name)] ? $name : [continue]}}]
foreach name $gates {
    set subtree($name) {}
    set nested($name) {}
    set gate_flops($name) 0
    set gate_leaves($name) 0
    set gate_sinks($name) {}
}
foreach name $members(behind_gates) {
    lappend subtree($gate($name)) $name
}
foreach name $gates {
    if {$gate($name) ne ""} {
        lappend nested($gate($name)) $name
    }
}
foreach name $leaves {
    if {$gate($name) ne ""} {
        incr gate_leaves($gate($name))
    }
}
foreach name $flops {
    if {$sink_gate($name) ne ""} {
        incr gate_flops($sink_gate($name))
        lappend gate_sinks($sink_gate($name)) $sink_location($name)
    }
}
set ranked [lsort -real -decreasing -index 1 [lmap name $gates {list $name [power_sum $subtree($name)]}]]
set between [lmap name $members(behind_gates) {expr {$cone($name,gate) > 0 ? $name : [continue]}}]
puts ""
puts [format "behind the gates: %d buffers, %.3f mW, under %d gates; %d of them, %.3f mW, drive further gates" \
    [llength $members(behind_gates)] [expr {[power_sum $members(behind_gates)] / 1000.0}] [llength $gates] \
    [llength $between] [expr {[power_sum $between] / 1000.0}]]
puts [format "FIGURE clock_tree_%s_between_gates_mw %.3f" $load [expr {[power_sum $between] / 1000.0}]]
puts "top 20 gates by subtree power, test=$load; gates counts the gates right below, enabled the share of clock edges passed"
puts [format "%-4s %-50s %8s %8s %6s %6s %6s %6s %8s" rank gate "sub uW" "gate uW" bufs leaves gates flops enabled]
set rank 0
foreach entry [lrange $ranked 0 19] {
    lassign $entry name subtree_power
    set clock_density [lindex [get_property [get_ports $clock_of($name)] activity] 0]
    set gate_density [lindex [get_property [sta_pin $out($name)] activity] 0]
    puts [format "%-4d %-50s %8.2f %8.2f %6d %6d %6d %6d %7.1f%%" [incr rank] $name $subtree_power [lindex $power($name) 2] \
        [llength $subtree($name)] $gate_leaves($name) [llength $nested($name)] $gate_flops($name) \
        [expr {$clock_density > 0 ? 100.0 * $gate_density / $clock_density : 0.0}]]
}

# leaves of ungated flops
puts ""
puts "leaves of ungated flops, test=$load"
puts [format "%-34s %-14s %5s %6s %5s %8s  %s" buffer master level flops srams "uW" "flops served"]
proc cone_flops {name} {
    set found [lmap sink $::direct($name) {expr {[lindex $sink 0] eq "flop" ? [lindex $sink 1] : [continue]}}]
    foreach child $::children($name) {
        lappend found {*}[cone_flops $child]
    }
    return $found
}
foreach name [lsort $members(ungated_leaves)] {
    set served [cone_flops $name]
    set groups [lsort -unique [lmap flop $served {regsub {\.[^.]*$} $flop {}}]]
    puts [format "%-34s %-14s %5d %6d %5d %8.2f  %s" $name $master_of($name) $level($name) $cone($name,flop) $cone($name,sram) \
        [lindex $power($name) 2] [join $groups {, }]]
}

# buffers by master and by level
puts ""
puts "clock buffers by master, test=$load"
puts [format "%-16s %6s %10s %10s" master count "mW" "uW each"]
foreach master [lsort -unique [lmap name $buffers {set master_of($name)}]] {
    set names [lmap name $buffers {expr {$master_of($name) eq $master ? $name : [continue]}}]
    set total [power_sum $names]
    puts [format "%-16s %6d %10.3f %10.2f" $master [llength $names] [expr {$total / 1000.0}] [expr {$total / [llength $names]}]]
    puts "FIGURE clock_tree_buffers_$master [llength $names]"
}

# arrival at each node's output at the slow corner, for the levels and the latest path
set timing_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
foreach node $order {
    if {$kind($node) eq "port"} {
        set node_arrival($node) 0.0
    } elseif {$out($node) ne "NULL" && $out_net($node) ne "NULL"} {
        set node_arrival($node) [late_arrival [sta_pin $out($node)] $timing_corner]
    }
}

puts ""
puts "clock tree by level, test=$load; wire is that of the nets that the level drives, arrival at its outputs at the $timing_corner corner"
puts [format "%-5s %5s %5s %5s %10s %10s %8s %8s  %s" clock level bufs gates "mW" "wire um" "mean ns" "max ns" masters]
set total_wire 0.0
foreach clock {clk aclk} {
    set deepest 0
    foreach node $order {
        if {$clock_of($node) eq $clock} {
            set deepest [expr {max($deepest, $level($node))}]
        }
    }
    for {set depth 0} {$depth <= $deepest} {incr depth} {
        set nodes [lmap node $order {expr {$clock_of($node) eq $clock && $level($node) == $depth ? $node : [continue]}}]
        set level_buffers [lmap node $nodes {expr {$kind($node) eq "buffer" ? $node : [continue]}}]
        set wire 0.0
        set arrivals {}
        foreach node $nodes {
            set wire [expr {$wire + [wire_length $out_net($node)]}]
            if {[info exists node_arrival($node)] && $node_arrival($node) ne ""} {
                lappend arrivals $node_arrival($node)
            }
        }
        set total_wire [expr {$total_wire + $wire}]
        set masters {}
        foreach node $level_buffers {
            dict incr masters [string map {sg13g2_ {}} $master_of($node)]
        }
        puts [format "%-5s %5d %5d %5d %10.3f %10.1f %8.3f %8.3f  %s" $clock $depth [llength $level_buffers] \
            [expr {[llength $nodes] - [llength $level_buffers] - ($depth == 0)}] [expr {[power_sum $level_buffers] / 1000.0}] \
            $wire [mean $arrivals] [maximum $arrivals] [join [lmap {master count} [lsort -stride 2 $masters] {format "%s x%d" $master $count}] {, }]]
    }
    puts "FIGURE clock_tree_levels_$clock $deepest"
}
puts [format "FIGURE clock_tree_wire_um %.1f" $total_wire]

# top of the trees
set top_levels 4
puts ""
puts "top of the trees, levels 1 to $top_levels, at the $timing_corner corner"
puts [format "%-34s %-14s %5s %-24s %16s %6s %9s %8s %8s %6s %6s" node master level parent "location um" fanout "wire um" \
    "cell ns" "out ns" gates flops]
foreach node $order {
    if {$kind($node) eq "port" || $level($node) > $top_levels} {
        continue
    }
    set arrival_in [late_arrival [sta_pin $input($node)] $timing_corner]
    puts [format "%-34s %-14s %5d %-24s %16s %6d %9.1f %8.3f %8.3f %6d %6d" $node $master_of($node) $level($node) $parent($node) \
        [format "%.1f %.1f" {*}$location($node)] $fanout($node) [wire_length $out_net($node)] \
        [expr {$node_arrival($node) - $arrival_in}] $node_arrival($node) $cone($node,gate) $cone($node,flop)]
}

# leaves
set sinks_per_leaf {}
foreach name $leaves {
    dict lappend sinks_per_leaf [llength $direct($name)] $name
    lassign [net_capacitance $out_net($name) $power_corner] pin_cap wire_cap
    set leaf_cap($name) [list $pin_cap $wire_cap [expr {$pin_cap + $wire_cap}]]
    set points [list $location($name)]
    foreach sink $direct($name) {
        lappend points [centre [[lindex $sink 2] getBBox]]
    }
    set leaf_spread($name) [spread $points]
}
puts ""
puts "leaves: [llength $leaves] clock buffers that drive a flop, gate or SRAM clock pin"
puts [format "%-6s %6s %6s" sinks leaves "share"]
foreach count [lsort -integer [dict keys $sinks_per_leaf]] {
    puts [format "%-6d %6d %5.1f%%" $count [llength [dict get $sinks_per_leaf $count]] \
        [expr {100.0 * [llength [dict get $sinks_per_leaf $count]] / [llength $leaves]}]]
}
set all_sinks [lmap name $leaves {llength $direct($name)}]
set mixed [llength [lmap name $leaves {expr {[llength $children($name)] > [llength [lsearch -all -index 0 $direct($name) gate]] ? $name : [continue]}}]]
puts [format "mean %.2f sinks a leaf, %d at most; %d leaves also drive buffers" [mean $all_sinks] [maximum $all_sinks] $mixed]
puts "FIGURE clock_tree_leaves [llength $leaves]"
puts [format "FIGURE clock_tree_leaf_sinks_mean %.2f" [mean $all_sinks]]
puts "pin and wire capacitance of the leaf nets at the $power_corner corner, sink spread as half-perimeter of driver and sinks"
puts [format "%-16s %6s %6s %9s %9s %9s %9s %9s %9s %9s %9s %8s %8s" master leaves sinks "pin fF" "pin max" "wire fF" "wire max" \
    "total fF" "total max" "spread um" "max um" "uW each" "int uW"]
foreach master [lsort -unique [lmap name $leaves {set master_of($name)}]] {
    set names [lmap name $leaves {expr {$master_of($name) eq $master ? $name : [continue]}}]
    set values {}
    foreach column {0 1 2} {
        set column_values [lmap name $names {lindex $leaf_cap($name) $column}]
        lappend values [mean $column_values] [maximum $column_values]
    }
    set spreads [lmap name $names {set leaf_spread($name)}]
    puts [format "%-16s %6d %6.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.1f %9.1f %8.2f %8.2f" $master [llength $names] \
        [mean [lmap name $names {llength $direct($name)}]] {*}$values [mean $spreads] [maximum $spreads] \
        [expr {[power_sum $names] / [llength $names]}] [expr {[power_sum $names 0] / [llength $names]}]]
}
set small [lmap name $leaves {expr {[llength $direct($name)] < 4 ? $name : [continue]}}]
puts ""
puts "leaves with fewer than 4 sinks: [llength $small]"
puts [format "%-34s %-14s %5s %5s %5s %7s  %s" leaf master level sinks bufs "uW" "behind"]
foreach name [lsort $small] {
    puts [format "%-34s %-14s %5d %5d %5d %7.2f  %s" $name $master_of($name) $level($name) [llength $direct($name)] \
        [expr {$fanout($name) - [llength $direct($name)]}] [lindex $power($name) 2] [expr {$gate($name) eq "" ? "no gate" : $gate($name)}]]
}
puts "FIGURE clock_tree_leaves_under_4_sinks [llength $small]"
puts [format "FIGURE clock_tree_%s_leaves_under_4_sinks_mw %.3f" $load [expr {[power_sum $small] / 1000.0}]]

# single loads above the gates
set chains [lmap name $above {expr {$fanout($name) == 1 ? $name : [continue]}}]
puts ""
puts "buffers above the gates that drive one load: [llength $chains], [format %.3f [expr {[power_sum $chains] / 1000.0}]] mW at test=$load"
puts [format "%-34s %-14s %5s %-9s %7s  %s" buffer master level kind "uW" load]
foreach name [lsort $chains] {
    set kind_name [expr {[string match clock_balance* $name] ? "balance" : ([string match sram_clock_tap* $name] ? "sram tap" : "tree")}]
    set next [expr {[llength $children($name)] ? [lindex $children($name) 0] : [lindex $direct($name) 0 1]}]
    set next_master [expr {[info exists master_of($next)] ? $master_of($next) : "clock pin"}]
    puts [format "%-34s %-14s %5d %-9s %7.2f  %s (%s)" $name $master_of($name) $level($name) $kind_name [lindex $power($name) 2] \
        $next $next_master]
}
puts "FIGURE clock_tree_single_load_above_gates [llength $chains]"
puts [format "FIGURE clock_tree_%s_single_load_above_gates_mw %.3f" $load [expr {[power_sum $chains] / 1000.0}]]

# gate placement
# the centre of a gate's flops is the mean of their clock pins
puts ""
puts "clock gates: location, centre of their flops, and the distance between them (Manhattan)"
puts [format "%-50s %-5s %5s %16s %16s %8s %8s %8s" gate clock level "gate um" "flops um" "off um" "spread" "driver"]
set offsets {}
set driver_distances {}
foreach name [lsort $gates] {
    if {![llength $gate_sinks($name)]} {
        puts [format "%-50s %-5s %5d %16s %16s" $name $clock_of($name) $level($name) [format "%.1f %.1f" {*}$location($name)] "no flops"]
        continue
    }
    set centre [list [mean [lmap point $gate_sinks($name) {lindex $point 0}]] [mean [lmap point $gate_sinks($name) {lindex $point 1}]]]
    set offset [distance $location($name) $centre]
    set to_driver [distance $location($name) $location($parent($name))]
    lappend offsets $offset
    lappend driver_distances $to_driver
    puts [format "%-50s %-5s %5d %16s %16s %8.1f %8.1f %8.1f" $name $clock_of($name) $level($name) \
        [format "%.1f %.1f" {*}$location($name)] [format "%.1f %.1f" {*}$centre] $offset [spread $gate_sinks($name)] $to_driver]
}
puts [format "gate to the centre of its flops: mean %.1f um, max %.1f um; gate to its driver: mean %.1f um" \
    [mean $offsets] [maximum $offsets] [mean $driver_distances]]
puts [format "FIGURE clock_tree_gate_offset_mean_um %.1f" [mean $offsets]]
foreach clock {clk aclk} {
    set first [lmap node $children($clock) {format "%s (%s) at %.1f %.1f" $node $master_of($node) {*}$location($node)}]
    puts [format "root %s: port at %.1f %.1f, first level %s" $clock {*}$location($clock) [join $first {; }]]
}

# clock pin slews and register arrivals by corner
set clock_pins {}
foreach name $flops {
    lappend clock_pins [list flop $clock_of($sink_driver($name)) $name [sta_pin $sink_iterm($name)]]
}
foreach name $srams {
    lappend clock_pins [list sram $clock_of($sink_driver($name)) $name [sta_pin $sink_iterm($name)]]
}
foreach name $gates {
    lappend clock_pins [list gate $clock_of($name) $name [sta_pin $input($name)]]
}
puts ""
puts [format "clock pin slews (flops, gates, SRAM clock pins), limit %.0f ps at the typ corner; register arrivals of the flops, derated" \
    [expr {1000.0 * $slew_limit}]]
puts [format "%-6s %-5s %6s %8s %8s %6s  %-44s %8s %8s %8s" corner clock pins "mean ps" "worst ps" "over" "worst pin" \
    "early ns" "mean ns" "late ns"]
foreach corner $corners {
    set corner_arrivals {}
    foreach clock {clk aclk} {
        set slews {}
        set worst {0.0 ""}
        set arrivals {}
        foreach entry $clock_pins {
            lassign $entry type pin_clock name pin
            if {$pin_clock ne $clock} {
                continue
            }
            set slew [pin_slew $pin $corner]
            if {$slew eq ""} {
                continue
            }
            lappend slews $slew
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
            if {$type eq "flop"} {
                set arrival [late_arrival $pin $corner]
                if {$arrival ne ""} {
                    lappend arrivals [list $arrival $name]
                }
            }
        }
        set over [llength [lmap slew $slews {expr {$slew > $slew_limit ? 1 : [continue]}}]]
        set arrivals [lsort -real -index 0 $arrivals]
        set values [lmap entry $arrivals {lindex $entry 0}]
        lappend corner_arrivals {*}$values
        puts [format "%-6s %-5s %6d %8.1f %8.1f %6d  %-44s %8.3f %8.3f %8.3f" $corner $clock [llength $slews] \
            [expr {1000.0 * [mean $slews]}] [expr {1000.0 * [lindex $worst 0]}] $over [lindex $worst 1] \
            [lindex $values 0] [mean $values] [lindex $values end]]
        puts [format "FIGURE clock_tree_slew_%s_%s_worst_ps %.1f" $corner $clock [expr {1000.0 * [lindex $worst 0]}]]
        puts [format "FIGURE clock_tree_slew_%s_%s_mean_ps %.1f" $corner $clock [expr {1000.0 * [mean $slews]}]]
        puts "FIGURE clock_tree_slew_${corner}_${clock}_over_limit $over"
        puts [format "FIGURE clock_tree_arrival_%s_%s_latest_ns %.3f" $corner $clock [lindex $values end]]
        puts [format "FIGURE clock_tree_arrival_%s_%s_mean_ns %.3f" $corner $clock [mean $values]]
        set latest($corner,$clock) [lindex $arrivals end 1]
    }
    set corner_arrivals [lsort -real $corner_arrivals]
    puts [format "%-6s flops of both clocks: arrivals %.3f to %.3f ns, spread %.3f ns" $corner [lindex $corner_arrivals 0] \
        [lindex $corner_arrivals end] [expr {[lindex $corner_arrivals end] - [lindex $corner_arrivals 0]}]]
}

# path to the latest register
foreach clock {clk aclk} {
    set flop $latest($timing_corner,$clock)
    set path {}
    for {set node $sink_driver($flop)} {$kind($node) ne "port"} {set node $parent($node)} {
        set path [linsert $path 0 $node]
    }
    set flop_pin $sink_iterm($flop)
    puts ""
    puts "path to the latest $clock register at the $timing_corner corner: $flop"
    puts [format "%-34s %-14s %5s %16s %8s %8s %8s %9s %6s" stage master level "location um" "in ns" "cell ns" "out ns" "wire um" fanout]
    puts [format "%-34s %-14s %5d %16s %8s %8s %8.3f %9.1f %6d" $clock port 0 [format "%.1f %.1f" {*}$location($clock)] "" "" 0.0 \
        [wire_length $out_net($clock)] $fanout($clock)]
    foreach node $path {
        set arrival_in [late_arrival [sta_pin $input($node)] $timing_corner]
        puts [format "%-34s %-14s %5d %16s %8.3f %8.3f %8.3f %9.1f %6d" $node $master_of($node) $level($node) \
            [format "%.1f %.1f" {*}$location($node)] $arrival_in [expr {$node_arrival($node) - $arrival_in}] $node_arrival($node) \
            [wire_length $out_net($node)] $fanout($node)]
    }
    puts [format "%-34s %-14s %5s %16s %8.3f" $flop/[[$flop_pin getMTerm] getName] flop "" \
        [format "%.1f %.1f" {*}[centre [$flop_pin getBBox]]] [late_arrival [sta_pin $flop_pin] $timing_corner]]
}

if {$failures} {
    puts "FAIL clock tree report: $failures failures"
    exit 1
}
puts "PASS clock tree report: [llength $buffers] buffers in their parts, power of test=$load, slews and arrivals at $corners read"

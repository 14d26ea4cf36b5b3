source flow/setup.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set scan_masters [lmap pair $::env(SCAN_FLOP_MAP) {lindex [split $pair :] 1}]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# the port behind a clock or data net, through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {[lindex $driver 0] eq "port"} {
            return [lindex $driver 1]
        }
        if {[lindex $driver 0] ne "pin"} {
            return ""
        }
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# flops by clock
set flops [dict create clk {} aclk {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        fail "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
    if {[source_port [[$inst findITerm D] getNet]] in $::env(SCAN_ASYNC_INPUTS)} {
        lappend first_stages $inst
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order a group of flops along bands of four rows, west to east and back, so that each link is short.
proc snake {insts} {
    set band [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# split a clock's flops into chains of equal length by height, each chain snaking through its own band.
proc split_chains {insts count} {
    set by_height [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [location $inst] 1] $inst}]] {lindex $item 1}]
    set chains {}
    set total [llength $by_height]
    for {set i 0} {$i < $count} {incr i} {
        set from [expr {$i * $total / $count}]
        set to [expr {($i + 1) * $total / $count - 1}]
        lappend chains [snake [lrange $by_height $from $to]]
    }
    return $chains
}

set chains [concat [split_chains [dict get $flops clk] $::env(SCAN_CHAINS_CLK)] \
    [split_chains [dict get $flops aclk] $::env(SCAN_CHAINS_ACLK)]]
set clocks [concat [lrepeat $::env(SCAN_CHAINS_CLK) clk] [lrepeat $::env(SCAN_CHAINS_ACLK) aclk]]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# the port's old driver is the tie cell of the rtl's constant scan output. It goes once nothing else reads it.
proc free_output_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set sinks 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# stitch
set report [open $::env(REPORTS_DIR)/3_2_scan_chains.rpt w]
puts $report [format "%-6s %-5s %7s  %-40s %s" chain clock length first last]
set index 0
foreach chain $chains clock $clocks {
    if {[llength $chain] == 0} {
        fail "chain $index on $clock is empty"
    }
    # a chain must not end on a synchronizer's first stage, so such a flop moves to the front.
    if {[lindex $chain end] in $::first_stages} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            fail "[$inst getName] is already stitched"
        }
        $scan_data connect $previous
        set previous [output_net $inst]
    }
    free_output_port "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous
    puts $report [format "%-6d %-5s %7d  %-40s %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
puts "stitched $index chains, first stages of synchronizers: [llength $first_stages]"

save_stage 3_2_scan_stitch

set failures 0
proc report_failure {message} {
    puts "FAIL $message"
    incr ::failures
}

# the flow's set-up reads the libraries anew after each clear
proc load_layout {file} {
    if {![file exists $file]} {
        report_failure "no database $file"
        puts "FAIL tie report: $::failures failures"
        exit 1
    }
    ord::clear
    source flow/setup.tcl
    read_db $file
    puts "layout $file"
    return [ord::get_db_block]
}

# cell_leakage_power of each cell in nW, by the leakage_power_unit of its file
proc read_leakage {corner files} {
    set scales {mW 1e6 uW 1e3 nW 1.0 pW 1e-3 fW 1e-6 W 1e9}
    set leakage {}
    foreach file $files {
        if {![file readable $file]} {
            report_failure "$corner Liberty $file cannot be read"
            continue
        }
        set in [open $file]
        set scale ""
        set cell ""
        set number 0
        while {[gets $in text] >= 0} {
            incr number
            if {[string first leakage $text] < 0 && [string first cell $text] < 0} {
                continue
            }
            if {[regexp {^\s*leakage_power_unit\s*:\s*"?([0-9.]+)\s*([munpf]?W)"?\s*;} $text -> value unit]} {
                set scale [expr {$value * [dict get $scales $unit]}]
            } elseif {[regexp {^\s*leakage_power_unit\M} $text]} {
                report_failure "unparsed line $number of $file: $text"
            } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> name]} {
                set cell $name
            } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;} $text -> value]} {
                if {$scale eq "" || $cell eq ""} {
                    report_failure "line $number of $file gives a leakage before its unit or its cell"
                    continue
                }
                dict set leakage $cell [expr {$value * $scale}]
            } elseif {[regexp {^\s*cell_leakage_power\M} $text]} {
                report_failure "unparsed line $number of $file: $text"
            }
        }
        close $in
        if {$scale eq ""} {
            report_failure "$file has no leakage_power_unit"
        } else {
            puts [format "%s leakage from %s, %g nW a unit" $corner $file $scale]
        }
    }
    return $leakage
}

proc cell_leakage {corner master} {
    if {![dict exists $::leakage $corner $master]} {
        if {![dict exists $::missing $corner $master]} {
            report_failure "no cell_leakage_power for $master in the $corner Liberty"
        }
        dict set ::missing $corner $master 1
        return ""
    }
    dict get $::leakage $corner $master
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the buffers and inverters behind a tie cell, and the first pins that are neither
proc tie_tree {tie} {
    set buffers {}
    set ends {}
    set queue [list [output_net $tie]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend queue [output_net $inst]
            } else {
                lappend ends $iterm
            }
        }
    }
    list $buffers $ends
}

proc distance {tie iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tie_box [$tie getBBox]
    set pin_box [$iterm getBBox]
    expr {(abs([$tie_box xMin] + [$tie_box xMax] - [$pin_box xMin] - [$pin_box xMax])
        + abs([$tie_box yMin] + [$tie_box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / $dbu}
}

set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set keep_pattern $::env(TIE_KEEP)
set far $::env(TIE_FAR)
set leakage [dict create typ [read_leakage typ $::env(TYP_LIB_FILES)] slow [read_leakage slow $::env(SLOW_LIB_FILES)]]

# tie trees before the stage
set block [load_layout $::env(TIE_BEFORE)]
set roots {}
set tree_buffers {}
set revision {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} {
        continue
    }
    if {[string match $keep_pattern [$inst getName]]} {
        set pins [lmap iterm [loads [output_net $inst]] {pin_name $iterm}]
        dict set revision [$inst getName] [list [[$inst getMaster] getName] [lsort $pins]]
        continue
    }
    lassign [tie_tree $inst] buffers ends
    dict set roots [$inst getName] [[$inst getMaster] getName]
    foreach buffer $buffers {
        dict set tree_buffers [$buffer getName] [[$buffer getMaster] getName]
    }
}
puts [format "before the stage: %d tie cells with %d buffers and inverters behind them, %d REVISION ties" \
    [dict size $roots] [dict size $tree_buffers] [dict size $revision]]
if {![dict size $revision]} {
    report_failure "no REVISION tie matches $keep_pattern in $::env(TIE_BEFORE)"
}

# cells that the stage removed and added
set block [load_layout $::env(TIE_AFTER)]
set removed {}
set kept_buffers 0
dict for {name master} [dict merge $tree_buffers $roots] {
    if {[$block findInst $name] eq "NULL"} {
        dict lappend removed $master $name
    } elseif {[dict exists $tree_buffers $name]} {
        incr kept_buffers
    }
}
set added {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $tie_masters && ![dict exists $roots [$inst getName]] && ![dict exists $revision [$inst getName]]} {
        set origin [expr {[regexp {^tie_(hi|lo)_[0-9]+$} [$inst getName]] ? "local" : "repair"}]
        dict incr added "$origin $master"
    }
}

set db [ord::get_db]
set removed_count 0
set removed_area 0.0
set removed_buffers 0
set removed_buffer_area 0.0
set saved {typ 0.0 slow 0.0}
set missing {}
foreach master [lsort [dict keys $removed]] {
    set count [llength [dict get $removed $master]]
    set area [expr {$count * [master_area [$db findMaster $master]]}]
    set line [format "removed %5d %-16s %9.1f um2" $count $master $area]
    foreach corner {typ slow} {
        set cell [cell_leakage $corner $master]
        if {$cell ne ""} {
            dict set saved $corner [expr {[dict get $saved $corner] + $count * $cell}]
            append line [format ", leakage %s %.3f nW" $corner [expr {$count * $cell}]]
        }
    }
    puts $line
    incr removed_count $count
    set removed_area [expr {$removed_area + $area}]
    if {$master ni $tie_masters} {
        incr removed_buffers $count
        set removed_buffer_area [expr {$removed_buffer_area + $area}]
    }
}
set added_count 0
set added_area 0.0
dict for {key count} $added {
    lassign $key origin master
    set area [expr {$count * [master_area [$db findMaster $master]]}]
    set line [format "added   %5d %-16s %9.1f um2 (%s)" $count $master $area $origin]
    foreach corner {typ slow} {
        set cell [cell_leakage $corner $master]
        if {$cell ne ""} {
            dict set saved $corner [expr {[dict get $saved $corner] - $count * $cell}]
            append line [format ", leakage %s %.3f nW" $corner [expr {$count * $cell}]]
        }
    }
    puts $line
    incr added_count $count
    set added_area [expr {$added_area + $area}]
}
if {$kept_buffers} {
    report_failure "$kept_buffers buffers and inverters of the tie trees are still in $::env(TIE_AFTER)"
}
puts "FIGURE tie_stage_removed_buffers $removed_buffers"
puts [format "FIGURE tie_stage_removed_buffer_area_um2 %.1f" $removed_buffer_area]
puts "FIGURE tie_stage_removed_cells $removed_count"
puts "FIGURE tie_stage_added_ties $added_count"
puts [format "FIGURE tie_stage_added_area_um2 %.1f" $added_area]
puts [format "FIGURE tie_stage_area_saved_um2 %.1f" [expr {$removed_area - $added_area}]]
foreach corner {typ slow} {
    if {![dict exists $missing $corner]} {
        puts [format "FIGURE tie_leakage_recovered_%s_nw %.1f" $corner [dict get $saved $corner]]
    }
}

# tie cells of the final layout
set block [load_layout $::env(TIE_FINAL)]
set kinds {}
set distances {}
set port_buffers 0
set local_loads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tie_masters} {
        continue
    }
    set name [$inst getName]
    if {[string match $keep_pattern $name]} {
        set kind revision
    } elseif {[regexp {^tie_(hi|lo)_[0-9]+$} $name]} {
        set kind local
    } elseif {[regexp {^revision_spare_(hi|lo)_[0-9]+$} $name]} {
        set kind free
    } elseif {[string match spare_* $name]} {
        set kind spare
    } elseif {[dict exists $roots $name]} {
        set kind synthesized
    } else {
        set kind repair
    }
    set net [output_net $inst]
    set tie_loads {}
    if {$net ne "NULL"} {
        set tie_loads [loads $net]
    }
    dict lappend kinds "$kind $master" [llength $tie_loads]
    foreach iterm $tie_loads {
        set length [distance $inst $iterm]
        dict lappend distances $kind $length
        if {$kind eq "local"} {
            lappend local_loads [list $length $name [pin_name $iterm]]
        }
    }
    if {$kind in {local repair} && [llength $tie_loads] > $::env(TIE_FANOUT)} {
        report_failure "$name drives [llength $tie_loads] pins, over TIE_FANOUT $::env(TIE_FANOUT)"
    }

    if {$kind eq "revision"} {
        set pins [lsort [lmap iterm $tie_loads {pin_name $iterm}]]
        set text [lmap iterm $tie_loads {format "%s %.1f um" [pin_name $iterm] [distance $inst $iterm]}]
        puts "revision $name $master: [join $text {, }]"
        if {![dict exists $revision $name]} {
            report_failure "REVISION tie $name was not in $::env(TIE_BEFORE)"
        } elseif {[dict get $revision $name] ne [list $master $pins]} {
            report_failure "REVISION tie $name changed from [dict get $revision $name] to [list $master $pins]"
        }
        if {![$inst isDoNotTouch]} {
            report_failure "REVISION tie $name is not dont_touch"
        }
        dict unset revision $name
        continue
    }

    # a constant net may reach a port through the port's own buffer, which the flow keeps
    lassign [tie_tree $inst] buffers ends
    foreach buffer $buffers {
        set driven [output_net $buffer]
        if {$driven eq "NULL"} {
            continue
        }
        if {[$buffer isDoNotTouch] && [$driven getBTerms] ne ""} {
            puts "port buffer [$buffer getName] on constant port [[lindex [$driven getBTerms] 0] getName], behind $name"
            incr port_buffers
        } else {
            report_failure "[$buffer getName] ([[$buffer getMaster] getName]) drives constant net [$driven getName] behind $name"
        }
    }
}
foreach name [dict keys $revision] {
    report_failure "REVISION tie $name of $::env(TIE_BEFORE) is gone"
}

puts [format "%-12s %-14s %6s %6s %6s %6s" kind master ties "min" mean "max"]
foreach key [lsort [dict keys $kinds]] {
    set counts [dict get $kinds $key]
    lassign $key kind master
    puts [format "%-12s %-14s %6d %6d %6.2f %6d" $kind $master [llength $counts] [tcl::mathfunc::min {*}$counts] \
        [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}] [tcl::mathfunc::max {*}$counts]]
    puts "FIGURE tie_cells_${kind}_$master [llength $counts]"
}
set local_counts {}
dict for {key counts} $kinds {
    if {[lindex $key 0] eq "local"} {
        lappend local_counts {*}$counts
    }
}
if {![llength $local_counts]} {
    report_failure "no local tie cell in $::env(TIE_FINAL)"
} else {
    puts "FIGURE tie_local_loads_min [tcl::mathfunc::min {*}$local_counts]"
    puts [format "FIGURE tie_local_loads_mean %.2f" [expr {double([tcl::mathop::+ {*}$local_counts]) / [llength $local_counts]}]]
    puts "FIGURE tie_local_loads_max [tcl::mathfunc::max {*}$local_counts]"
}

puts [format "%-12s %6s %9s %9s %9s %9s" kind loads "mean um" "p95 um" "max um" ">$far um"]
foreach kind [lsort [dict keys $distances]] {
    set values [dict get $distances $kind]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set beyond [llength [lmap value $values {expr {$value > $far ? 1 : [continue]}}]]
    puts [format "%-12s %6d %9.2f %9.2f %9.2f %9d" $kind [llength $values] $mean [percentile $values 0.95] \
        [tcl::mathfunc::max {*}$values] $beyond]
    if {$kind in {local repair}} {
        puts [format "FIGURE tie_%s_distance_mean_um %.2f" $kind $mean]
        puts [format "FIGURE tie_%s_distance_p95_um %.2f" $kind [percentile $values 0.95]]
        puts [format "FIGURE tie_%s_distance_max_um %.2f" $kind [tcl::mathfunc::max {*}$values]]
        puts "FIGURE tie_${kind}_loads_beyond_${far}um $beyond"
    }
}
foreach load [lrange [lsort -real -decreasing -index 0 $local_loads] 0 4] {
    puts [format "far local load: %s at %.1f um from %s" [lindex $load 2] [lindex $load 0] [lindex $load 1]]
}
foreach load $local_loads {
    if {[lindex $load 0] > $::env(TIE_REACH)} {
        report_failure [format "%s lies %.1f um from its tie %s, over %s um" [lindex $load 2] [lindex $load 0] \
            [lindex $load 1] $::env(TIE_REACH)]
    }
}
puts "FIGURE tie_port_buffers $port_buffers"

if {$failures} {
    puts "FAIL tie report: $failures failures"
    exit 1
}
puts "PASS tie report: no buffer or inverter on a constant net but the ports' own, REVISION's ties untouched, every local load within $::env(TIE_REACH) um of its tie"

source flow/setup.tcl

set failures 0
proc report_failure {message} {
    puts "FAIL $message"
    incr ::failures
}

proc describe {segment} {
    lassign $segment net layer x0 y0 x1 y1 width length
    set um $::um
    format "net %s, %s from (%.3f %.3f) to (%.3f %.3f), %.3f um long, width %.3f um" $net $layer \
        [expr {$x0 / $um}] [expr {$y0 / $um}] [expr {$x1 / $um}] [expr {$y1 / $um}] [expr {$length / $um}] [expr {$width / $um}]
}

set layout $::env(TRUNK_LAYOUT)
if {![file exists $layout]} {
    puts "FAIL no layout $layout"
    exit 1
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um [expr {double($dbu)}]
puts "layout $layout"

# rules by layer
set rule_widths {}
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        puts [format "rule %s %-9s width %.3f um spacing %.3f um, layer default width %.3f um" [$rule getName] \
            [$layer getName] [expr {[$layer_rule getWidth] / $um}] [expr {[$layer_rule getSpacing] / $um}] \
            [expr {[$layer getWidth] / $um}]]
        dict set rule_widths [$rule getName] [$layer getName] [$layer_rule getWidth]
    }
}

# nets under a rule
set rule_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend rule_nets $net
    }
}
puts "nets under a non-default rule: [llength $rule_nets]"
puts "FIGURE trunk_rule_nets [llength $rule_nets]"
if {![llength $rule_nets]} {
    report_failure "no net of $layout carries a non-default rule"
}
foreach net $rule_nets {
    set rule [[$net getNonDefaultRule] getName]
    foreach layer $::env(CTS_TRUNK_LAYER_NAMES) {
        if {![dict exists $rule_widths $rule $layer]} {
            report_failure "rule $rule of net [$net getName] has no width on $layer"
            dict set rule_widths $rule $layer 0
        }
    }
}

# trunk nets by the tree
# as in the clock tree step: nets below the clock ports whose loads are all buffers or inverters
set trunk_nets {}
set visited {}
set queue [lmap port {clk aclk} {[$block findBTerm $port] getNet}]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    set trunk [expr {[$net getBTerms] eq ""}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![is_buffer [$iterm getInst]]} {
            set trunk 0
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {$trunk} {
        lappend trunk_nets $net
    }
}
puts "trunk nets of the clock trees: [llength $trunk_nets]"
foreach net $trunk_nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
        report_failure "trunk net [$net getName] carries no non-default rule"
    }
}

# routed segments
# each segment runs from the previous point of its path to its own. The router draws a path near a pin at the
# layer's default width (a taper); on a rule layer such a path may run TRUNK_TAPER_LIMIT um at most.
set taper_limit [expr {round($::env(TRUNK_TAPER_LIMIT) * $dbu)}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set stats {}
set narrow {}
set example {}
set longest_taper {}
set lower_nets {}
foreach net $rule_nets {
    set rule [[$net getNonDefaultRule] getName]
    set wire [$net getWire]
    set segments 0
    set on_rule_layers 0
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
    }
    while {$wire ne "NULL" && [$path_iterator getNextPath $path]} {
        set kind [expr {[$path cget -rule] eq "NULL" ? "taper" : "rule"}]
        set x0 [[$path cget -point] getX]
        set y0 [[$path cget -point] getY]
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set x1 [[$path_shape cget -point] getX]
            set y1 [[$path_shape cget -point] getY]
            if {![$shape isSegment]} {
                set x0 $x1
                set y0 $y1
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$x0 == $x1 && $y0 != $y1} {
                set width [expr {[$shape xMax] - [$shape xMin]}]
            } elseif {$y0 == $y1 && $x0 != $x1} {
                set width [expr {[$shape yMax] - [$shape yMin]}]
            } else {
                set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            }
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set segment [list [$net getName] $layer $x0 $y0 $x1 $y1 $width $length]
            dict incr stats "$layer $kind count"
            dict incr stats "$layer $kind length" $length
            dict incr stats "$layer $kind width [format %.3f [expr {$width / $um}]]"
            incr segments
            if {$layer in $::env(CTS_TRUNK_LAYER_NAMES)} {
                incr on_rule_layers
                set short_taper [expr {$kind eq "taper" && $length <= $taper_limit}]
                if {$width < [dict get $rule_widths $rule $layer] && !$short_taper} {
                    lappend narrow $segment
                } elseif {$kind eq "rule" && ($example eq "" || $length > [lindex $example end])} {
                    set example $segment
                }
                if {$kind eq "taper" && ($longest_taper eq "" || $length > [lindex $longest_taper end])} {
                    set longest_taper $segment
                }
            }
            set x0 $x1
            set y0 $y1
        }
    }
    if {$segments == 0} {
        report_failure "trunk net [$net getName] has no routed segment"
    } elseif {$on_rule_layers == 0} {
        lappend lower_nets [$net getName]
    }
}

# segments by layer
foreach layer [lsort -unique [lmap key [dict keys $stats] {lindex $key 0}]] {
    foreach kind {rule taper} {
        if {![dict exists $stats "$layer $kind count"]} {
            continue
        }
        set widths {}
        dict for {key count} $stats {
            if {[lrange $key 0 2] eq [list $layer $kind width]} {
                lappend widths "[lindex $key 3] um x$count"
            }
        }
        puts [format "%-9s %-5s %5d segments %10.2f um, widths %s" $layer $kind [dict get $stats "$layer $kind count"] \
            [expr {[dict get $stats "$layer $kind length"] / $um}] [join $widths {, }]]
    }
}
foreach layer $::env(CTS_TRUNK_LAYER_NAMES) {
    set name [string tolower $layer]
    foreach kind {rule taper} {
        set count [expr {[dict exists $stats "$layer $kind count"] ? [dict get $stats "$layer $kind count"] : 0}]
        set length [expr {[dict exists $stats "$layer $kind length"] ? [dict get $stats "$layer $kind length"] / $um : 0.0}]
        puts "FIGURE trunk_${name}_${kind}_segments $count"
        puts [format "FIGURE trunk_%s_%s_length_um %.2f" $name $kind $length]
    }
}
if {$longest_taper ne ""} {
    puts "longest taper on a rule layer: [describe $longest_taper]"
}
if {$example ne ""} {
    puts "example segment: [describe $example]"
}
foreach segment $narrow {
    lassign $segment net layer
    set rule [[[$block findNet $net] getNonDefaultRule] getName]
    report_failure [format "narrow segment: %s, under the rule's %.3f um" [describe $segment] \
        [expr {[dict get $rule_widths $rule $layer] / $um}]]
}
puts "FIGURE trunk_narrow_segments [llength $narrow]"
puts "trunk nets with no segment on [join $::env(CTS_TRUNK_LAYER_NAMES) { or }]: [join $lower_nets {, }]"
puts "FIGURE trunk_nets_off_rule_layers [llength $lower_nets]"

if {$failures} {
    puts "FAIL trunk report: $failures failures"
    exit 1
}
puts "PASS trunk report: [llength $rule_nets] nets under the rule, their $::env(CTS_TRUNK_LAYER_NAMES) segments at its width"

source flow/setup.tcl
load_stage 3_3_detail_place

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set problems {}

# unconstrained endpoints
# the timer also lists a synchronizer's first stage, whose only path comes from an asynchronous reset port
# under set_max_delay. Such an endpoint counts as constrained when that bound reaches it.
with_output_to_variable check_text [list check_setup -verbose -unconstrained_endpoints]
set unconstrained {}
foreach line [split $check_text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match *unconstrained* $pin] || [string match Warning* $pin]} {
        continue
    }
    set end [get_pins -quiet $pin]
    if {[llength $end]} {
        set bound [find_timing_paths -to $end -path_delay max]
        if {[llength $bound] && [get_property [lindex $bound 0] slack] ne "INF"} {
            set start [get_full_name [get_property [lindex $bound 0] startpoint]]
            if {$start in $::env(SCAN_ASYNC_INPUTS)} {
                continue
            }
        }
    }
    lappend unconstrained $pin
}
if {[llength $unconstrained]} {
    lappend problems "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend problems "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend problems "illegal placement: $message"
}

# supply pins
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
            if {$open_supply <= 5} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supply} {
    lappend problems "$open_supply supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "supply $net: $message"
    }
}

# timing at the slow corner
set report $::env(REPORTS_DIR)/3_place.rpt
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1]
set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
set paths [lmap item [lrange $ranked 0 9] {lindex $item 1}]
set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 1]
set hold_slack [lindex [lsort -real [lmap path $hold_paths {get_property $path slack}]] 0]
set out [open $report w]
puts $out "worst setup slack at the slow corner: [format %.3f [get_property [lindex $paths 0] slack]]"
puts $out "worst hold slack at the fast corner, ideal clocks: [format %.3f $hold_slack]"
puts $out "unconstrained endpoints: [llength $unconstrained]"
close $out
report_tns >> $report
report_design_area >> $report

set out [open $report a]
puts $out "\nten worst setup paths at the slow corner"
puts $out [format "%-60s %-60s %8s" start end slack]
foreach path $paths {
    puts $out [format "%-60s %-60s %8.3f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {[llength $problems]} {
    foreach item $problems {
        puts "error: $item"
    }
    exit 1
}

write_verilog $::env(RESULTS_DIR)/3_place.v
write_def $::env(RESULTS_DIR)/3_place.def

# congestion estimate
# a trial global route shows the placement's congestion. Its guides are not kept, and an overflow is reported,
# not failed, because the routing stage repairs it.
set congestion $::env(REPORTS_DIR)/3_place_congestion.rpt
file delete -force $congestion
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_route -allow_congestion -congestion_report_file $congestion -verbose
if {[file exists $congestion]} {
    set text [read [set in [open $congestion]]]
    close $in
    puts "congested gcell edges after a trial global route: [regexp -all {violation type} $text]"
} else {
    puts "congested gcell edges after a trial global route: 0"
}

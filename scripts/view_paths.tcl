source flow/setup.tcl
read_db $::env(TRACE_DB)
read_constraints $::env(TRACE_SDC)
read_spef $::env(TRACE_SPEF)

# the slew at the clock pin of a path's end flop, which sets its setup and hold time
proc endpoint_clock {out paths} {
    if {[llength $paths] == 0} {
        return
    }
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set clock [get_pins -quiet "[file dirname $endpoint]/CLK"]
    if {[string first / $endpoint] < 0 || [llength $clock] == 0} {
        return
    }
    puts $out [format "ENDCLOCK %s %s %.4f %.4f" [get_full_name $clock] [get_full_name [get_nets -of_objects $clock]] \
        [get_property $clock slew_max] [get_property $clock slew_min]]
}

# worst path of each signal port, both checks, as the view of that corner sees it
set out [open $::env(TRACE_OUT) w]
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clocks} {
        continue
    }
    foreach kind {max min} {
        puts $out "PATH $port from $kind"
        with_output_to_variable text {
            report_checks -from [get_ports $port] -path_delay $kind -format full_clock_expanded -fields {cap slew net} -digits 4
        }
        puts $out $text
        endpoint_clock $out [find_timing_paths -from [get_ports $port] -path_delay $kind]
    }
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach kind {max min} {
        puts $out "PATH $port to $kind"
        with_output_to_variable text {
            report_checks -to [get_ports $port] -path_delay $kind -format full_clock_expanded -fields {cap slew net} -digits 4
        }
        puts $out $text
    }
}
close $out

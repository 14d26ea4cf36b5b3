# constraints of the timing views
# the views are characterized without drivers and loads on the ports. A driving cell on clk would otherwise
# sit in every arc (about 25 ps), and the top counts its own driver again.
lassign $argv func_sdc view_sdc

set in [open $func_sdc]
set lines [split [read $in] \n]
close $in

set kept {}
set dropped [dict create set_driving_cell 0 set_load 0]
foreach line $lines {
    set command [lindex [split [string trimleft $line]] 0]
    if {[dict exists $dropped $command]} {
        if {[string index $line end] eq "\\"} {
            puts "error: $func_sdc: $command continues over several lines"
            exit 1
        }
        dict incr dropped $command
        continue
    }
    lappend kept $line
}

dict for {command count} $dropped {
    if {$count == 0} {
        puts "error: $func_sdc has no $command, so it is not the functional mode's hand-off copy"
        exit 1
    }
}

set out [open $view_sdc w]
puts $out "# $func_sdc without set_driving_cell and set_load, written by flow/view_sdc.tcl"
puts -nonewline $out [join $kept \n]
close $out
puts "wrote $view_sdc: dropped [dict get $dropped set_driving_cell] set_driving_cell and [dict get $dropped set_load] set_load"

source flow/setup.tcl
set ::clock_tree_built 1

# final layout with its own parasitics
# the spef is read ahead of the constraints, so that the port budgets take their reference register from
# the extracted clock tree.
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_constraints $::env(MODE_SDC)

write_sdc -map_hpins $::env(HANDOFF_SDC).written

# corner-free driving cells
# the writer names the library of the first corner on every set_driving_cell, which a session with another
# corner's libraries alone cannot resolve. The cell name alone is found in whichever library is loaded.
set in [open $::env(HANDOFF_SDC).written]
set text [read $in]
close $in
set dropped [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
if {[regexp -line {^\s*source\M} $text]} {
    fail "$::env(HANDOFF_SDC).written still sources a file"
}
set out [open $::env(HANDOFF_SDC) w]
puts -nonewline $out $text
close $out
file delete $::env(HANDOFF_SDC).written
puts [format "wrote %s from %s at a clk period of %.3f ns, library dropped from %d driving cells" $::env(HANDOFF_SDC) \
    $::env(MODE_SDC) [get_property [get_clocks clk] period] $dropped]

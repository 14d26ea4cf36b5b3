set_thread_count $env(THREADS)

# libraries
foreach lib $env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set_dont_use $env(DONT_USE_CELLS)

# design
foreach dir $env(VERILOG_INCLUDE_DIRS) {
    read_rtl -include $dir
}
read_rtl -top $env(DESIGN_NAME) $env(VERILOG_FILES)

# registers stay as written so that the rtl check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $env(TIEHI_CELL_AND_PORT) -low $env(TIELO_CELL_AND_PORT) -per_port

# release number ties
# each bit of REVISION keeps its own tie cell and net, so that a metal-only change can move a bit's reader
# to a tie of the other value
set_dont_touch [get_cells {u_regs.u_revision.*}]
set_dont_touch [get_nets {u_regs.revision[*]}]

# the sdc sources the mean-arrival helper from outside the project
read_sdc -read_dir [file dirname $env(SDC_HELPER)] $env(SDC_FILE)

synthesize -stages $env(SYNTH_STAGES)

report_results
puts "synthesized cells: [llength [get_cells *]]"
report_cell_usage -flat > $env(SYNTH_REPORT)
report_checks -path_count 10 >> $env(SYNTH_REPORT)
write_netlist $env(SYNTH_NETLIST)

set_thread_count 1

# the spare cells are the only cells the patch may use
read_liberty $env(ECO_MAP_LIB)
set barred [open $env(ECO_MAP_BARRED)]
set_dont_use [split [string trim [read $barred]]]
close $barred

read_rtl -top eco_patch $env(ECO_MAP_PATCH)
set_port_buffer -none
synthesize -goal area

report_cell_usage -flat
write_netlist $env(ECO_MAP_NETLIST)

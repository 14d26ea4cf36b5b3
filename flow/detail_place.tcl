source flow/setup.tcl
load_stage 3_2_scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# every switching port meets a buffer of its own, so that the block's pin load and drive do not depend on
# the logic behind it. A port that still meets logic after buffer_ports gets its buffer by hand, and all
# of them are kept from the timing repairs, which would otherwise take some out again.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk aclk} || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {![is_buffer [$iterm getInst]]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName]
        puts "port buffer added at [$bterm getName]"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        lappend port_buffers [get_cells [[$iterm getInst] getName]]
    }
}
set_dont_touch $port_buffers

source flow/tie_cells.tcl
detailed_placement

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_detail_place

source flow/setup.tcl
load_stage 2_2_scan_swap

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the rails are fed by via stacks from the TopMetal1 straps, which are also the block's supply pins. Metal5
# straps stay over the SRAMs: across the core the grid generator leaves the rails beside each Metal5 strap
# unfed (PDN-0179), and joining the rails to them lays a via stack along the whole strap that closes Metal2
# to Metal4 to vertical wires.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_STRAP_V_LAYER)
add_pdn_stripe -grid core -layer $::env(PDN_RAIL_LAYER) -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_V_LAYER) -width $::env(PDN_STRAP_V_WIDTH) \
    -pitch $::env(PDN_STRAP_V_PITCH) -offset [expr {$::env(PDN_STRAP_V_PITCH) / 2}]
add_pdn_connect -grid core -layers [list $::env(PDN_RAIL_LAYER) $::env(PDN_STRAP_V_LAYER)]

# sram grid
# the SRAMs bring VDD!, VDDARRAY! and VSS! upright on Metal4. Metal5 straps across each macro pick them up.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -grid_over_boundary
add_pdn_stripe -grid sram -layer $::env(PDN_MACRO_STRAP_LAYER) -width $::env(PDN_MACRO_STRAP_WIDTH) \
    -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset [expr {$::env(PDN_MACRO_STRAP_PITCH) / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $::env(PDN_MACRO_STRAP_LAYER)]
add_pdn_connect -grid sram -layers [list $::env(PDN_MACRO_STRAP_LAYER) $::env(PDN_STRAP_V_LAYER)]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_3_pdn

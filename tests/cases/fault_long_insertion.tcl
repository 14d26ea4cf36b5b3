source tests/cases/clock_delay.tcl
read_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
foreach port {clk aclk} {
    delay_net [[[ord::get_db_block] findBTerm $port] getNet] 16
}
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

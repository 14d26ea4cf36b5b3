source tests/cases/clock_delay.tcl
read_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
set pin [[ord::get_db_block] findITerm {u_pix_in.wr_row[0]$_DFF_P_/CLK}]
delay_net [$pin getNet] 8
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

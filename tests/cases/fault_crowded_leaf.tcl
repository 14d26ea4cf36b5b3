read_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
set block [ord::get_db_block]
set pin [$block findITerm {u_pix_in.wr_row[0]$_DFF_P_/CLK}]
set leaf [$pin getNet]

# a register's clock pin joins a leaf that already drives eight sinks
foreach net [$block getNets] {
    if {$net eq $leaf || ![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set sinks [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$sinks == 8} {
        $pin disconnect
        $pin connect $net
        break
    }
}
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

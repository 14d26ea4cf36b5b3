source scripts/check_setup.tcl
load_layout $::env(CHECK_CLOCK_DEF) $::env(SLOW_LIB_FILES)

# a chain of delay cells in front of one flop's clock pin
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set flop NULL
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} {
    puts "error: no scan flop"
    exit 1
}
puts "delay cells before the clock pin of [$flop getName]"
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set i 0} {$i < 8} {incr i} {
    set cell [odb::dbInst_create $block $delay_master late_clock_delay_$i]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$i]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net

write_def $::env(CHECK_CLOCK_BAD_DEF)

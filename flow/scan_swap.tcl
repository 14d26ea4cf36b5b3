source flow/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
    fail "$::env(SCAN_ENABLE_PORT) drives no net"
}

# the scan flop has two pins more, so each flop is rebuilt under its own name rather than swapped in place.
set swapped 0
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    set scan_master [$db findMaster $scan]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        incr swapped
    }
}
puts "scan flops: $swapped"

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master]} {
        incr left
        puts "not swapped: [$inst getName] $master"
    }
}
if {$left} {
    fail "$left flops have no scan version"
}

save_stage 2_2_scan_swap

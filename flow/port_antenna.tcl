# diodes at the input ports
# the abstract carries no antenna rule of its own, so a long net of the SoC into one of the inputs would be
# judged only in the merged layout. Each input port's net gets one diode beside its receiving gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
if {$diode_master eq "NULL"} {
    fail "no cell $::env(ANTENNA_DIODE)"
}

set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        puts "no diode at [$bterm getName], which has no net"
        continue
    }
    set receiver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
            set receiver [$iterm getInst]
            break
        }
    }
    # an unread input joins no gate inside, so the block adds nothing to the rule there
    if {$receiver eq ""} {
        puts "no diode at [$bterm getName], which reaches no gate"
        continue
    }

    set name "port_diode_[regsub -all {[\[\]]} [$bterm getName] _]"
    set diode [odb::dbInst_create $block $diode_master $name]
    lassign [$receiver getLocation] x y
    $diode setLocation [expr {$x + [[$receiver getMaster] getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
puts "port diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose

proc delay_net {net count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set place {0 0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set place [[$iterm getInst] getLocation]
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        set name "[$net getName]_delay_$i"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $next
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        set net $next
    }
}

read_db $::env(GOOD_LAYOUT)
set block [ord::get_db_block]

# the free ties by the REVISION readers and their nets, taken out as the layouts before them had none
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^revision_spare_(hi|lo)_[0-9]+$} [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $net setDoNotTouch 0
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
if {$removed == 0} {
    puts "error: no free REVISION tie in $::env(GOOD_LAYOUT)"
    exit 1
}
puts "free REVISION ties removed: $removed"
write_db $::env(BAD_LAYOUT)

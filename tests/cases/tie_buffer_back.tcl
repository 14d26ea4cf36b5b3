read_db $::env(GOOD_LAYOUT)
set block [ord::get_db_block]
# the first local high tie that the repair kept
set tie NULL
foreach inst [$block getInsts] {
    if {[regexp {^tie_hi_(\d+)$} [$inst getName] -> number] && ($tie eq "NULL" || $number < $first)} {
        set tie $inst
        set first $number
    }
}
set net [[$tie findITerm L_HI] getNet]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] tie_buffer_back]
set buffered [odb::dbNet_create $block tie_buffer_back_net]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $buffered
    }
}
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
[$buffer findITerm VDD] connect [$block findNet VDD]
[$buffer findITerm VSS] connect [$block findNet VSS]
$buffer setLocation {*}[$tie getLocation]
$buffer setPlacementStatus PLACED

puts "tie_buffer_back behind [$tie getName], [llength [$buffered getITerms]] pins on tie_buffer_back_net"

# the first local low tie moved 300 um from its loads
set far_tie NULL
foreach inst [$block getInsts] {
    if {[regexp {^tie_lo_(\d+)$} [$inst getName] -> number] && ($far_tie eq "NULL" || $number < $first_low)} {
        set far_tie $inst
        set first_low $number
    }
}
lassign [$far_tie getLocation] x y
set shift [expr {300 * [$block getDbUnitsPerMicron]}]
$far_tie setLocation [expr {$x > $shift ? $x - $shift : $x + $shift}] $y
puts "[$far_tie getName] moved 300 um"
write_db $::env(BAD_LAYOUT)

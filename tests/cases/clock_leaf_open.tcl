read_db $::env(GOOD_LAYOUT)
set block [ord::get_db_block]

# the first clock leaf, by name, whose loads are all flop clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves [list [$inst getName] $inst]
    }
}
set chosen ""
foreach entry [lsort -index 0 $leaves] {
    set inst [lindex $entry 1]
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set flops {}
    set others 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [string map {\\ {}} [[$iterm getInst] getName]]
        } else {
            incr others
        }
    }
    if {[llength $flops] && !$others} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} {
    puts "error: no clock leaf drives flops alone"
    exit 1
}

set net [$output getNet]
$output disconnect
puts "opened [$chosen getName] ([[$chosen getMaster] getName]), flops [lindex $flops 0] and [expr {[llength $flops] - 1}] more,\
    net [$net getName]"
write_db $::env(BAD_LAYOUT)

source flow/setup.tcl
source $::env(HOLD_REPAIR_HOOK)
set ::clock_tree_built 1

# released layout
# the start is release 1.1's final database. Every cell keeps its master and its place, fill included: only
# the spares' pins and the wires change.
read_db $::env(ECO_START_DB)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set record [open $::env(REPORTS_DIR)/eco_assignment.rpt w]

# patch
# the patch description names the registers and the released nets that the patch starts from, and the mapped
# netlist holds its gates, built from the spare cells' functions alone
source $::env(ECO_PATCH_TCL)

set in [open $::env(ECO_PATCH_NETLIST)]
set text [read $in]
close $in
regsub -all {/\*.*?\*/} $text {} text
set gates {}
set aliases {}
foreach {all master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\\?\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]*)\s*\)} $pins] {
        dict set connections $pin $net
    }
    dict set gates $name [dict create master $master pins $connections]
}
foreach {all left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict set aliases $left $right
}
if {[dict size $gates] == 0} {
    fail "no gate in $::env(ECO_PATCH_NETLIST)"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc find_iterm {path} {
    set slash [string last / $path]
    set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        fail "no instance [string range $path 0 [expr {$slash - 1}]] in the released layout"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        fail "no pin $path in the released layout"
    }
    return $iterm
}

# released nets that the patch reads
set net_of {}
set fixed_at {}
dict for {name point} [dict get $patch inputs] {
    set driver [dict get $point old_driver]
    if {[string match "port *" $driver]} {
        set bterm [$block findBTerm [string range $driver 5 end]]
        set net [$bterm getNet]
        dict set fixed_at $name [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
    } else {
        set iterm [find_iterm $driver]
        set net [$iterm getNet]
        dict set fixed_at $name [center [$iterm getInst]]
    }
    if {$net eq "NULL"} {
        fail "$driver drives no net"
    }
    dict set net_of $name $net
}

# registers
# a changed register keeps its cell and gets a new data net; a new one takes a spare flip-flop
set new_registers {}
set changed_registers {}
set net_names {}
foreach register [dict get $patch registers] {
    set name [dict get $register name]
    set d [dict get $register d]
    if {[dict get $register kind] eq "changed"} {
        set instance [expr {[dict exists $register instance] ? [dict get $register instance] : $name}]
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            fail "changed register $name is not in the released layout"
        }
        dict set changed_registers $name $inst
        dict set fixed_at $d [center $inst]
        # a register whose own output feeds its patch keeps its released output net
        if {[dict get $register q] ne ""} {
            dict set net_of [dict get $register q] [[$inst findITerm Q] getNet]
            dict set fixed_at [dict get $register q] [center $inst]
        }
    } else {
        if {[dict get $register gated]} {
            fail "new register $name sits behind a clock gate, which no spare provides"
        }
        dict set new_registers $name [dict create d $d q [dict get $register q] clock [dict get $register clock]]
        # the output net takes the register's name, by which the equivalence checks pair it
        dict set net_names [dict get $register q] [dict get $register q_net]
        dict set gates $name [dict create master sg13g2_dfrbpq_1 pins [dict create D $d Q [dict get $register q]]]
    }
}

# net names through the mapped netlist's assignments
proc patch_net {name} {
    set seen 0
    while {[dict exists $::aliases $name] && $seen < 20} {
        set name [dict get $::aliases $name]
        incr seen
    }
    return $name
}

# places for the patch cells
# each cell goes toward the released cells that it reads or feeds and the other patch cells beside it, and
# takes the free spare of its function nearest that point
proc relax {} {
    set ends {}
    dict for {name gate} $::gates {
        dict for {pin net} [dict get $gate pins] {
            dict lappend ends [patch_net $net] $name
        }
    }
    set all_fixed [dict values $::fixed_at]
    set mean_x 0
    set mean_y 0
    foreach point $all_fixed {
        set mean_x [expr {$mean_x + [lindex $point 0] / double([llength $all_fixed])}]
        set mean_y [expr {$mean_y + [lindex $point 1] / double([llength $all_fixed])}]
    }
    set place {}
    dict for {name gate} $::gates {
        dict set place $name [list $mean_x $mean_y]
    }
    set settled [dict keys $::assigned]
    foreach name $settled {
        dict set place $name [center [dict get $::assigned $name]]
    }
    for {set round 0} {$round < 40} {incr round} {
        set next {}
        dict for {name gate} $::gates {
            if {$name in $settled} {
                dict set next $name [dict get $place $name]
                continue
            }
            set points {}
            dict for {pin net} [dict get $gate pins] {
                set net [patch_net $net]
                if {[dict exists $::fixed_at $net]} {
                    lappend points [dict get $::fixed_at $net]
                }
                foreach other [dict get $ends $net] {
                    if {$other ne $name} {
                        lappend points [dict get $place $other]
                    }
                }
            }
            if {[llength $points] == 0} {
                dict set next $name [dict get $place $name]
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0] / double([llength $points])}]
                set y [expr {$y + [lindex $point 1] / double([llength $points])}]
            }
            dict set next $name [list $x $y]
        }
        set place $next
    }
    return $place
}

# free spares by master
# a spare that an earlier ECO wired up drives a load, and must be on that ECO's list of spares in use
set in_use_before {}
if {[info exists ::env(ECO_SPARES_IN_USE)] && $::env(ECO_SPARES_IN_USE) ne ""} {
    set in [open $::env(ECO_SPARES_IN_USE)]
    set in_use_before [lsearch -all -inline -not -exact [split [read $in] \n] {}]
    close $in
}
set free {}
set found_in_use {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *tie* [$inst getName]]} {
        continue
    }
    set drives 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    set drives 1
                }
            }
        }
    }
    if {$drives} {
        lappend found_in_use [$inst getName]
    } else {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
foreach name $found_in_use {
    if {$name ni $in_use_before} {
        fail "spare $name drives a load but is not on the list of spares in use"
    }
}
foreach name $in_use_before {
    if {$name ni $found_in_use} {
        fail "spare $name is on the list of spares in use but drives nothing"
    }
}
puts "spares in use before this change: [llength $found_in_use]"

# other forms of a function, from NAND, NOR and inverters
proc other_form {name gate} {
    set pins [dict get $gate pins]
    set inner "${name}_inner"
    switch -- [dict get $gate master] {
        sg13g2_and2_1 {
            return [list ${name}_nand sg13g2_nand2_1 [dict create A [dict get $pins A] B [dict get $pins B] Y $inner] \
                ${name}_inv sg13g2_inv_1 [dict create A $inner Y [dict get $pins X]]]
        }
        sg13g2_or2_1 {
            return [list ${name}_nor sg13g2_nor2_1 [dict create A [dict get $pins A] B [dict get $pins B] Y $inner] \
                ${name}_inv sg13g2_inv_1 [dict create A $inner Y [dict get $pins X]]]
        }
        sg13g2_buf_1 {
            return [list ${name}_inv_a sg13g2_inv_1 [dict create A [dict get $pins A] Y $inner] \
                ${name}_inv_b sg13g2_inv_1 [dict create A $inner Y [dict get $pins X]]]
        }
        sg13g2_inv_1 {
            return [list ${name}_nand sg13g2_nand2_1 [dict create A [dict get $pins A] B [dict get $pins A] Y [dict get $pins Y]]]
        }
    }
    return {}
}

# clock and reset of the new flip-flops
# each takes the nearest leaf of its domain's tree that reaches the port through buffers alone, so that no
# clock gate stands in front of it, and that has a free place under the library's fanout limit. Its reset pin
# joins a net of the reset tie tree that the design's flip-flops use.
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *buf* $master] || [string match *inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

proc sinks {net pin} {
    set found 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [$iterm isInputSignal]} {
            incr found
        }
    }
    return $found
}

# the value that a tie tree gives a net through buffers and inverters, or nothing
proc tie_value {net} {
    set inverted 0
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_tiehi"} {
            return [expr {1 - $inverted}]
        } elseif {$master eq "sg13g2_tielo"} {
            return $inverted
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {1 - $inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set leaves {}
set resets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && ![dict exists $leaves [$clock getName]]} {
        dict set leaves [$clock getName] [list $clock [clock_root $clock]]
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL" && [tie_value $reset] eq "1"} {
        dict set resets [$reset getName] $reset
    }
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    return {}
}

set reach [expr {$::env(ECO_SPARE_REACH) * $dbu}]
set fanout_limit $::env(CTS_CLUSTER_SIZE)

# nearest ungated leaf of a domain with a free place, and its distance in database units
proc nearest_leaf {at clock} {
    set best ""
    set best_distance $::reach
    dict for {leaf entry} $::leaves {
        lassign $entry net root
        if {[lindex $root 0] ne $clock || [lindex $root 1]} {
            continue
        }
        if {[llength [$net getITerms]] - 1 >= $::fanout_limit} {
            continue
        }
        set distance [expr {[distance_um $at [driver_place $net]] * $::dbu}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    list $best $best_distance
}

set assigned {}
set place [relax]
set queue [lsort -command {apply {{a b} {
    expr {([dict get $::gates $a master] eq "sg13g2_dfrbpq_1" ? 0 : 1) - ([dict get $::gates $b master] eq "sg13g2_dfrbpq_1" ? 0 : 1)}
}}} [dict keys $gates]]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set gate [dict get $gates $name]
    set master [dict get $gate master]
    set target [dict get $place $name]
    set best ""
    set best_distance [expr {[dict exists $new_registers $name] ? 5 * $reach : $reach}]
    foreach spare [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        set distance [expr {[distance_um $target [center $spare]] * $dbu}]
        if {$distance > $reach} {
            continue
        }
        # a flip-flop also counts the way to its clock leaf four times over, since that wire delays the leaf's
        # other sinks and the tree above it, where a data wire delays only its own path
        if {[dict exists $new_registers $name]} {
            lassign [nearest_leaf [center $spare] [dict get $new_registers $name clock]] leaf leaf_distance
            if {$leaf eq ""} {
                continue
            }
            set distance [expr {$distance + 4 * $leaf_distance}]
        }
        if {$distance <= $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
        dict set assigned $name $best
        set place [relax]
        continue
    }
    set form [other_form $name $gate]
    if {[llength $form] == 0 || [string match *_inner* $name]} {
        fail "no free spare of $master within $::env(ECO_SPARE_REACH) um of ([format %.1f [expr {[lindex $target 0] / double($dbu)}]],\
            [format %.1f [expr {[lindex $target 1] / double($dbu)}]]) for patch cell $name"
    }
    puts "no free $master within reach of $name: it takes another form"
    dict unset gates $name
    foreach {part part_master part_pins} $form {
        dict set gates $part [dict create master $part_master pins $part_pins]
        lappend queue $part
    }
    set place [relax]
}

# connections
# spares are dont_touch, so each is freed for its own edit and held again. A later ECO names its nets with a
# prefix of its own, since the earlier one's nets are still in the layout.
set net_prefix [expr {[info exists ::env(ECO_NET_PREFIX)] ? $::env(ECO_NET_PREFIX) : "eco_"}]
set touched {}
set stripped {}
proc net_for {name} {
    set name [patch_net $name]
    if {![dict exists $::net_of $name]} {
        set net [odb::dbNet_create $::block [expr {[dict exists $::net_names $name] ? [dict get $::net_names $name] : "$::net_prefix$name"}]]
        if {$net eq "NULL"} {
            fail "cannot create net $::net_prefix$name"
        }
        dict set ::net_of $name $net
    }
    dict get $::net_of $name
}

proc rewire {iterm net} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        dict set ::stripped [$old getName] $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $inst_held
    dict set ::touched [$net getName] $net
}

dict for {name spare} $assigned {
    set gate [dict get $gates $name]
    $spare setDoNotTouch 0
    dict for {pin net} [dict get $gate pins] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "[$spare getName] has no pin $pin"
        }
        rewire $iterm [net_for $net]
    }
}

# changed registers take the patch's data net
dict for {name inst} $changed_registers {
    foreach register [dict get $patch registers] {
        if {[dict get $register name] eq $name} {
            set was [[$inst findITerm D] getNet]
            $inst setDoNotTouch 0
            rewire [$inst findITerm D] [net_for [dict get $register d]]
            puts "$name: data input moved from [$was getName] to [[[$inst findITerm D] getNet] getName]"
        }
    }
}

set flop_leaves {}
dict for {name register} $new_registers {
    set spare [dict get $assigned $name]
    set at [center $spare]
    lassign [nearest_leaf $at [dict get $register clock]] best best_distance
    if {$best eq ""} {
        fail "no ungated leaf of [dict get $register clock] with a free place within $::env(ECO_SPARE_REACH) um of [$spare getName]"
    }
    set loads_before [expr {[llength [$best getITerms]] - 1}]
    rewire [$spare findITerm CLK] $best
    dict set flop_leaves $name [list [$best getName] [expr {$best_distance / double($dbu)}] $loads_before]
    dict set leaves [$best getName] [list $best [clock_root $best]]

    set best ""
    set best_distance $reach
    dict for {name_of_net net} $resets {
        if {[llength [$net getITerms]] - 1 >= $fanout_limit} {
            continue
        }
        set distance [expr {[distance_um $at [driver_place $net]] * $dbu}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no reset tie net with a free place within $::env(ECO_SPARE_REACH) um of [$spare getName]"
    }
    rewire [$spare findITerm RESET_B] $best
    dict set flop_leaves $name [concat [dict get $flop_leaves $name] [$best getName]]
}
dict for {name spare} $assigned {
    $spare setDoNotTouch 1
}

# every input of a wired-up spare has a driver
dict for {name spare} $assigned {
    foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set driven 0
        if {$net ne "NULL"} {
            set driven [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driven 1
                }
            }
        }
        if {!$driven} {
            fail "[$spare getName]/[[$iterm getMTerm] getName] of patch cell $name has no driver"
        }
    }
}

# assignment record
proc loads_of {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend ends $iterm
        }
    }
    return $ends
}

puts $record [format "%-24s %-16s %-34s %s" spare function "net driven" "distance to loads (um)"]
dict for {name spare} $assigned {
    set master [[$spare getMaster] getName]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    set distances {}
    foreach load [loads_of $net] {
        lappend distances [format %.1f [distance_um [center $spare] [center [$load getInst]]]]
    }
    puts $record [format "%-24s %-16s %-34s %s" [$spare getName] [regsub {^sg13g2_(.*)_1$} $master {\1}] [$net getName] \
        [join $distances ", "]]
}
puts $record ""
dict for {name leaf} $flop_leaves {
    lassign $leaf clock distance loads reset
    puts $record "$name: [[dict get $assigned $name] getName] clocked by $clock ([format %.1f $distance] um,\
        $loads sinks before, not gated), reset pin on $reset"
}

# a net that only gains a pin keeps its wire, and the router adds the branch to the new pin, so that a clock
# leaf keeps the routes, and the arrival times, of its other sinks. A net that loses a pin is routed anew.
proc route_touched {} {
    global_route -start_incremental
    foreach net [dict values $::stripped] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# routing of the touched nets
# the released wires of every other net are kept, and the router cures antennas by bridges, never by cells
set touched_nets [dict values $touched]
puts "nets routed again: [llength $touched_nets]"
puts $record "nets routed again: [llength $touched_nets]"
route_touched

proc antenna_count {file} {
    check_antennas -report_file $file
    set in [open $file]
    set text [read $in]
    close $in
    if {[regexp {Net violations:\s*(\d+)} $text -> count]} {
        return $count
    }
    return [llength [regexp -all -inline -line {^\s*Net:} $text]]
}
if {[antenna_count $::env(REPORTS_DIR)/eco_antenna.rpt] > 0} {
    repair_antennas $::env(ANTENNA_DIODE) -jumper_only
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    if {[antenna_count $::env(REPORTS_DIR)/eco_antenna.rpt] > 0} {
        fail "antenna violations remain after the bridges, see eco_antenna.rpt"
    }
}

# timing of the patched paths
# extracted as the final stage does it: the kit's via resistance, and the capacitance scaled by corner as
# sign-off scales it. The router's estimates keep the platform's via values, which come back before the save.
set tech [ord::get_db_tech]
set platform_vias {}
set kit_vias {}
set layer ""
set in [open $::env(TECH_LEF)]
foreach text [split [read $in] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $text -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $text]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $text -> ohms]} {
        dict set kit_vias $layer $ohms
        dict set platform_vias $layer [[$tech findLayer $layer] getResistance]
    } elseif {[regexp {^\s*END\s+(\S+)} $text -> name] && $name eq $layer} {
        set layer ""
    }
}
close $in
if {[dict size $kit_vias] == 0} {
    fail "no via resistance in $::env(TECH_LEF)"
}

proc extract {} {
    dict for {layer ohms} $::kit_vias {
        [$::tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(REPORTS_DIR)/eco_timing.spef
    write_spef $spef
    dict for {layer ohms} $::platform_vias {
        [$::tech findLayer $layer] setResistance $ohms
    }
    set in [open $spef]
    set text [read $in]
    close $in
    regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set out [open $::env(REPORTS_DIR)/eco_timing_$corner.spef w]
        puts -nonewline $out [regsub -line {^\*C_UNIT.*$} $text [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]]
        close $out
        read_spef -corner $corner $::env(REPORTS_DIR)/eco_timing_$corner.spef
    }
}

# the patched endpoints: data pins of the new flip-flops and the changed registers
set endpoints {}
dict for {name spare} $assigned {
    if {[dict exists $new_registers $name]} {
        lappend endpoints "[$spare getName]/D"
    }
}
dict for {name inst} $changed_registers {
    lappend endpoints "[$inst getName]/D"
}

# hold between the clocks keeps the pin tolerance, as in the release's own repair
proc endpoint_slacks {kind} {
    set crossing [expr {0.05 + $::env(CLOCK_PIN_TOLERANCE) - 0.1}]
    set_clock_uncertainty -hold $crossing -from [get_clocks clk] -to [get_clocks aclk]
    set_clock_uncertainty -hold $crossing -from [get_clocks aclk] -to [get_clocks clk]
    set slacks {}
    foreach endpoint $::endpoints {
        set paths [find_timing_paths -to [get_pins $endpoint] -path_delay $kind -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        lappend slacks $endpoint $slack
    }
    unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks aclk]
    unset_clock_uncertainty -hold -from [get_clocks aclk] -to [get_clocks clk]
    return $slacks
}

# a spare buffer in front of the endpoint lengthens its shortest path
proc hold_buffer {endpoint} {
    set iterm [find_iterm $endpoint]
    set at [center [$iterm getInst]]
    set best ""
    set best_distance $::reach
    foreach spare [dict get $::free sg13g2_buf_1] {
        set distance [expr {[distance_um $at [center $spare]] * $::dbu}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no free spare buffer within $::env(ECO_SPARE_REACH) um of $endpoint for hold"
    }
    dict set ::free sg13g2_buf_1 [lsearch -all -inline -not -exact [dict get $::free sg13g2_buf_1] $best]
    set net [odb::dbNet_create $::block "eco_hold_[$best getName]"]
    rewire [$best findITerm A] [$iterm getNet]
    rewire [$best findITerm X] $net
    rewire $iterm $net
    dict set ::assigned "hold_[$best getName]" $best
    puts $::record "hold: [$best getName] in front of $endpoint ([format %.1f [expr {$best_distance / double($::dbu)}]] um)"
}

proc report_patched {round} {
    set failed {}
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            read_constraints $::env(SHIFT_SDC_FILE)
            set_propagated_clock [all_clocks]
        }
        foreach {endpoint slack} [endpoint_slacks max] {
            puts $::record [format "round %d %-5s setup %-40s %s" $round $mode $endpoint $slack]
            if {$slack ne "none" && $slack < $::env(SETUP_SLACK_MARGIN)} {
                fail "$endpoint misses setup by $slack ns in $mode mode, which spare buffers cannot mend"
            }
        }
        foreach {endpoint slack} [endpoint_slacks min] {
            puts $::record [format "round %d %-5s hold  %-40s %s" $round $mode $endpoint $slack]
            if {$slack eq "none"} {
                fail "$endpoint is not timed in $mode mode"
            }
            if {$slack < $::env(ECO_HOLD_MARGIN) && $endpoint ni $failed} {
                lappend failed $endpoint
            }
        }
        with_output_to_variable worst {report_worst_slack -max -digits 4}
        puts $::record "round $round $mode: [string trim $worst]"
        with_output_to_variable worst {report_worst_slack -min -digits 4}
        puts $::record "round $round $mode: [string trim $worst]"
        with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        set count [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
        puts $::record "round $round $mode: limit violations $count"
        if {$count} {
            puts $limits
            fail "$count slew, capacitance or fanout violations in $mode mode"
        }
    }
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    return $failed
}

puts $record ""
for {set round 0} {1} {incr round} {
    extract
    set failed [report_patched $round]
    if {[llength $failed] == 0} {
        break
    }
    if {$round == 3} {
        fail "hold under $::env(ECO_HOLD_MARGIN) ns after three rounds at [join $failed {, }]"
    }
    foreach endpoint $failed {
        hold_buffer $endpoint
    }
    route_touched
}

# frozen cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        fail "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        fail "cell $name changed its master or place"
    }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $start_cells]} {
    fail "cells were removed"
}

set used [open $::env(REPORTS_DIR)/eco_spares_used.txt w]
foreach spare [lsort [lmap spare [dict values $assigned] {$spare getName}]] {
    puts $used $spare
}
close $used
set used [open $::env(REPORTS_DIR)/eco_spares_in_use.txt w]
foreach spare [lsort [concat $in_use_before [lmap spare [dict values $assigned] {$spare getName}]]] {
    puts $used $spare
}
close $used
set left {}
dict for {master spares} $free {
    lappend left "[regsub {^sg13g2_(.*)_1$} $master {\1}] [llength $spares]"
}
puts $record "spares left: [join [lsort $left] {, }]"

save_stage 5_3_eco
close $record

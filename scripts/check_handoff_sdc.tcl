set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set folder [file normalize $::env(CHECK_HANDOFF_DIR)]
set design $::env(DESIGN_NAME)
set libraries $::env([string toupper $corner]_LIB_FILES)

# warnings that are understood, each matched as a whole with the names listed under it
set explained {
    "Warning: There are 2 input ports missing set_input_delay.\n  aresetn\n  rst_n"
    "rst_n and aresetn are asynchronous and are bounded by set_max_delay from the pin instead of an input delay"
    "Warning: There are 2 unconstrained endpoints.\n  u_rst_axi.u_sync.meta$_DFF_P_/D\n  u_rst_core.u_sync.meta$_DFF_P_/D"
    "the first synchronizer stages take the reset pins at D, and those paths are bounded by set_max_delay alone"
}

# problems found while the report is captured are printed once it is released
set problems {}
set held 0
proc problem {text} {
    lappend ::problems $text
    if {!$::held} {
        puts "FAIL $text"
    }
}

proc finish {} {
    if {[llength $::problems]} {
        puts "FAIL $::mode mode at the $::corner corner: [llength $::problems] problems"
        exit 1
    }
    puts "PASS $::mode mode at the $::corner corner"
    exit 0
}

# warnings of one step, each with its indented lines
proc quietly {step script} {
    set before [llength $::problems]
    set ::held 1
    sta::redirect_string_begin
    set status [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    set ::held 0
    foreach found [lrange $::problems $before end] {
        puts "FAIL $found"
    }
    if {$status} {
        problem "$step stopped: $message"
    }
    set warnings {}
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend warnings $line
        } elseif {[llength $warnings] && [regexp {^\s+\S} $line]} {
            lset warnings end "[lindex $warnings end]\n$line"
        }
    }
    foreach warning $warnings {
        set known 0
        foreach {pattern reason} $::explained {
            if {$warning eq $pattern} {
                puts "explained: [lindex [split $warning \n] 0] ($reason)"
                set known 1
            }
        }
        # spare flops hold their clock pins on tie cells, so a warning that lists them alone is understood
        if {!$known && [regexp {^Warning: There are (\d+) unclocked register/latch pins\.} $warning -> count]} {
            set pins [lrange [split $warning \n] 1 end]
            if {[llength $pins] == $count && ![llength [lsearch -all -not -regexp $pins {^\s+spare_\w+/CLK$}]]} {
                puts "explained: [lindex [split $warning \n] 0] (spare flops, clock pins tied low)"
                set known 1
            }
        }
        if {!$known} {
            problem "$step: [join [split $warning \n] { }]"
        }
    }
}

puts "mode $mode, corner $corner, constraints $sdc"
foreach file [list $sdc $::env(CHECK_NETLIST) $::env(CHECK_SPEF) {*}$libraries] {
    if {![file readable $file]} {
        problem "cannot read $file"
    }
}
if {[llength $problems]} {
    finish
}

# a helper sourced from outside the hand-off folder is refused, and the rest of the file is still read
rename ::source ::plain_source
proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[string first "$::folder/" $file] != 0} {
        problem "source [lindex $args end] lies outside $::folder"
        return
    }
    uplevel 1 [list ::plain_source {*}$args]
}

quietly liberty {
    foreach library $libraries {
        read_liberty $library
    }
}
quietly netlist {
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
}
quietly parasitics {
    read_spef $::env(CHECK_SPEF)
}
quietly constraints {
    read_sdc $sdc
}
quietly setup {
    check_setup -verbose
}
puts [format "read %d libraries, %d cells, %d clocks, clk period %.3f ns" [llength $libraries] \
    [llength [get_cells -hierarchical *]] [llength [all_clocks]] [get_property [get_clocks clk] period]]

# parasitics on every net with a load
# a driver without a load has no wire to extract, so it is only counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
set names [lmap line [split [string trim $listed] \n] { string trim $line }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != [llength $names]} {
    problem "cannot read report_parasitic_annotation"
}
set open_drivers 0
foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        problem "unannotated driver $name is not a pin of the netlist"
        continue
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    if {$loads} {
        problem "[get_full_name $pin] drives $loads loads without parasitics"
    } else {
        incr open_drivers
    }
}
puts "read parasitics of every loaded net, $open_drivers drivers without a load"

# setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $side]
set slack [worst_slack -$side]
if {![string is double -strict $slack] || $slack > 1e20} {
    problem "no $kind slack: $slack"
} else {
    set slack [format %.3f $slack]
    puts "FIGURE handoff_${mode}_${kind}_slack_${corner}_ns $slack"
    if {$slack < 0} {
        problem "worst $kind slack $slack ns"
    }
}
finish

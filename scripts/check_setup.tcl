proc load_layout {def libs} {
    foreach lib $libs {
        read_liberty $lib
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $def
    puts "layout $def"
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

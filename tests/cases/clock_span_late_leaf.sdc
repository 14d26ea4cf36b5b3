set_timing_derate -late -cell_delay 8.0 [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins {u_rst_core.u_sync.meta$_DFF_P_/CLK}]] -filter "direction == output"]]

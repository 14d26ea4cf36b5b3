# extraction of a routed stage before the final one, which the span trim reads
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_STAGE)
source flow/extract.tcl
extract_by_corner $::env(EXTRACT_STAGE)

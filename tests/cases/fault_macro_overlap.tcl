read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set moved [lindex $macros 0]
set target [[lindex $macros 1] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 10000}] [$target yMin]
$moved setPlacementStatus FIRM
write_db $::env(RESULTS_DIR)/3_3_detail_place.odb

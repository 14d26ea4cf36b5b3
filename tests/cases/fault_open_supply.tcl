read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
set inst [lindex [[ord::get_db_block] getInsts] 100]
[$inst findITerm VDD] disconnect
write_db $::env(RESULTS_DIR)/3_3_detail_place.odb

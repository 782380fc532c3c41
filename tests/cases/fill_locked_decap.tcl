source [file dirname [info script]]/padding_decap_abut.tcl
[[ord::get_db_block] findInst case_decap_abut] setPlacementStatus LOCKED

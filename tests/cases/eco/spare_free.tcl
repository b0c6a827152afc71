# A taken spare gate left without dont_touch must fail the spares check.
source [file join $::env(FLOW_DIR) common.tcl]
read_db $::env(ODB)
source $flow_dir/spares.tcl
check_spares $spare_group
[[ord::get_db_block] findInst spare_5_nand2_0] setDoNotTouch 0
check_spares $spare_group

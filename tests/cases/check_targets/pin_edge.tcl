# fe_data[0] moved from the north edge to the south edge

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set pin [$block findBTerm {fe_data[0]}]
set x [expr {[[$pin getBBox] xCenter] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name {fe_data[0]} -layer Metal4 -location [list $x 0.4] -pin_size {0.2 0.8} -force_to_die_boundary
write_db $::env(TARGET_DB)

# bist_done moved from the south edge to the north edge

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set pin [$block findBTerm bist_done]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[[$pin getBBox] xCenter] / double($dbu)}]
set top [expr {[[$block getDieArea] yMax] / double($dbu) - 0.4}]
place_pin -pin_name bist_done -layer Metal4 -location [list $x $top] -pin_size {0.2 0.8} -force_to_die_boundary
write_db $::env(TARGET_DB)

# ahb_haddr[0] and ahb_haddr[1] trade places on the west edge

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first [$block findBTerm {ahb_haddr[0]}]
set second [$block findBTerm {ahb_haddr[1]}]
set first_y [expr {[[$first getBBox] yCenter] / double($dbu)}]
set second_y [expr {[[$second getBBox] yCenter] / double($dbu)}]
place_pin -pin_name {ahb_haddr[0]} -layer Metal3 -location [list 0.4 $second_y] -pin_size {0.8 0.2} -force_to_die_boundary
place_pin -pin_name {ahb_haddr[1]} -layer Metal3 -location [list 0.4 $first_y] -pin_size {0.8 0.2} -force_to_die_boundary
write_db $::env(TARGET_DB)

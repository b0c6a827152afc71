# Fill, extraction and the final timing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_route
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

extract_for_timing $results/8_final.spef
report_setup 8_final
report_hold 8_final
report_utilization final $macro_halo

save_stage 8_final
write_verilog $results/8_final.v

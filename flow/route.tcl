# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 6_cts $timing_corners
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/7_route.congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes, rerouting only what it touched
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental
repair_antennas -ratio_margin 30
check_antennas

detailed_route -output_drc $reports/7_route.drc.rpt -verbose 1
check_antennas -report_file $reports/7_route.antenna.rpt
save_stage 7_route

extract_for_timing $results/7_route.spef
report_setup 7_route
report_hold 7_route

# Trial global route of the placed design, for its congestion

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place

set_routing_layers -signal $routing_layers
foreach {layer adjustment} [route_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[llength $net_layers] > 0} {
  source_hook global_route
}
global_route -allow_congestion -congestion_report_file $reports/5_place.congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_setup 5_place.global_route
report_path_groups 5_place.global_route

# Timing ECO on the routed design: repair against extracted parasitics, then
# route the touched nets again

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_route $timing_corners
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} [route_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[llength $net_layers] > 0} {
  source_hook global_route
}

extract_for_timing $results/7_eco.before.spef
report_setup 7_eco.before
report_hold 7_eco.before

# A design that meets timing at every corner, with the margin, is kept as
# routed.
if {[sta::worst_slack -max] >= $eco_setup_margin && [sta::worst_slack -min] >= 0.0} {
  puts "7_eco: timing met, nothing to repair"
  save_stage 7_eco
  exit
}

# Cells that the repair leaves alone stay where they are.
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route -output_drc $reports/7_eco.drc.rpt -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 15
  detailed_route -output_drc $reports/7_eco.drc.rpt -verbose 1
}
check_antennas -report_file $reports/7_eco.antenna.rpt
save_stage 7_eco

extract_for_timing $results/7_eco.spef
report_setup 7_eco
report_hold 7_eco

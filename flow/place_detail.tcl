# Detailed placement and the first timing at the slow corner

source [file join [file dirname [info script]] common.tcl]

load_stage 4_place_global

set_dont_use $dont_use
set_routing_layers -signal $routing_layers

detailed_placement
estimate_parasitics -placement
puts "5_place: setup WNS [format %.3f [sta::worst_slack -max]] ns before repair"

# Setup repair ahead of the clock tree mends the weak ends of the wide trees
# and the port paths.
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_setup 5_place
report_path_groups 5_place
report_utilization detailed_placement $macro_halo

source $flow_dir/spares.tcl
check_spares $spare_group

# static drop with the tool's default activity, fed from the supply pins
foreach {net voltage} [list VDD $supply_voltage VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -voltage_file $reports/5_place.ir_$net.csv
}

save_stage 5_place

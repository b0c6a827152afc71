# Partition abstract and timing views for the top

source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with several loaded every view would get the
# slow corner's clock-to-output.
set view_stage 5_place
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

set tree_built [expr {$view_stage in {6_cts 7_route 8_final}}]
if {$tree_built} {
  set ::clock_tree_built 1
}

read_libraries
read_db $results/$view_stage.odb
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The views' SDC sets no driving cell, which would be counted again in every
# arc at the top.
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$view_stage in {7_route 8_final}} {
  extract_for_timing $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

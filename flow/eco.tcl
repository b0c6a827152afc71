# Timing ECO on the routed design: repair against extracted parasitics, then
# route the touched nets again

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/held_nets.tcl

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

# The routed tree's wires delay the top's registers more than the estimates
# before routing showed, so the partitions' clocks are balanced again.
set clock_offset 0.0
if {$partition_clock_buffer ne ""} {
  foreach inst [partition_instances] {
    set clock_offset [expr {min($clock_offset, [partition_clock_offset $inst [lindex $timing_corners 0]])}]
  }
}

# Nets repaired and freed, with eco_hold_nets
set repaired_nets {}
set held_count 0
set freed_nets {}

proc write_freed_report {} {
  global reports repaired_nets held_count freed_nets eco_reroute_all
  set out [open $reports/7_eco.freed.txt w]
  if {$eco_reroute_all && [llength $repaired_nets] > 0} {
    puts $out "# [llength $repaired_nets] nets repaired, every signal wire rerouted"
  } else {
    puts $out "# [llength $repaired_nets] nets repaired, $held_count held, [dict size $freed_nets] freed"
  }
  foreach name $repaired_nets {
    puts $out "$name repaired"
  }
  dict for {name cause} $freed_nets {
    puts $out "$name $cause"
  }
  close $out
  puts "7_eco: [llength $repaired_nets] nets repaired, $held_count held, [dict size $freed_nets] freed"
}

# Wires of the repaired nets are removed and routed again with every other
# routed net held, as the change stage of an ECO holds them.
proc route_repaired {repaired} {
  global reports repaired_nets held_count freed_nets
  set block [ord::get_db_block]
  foreach name $repaired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [route_holding $repaired $reports/7_eco.drc.rpt] held freed
  set held_count [expr {max($held_count, $held)}]
  set freed_nets [dict merge $freed_nets $freed]
  set repaired_nets [lsort -unique [concat $repaired_nets $repaired]]
}

# A design that meets timing at every corner, with the margin, and whose
# partitions are clocked with the top's registers, is kept as routed.
if {[sta::worst_slack -max] >= $eco_setup_margin && [sta::worst_slack -min] >= 0.0
    && $clock_offset >= -$partition_clock_tolerance
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "7_eco: timing met, nothing to repair"
  write_freed_report
  save_stage 7_eco
  exit
}

# Cells as they stand before the repair, by name, since the repair may remove
# some
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set nets_before [connections]
set cells_before [placements]

global_route -start_incremental
if {$clock_offset < -$partition_clock_tolerance} {
  balance_partition_clocks
}
# Slew and load limits on the extracted wires: an SRAM output pin drove
# 68 fF against its 64 fF limit after the routes were extracted.
repair_design -slew_margin $eco_design_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# Delay cells on setup paths
# Hold repair on the estimated wires padded some port paths more than their
# routed wires need. On each path still short of the setup margin, a delay
# cell takes the next faster master of the ladder while the hold slack at its
# output stays at hold_trim_margin or more.
if {[info exists hold_trim_ladder]} {
  sram_hold_uncertainty 1
  set trimmed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
                    -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set rung [lsearch -exact $hold_trim_ladder $master]
        if {$rung < 0 || $rung == [llength $hold_trim_ladder] - 1} {
          continue
        }
        replace_cell $inst [lindex $hold_trim_ladder [expr {$rung + 1}]]
        if {[get_property $pin slack_min] < $hold_trim_margin} {
          replace_cell $inst $master
        } else {
          incr trimmed
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  sram_hold_uncertainty 0
  puts "7_eco: $trimmed delay cells on setup paths take a faster master"
}

# Only new and resized cells move in the legalization. Cells that keep their
# master are locked, and a resized cell, locked where it stood, would overlap
# its neighbours.
set block [ord::get_db_block]
set unchanged {}
foreach {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $state 0]} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental
set repaired [changed_nets $nets_before $cells_before]

# With eco_reroute_all, every signal wire is routed again from the global
# routes. At the top the long control nets share the few top-metal tracks of
# the centre channel, and a reroute of the touched nets alone, with the other
# nets free, left up to 240 shorts there, which later calls did not clear.
if {$eco_reroute_all} {
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "7_eco: wires of $rerouted nets destroyed for the reroute"
}

if {$eco_hold_nets} {
  route_repaired $repaired
} else {
  set repaired_nets $repaired
  route_in_detail $reports/7_eco.drc.rpt
  for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    route_in_detail $reports/7_eco.drc.rpt
  }
}
set antenna_nets [check_antennas -report_file $reports/7_eco.antenna.rpt]
if {$antenna_nets > 0} {
  error "7_eco: $antenna_nets antenna violations left after $antenna_rounds repairs"
}

# Load limits after the reroute
# The reroute can take a net well away from its global route: an event bank's
# data output went from 33 to 80 fF against its 64 fF limit in the first 1.3
# top. Such nets are repaired on the extracted wires and routed again.
extract_for_timing $results/7_eco.reroute.spef
set overloaded [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
# Hold after the reroute
# The reroute can also take hold slack back from the repaired paths: a port
# path into an event bank came back at 0.034 ns from the repair's 0.08 in the
# first top of release 2.2, and at +0.049 ns against the +0.05 ns floor at
# sign-off. Where eco_hold_floor is set, hold below it on the extracted wires
# is repaired to eco_hold_margin in the same second round.
set short_hold 0
if {[info exists eco_hold_floor]} {
  sram_hold_uncertainty 1
  set short_hold [expr {[sta::worst_slack -min] < $eco_hold_floor}]
  sram_hold_uncertainty 0
}
if {$overloaded > 0 || $short_hold} {
  puts "7_eco: $overloaded load and slew violations after the reroute"
  if {$short_hold} {
    puts "7_eco: hold [format %.3f [sta::worst_slack -min]] ns after the reroute, under the floor of $eco_hold_floor ns"
  }
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
  }
  set nets_before [connections]
  set cells_before [placements]
  global_route -start_incremental
  repair_design -slew_margin $eco_design_margin -cap_margin $eco_cap_margin
  if {$short_hold} {
    repair_hold $eco_hold_margin
  }
  set unchanged {}
  foreach {name master} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      lappend unchanged $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  set repaired [changed_nets $nets_before $cells_before]
  if {$eco_hold_nets} {
    route_repaired $repaired
  } else {
    set repaired_nets [lsort -unique [concat $repaired_nets $repaired]]
    route_in_detail $reports/7_eco.drc.rpt
    for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
      repair_antennas -ratio_margin 30
      route_in_detail $reports/7_eco.drc.rpt
    }
  }
  set antenna_nets [check_antennas -report_file $reports/7_eco.antenna.rpt]
  if {$antenna_nets > 0} {
    error "7_eco: $antenna_nets antenna violations left after $antenna_rounds repairs"
  }
}

source $flow_dir/spares.tcl
check_spares $spare_group

write_freed_report
save_stage 7_eco

extract_for_timing $results/7_eco.spef
report_setup 7_eco
report_hold 7_eco

# ECO on the routed design: the edits of eco/DESIGN.tcl, then a new route of
# the nets they touched

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/held_nets.tcl

set change $::env(ECO_CHANGE)
if {![file exists $change]} {
  error "eco: no change script $change"
}

# The change script says which kind it is and makes its edits with these.
proc reconnect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  # Spares and their tie nets are dont_touch until a change takes them.
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}

# every cell on its master, place and orientation, none added or removed
proc check_cells_kept {step} {
  global cells_before
  set cells_now [placements]
  if {$cells_now eq $cells_before} {
    return
  }
  set changed {}
  foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_now]]] {
    if {![dict exists $cells_before $name] || ![dict exists $cells_now $name]
        || [dict get $cells_before $name] ne [dict get $cells_now $name]} {
      lappend changed $name
    }
  }
  error "eco: after $step a metal-only change added, removed, moved or resized [llength $changed] cells: [lrange $changed 0 9]"
}

set ::clock_tree_built 1
load_stage $routed_stage $timing_corners
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} [route_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[llength $net_layers] > 0} {
  source_hook global_route
}

set block [ord::get_db_block]
set nets_before [connections]
set cells_before [placements]

# edits
global_route -start_incremental
set eco_kind ""
unset -nocomplain eco_signal_layers
source $change
if {$eco_kind ni {metal functional}} {
  error "eco: $change must set eco_kind to metal or functional"
}

# nets whose pins changed
set touched [changed_nets $nets_before $cells_before]
if {[llength $touched] == 0} {
  error "eco: $change changed no connection"
}
puts "eco: [llength $touched] nets touched"

# Spare gates taken by the change get dont_touch back, as do their tie nets,
# so the spares check holds on the changed database.
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_tie_} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

if {$eco_kind eq "metal"} {
  check_cells_kept "the edits"
}
if {$eco_kind eq "functional"} {
  # Only new and resized cells move in the legalization.
  set cells_after [placements]
  set unchanged {}
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $cells_after $name]
        && [lindex [dict get $cells_after $name] 0] eq [lindex $state 0]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A change may keep its wires to fewer layers than the flow, so that the
# masks above them stay as they are.
if {[info exists eco_signal_layers]} {
  set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
}

# new route of the touched nets
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# In a metal-only change every other routed net is held. A detailed route of
# the top reroutes about 40 nets in the centre channel on every call, also
# with nothing changed, which moved wires on every layer up to TopMetal2.
set causes {}
if {$eco_kind eq "metal"} {
  lassign [route_holding $touched $reports/eco.drc.rpt] held_count freed
  dict for {name cause} $freed {
    lappend causes "$name $cause"
  }
} else {
  route_in_detail $reports/eco.drc.rpt
  for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    route_in_detail $reports/eco.drc.rpt
  }
}
set antenna_nets [check_antennas -report_file $reports/eco.antenna.rpt]
if {$antenna_nets > 0} {
  error "eco: $antenna_nets antenna violations left after $antenna_rounds repairs"
}

# A metal-only change keeps every cell as it was, antenna diodes included, so
# the check runs again after the antenna repair.
if {$eco_kind eq "metal"} {
  check_cells_kept "the antenna repair"
}

set report [open $reports/eco.nets.txt w]
puts $report [join $touched \n]
close $report
set report [open $reports/eco.freed.txt w]
puts $report [join $causes \n]
close $report
save_stage $routed_stage

extract_for_timing $results/eco.spef
report_setup eco
report_hold eco

# ECO on the routed design: the edits of eco/DESIGN.tcl, then a new route of
# the nets they touched

source [file join [file dirname [info script]] common.tcl]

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

proc connections {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc placements {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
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
source $change
if {$eco_kind ni {metal functional}} {
  error "eco: $change must set eco_kind to metal or functional"
}

# nets whose pins changed
set nets_after [connections]
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
if {[llength $touched] == 0} {
  error "eco: $change changed no connection"
}
puts "eco: [llength $touched] nets touched"

# A metal-only change keeps every cell as it was, so the base layers stay.
set cells_after [placements]
if {$eco_kind eq "metal"} {
  if {$cells_after ne $cells_before} {
    set changed {}
    foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
      if {![dict exists $cells_before $name] || ![dict exists $cells_after $name]
          || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
        lappend changed $name
      }
    }
    error "eco: a metal-only change added, removed, moved or resized [llength $changed] cells: [lrange $changed 0 9]"
  }
} else {
  # Only new and resized cells move in the legalization.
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

# new route of the touched nets
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_in_detail $reports/eco.drc.rpt
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  route_in_detail $reports/eco.drc.rpt
}
set antenna_nets [check_antennas -report_file $reports/eco.antenna.rpt]
if {$antenna_nets > 0} {
  error "eco: $antenna_nets antenna violations left after $antenna_rounds repairs"
}

set report [open $reports/eco.nets.txt w]
puts $report [join $touched \n]
close $report
save_stage $routed_stage

extract_for_timing $results/eco.spef
report_setup eco
report_hold eco

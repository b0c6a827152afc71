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

# Held nets become special for the detailed route, with their shapes copied
# as special wires, so that the router treats them as fixed and moves only the
# nets of the change. Their own wires are detached meanwhile, since the router
# reads those too and would find each cut twice, and attached again after.
proc hold_nets {names} {
  global detached
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    set detached($name) $wire
    $net setSpecial
  }
}

proc release_nets {names} {
  global detached
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $detached($name) attach $net
    unset detached($name)
  }
}

# held nets with Metal1 or Metal2 wires, or Via1 cuts, over the pins of the
# touched nets, which would leave those pins without an access point
proc nets_over_pins {held touched} {
  set block [ord::get_db_block]
  set margin 0
  set pins {}
  foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
      set bounds [$iterm getBBox]
      lappend pins [list [expr {[$bounds xMin] - $margin}] [expr {[$bounds yMin] - $margin}] \
        [expr {[$bounds xMax] + $margin}] [expr {[$bounds yMax] + $margin}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set found {}
  foreach name $held {
    set net [$block findNet $name]
    set bounds [[$net getWire] getBBox]
    set near {}
    foreach pin $pins {
      lassign $pin x1 y1 x2 y2
      if {[$bounds xMin] <= $x2 && [$bounds xMax] >= $x1 && [$bounds yMin] <= $y2 && [$bounds yMax] >= $y1} {
        lappend near $pin
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape] && ![dict exists $found $name]} {
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
      foreach pin $near {
        lassign $pin x1 y1 x2 y2 pin_name
        if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
          dict set found $name $pin_name
          break
        }
      }
    }
  }
  return $found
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

# nets named in a router's violation report
proc drc_nets {report} {
  set found {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend found $name
        }
      }
    }
  }
  close $file
  return [lsort -unique $found]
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
# with nothing changed, which moved wires on every layer up to TopMetal2 and,
# in the repair ECO, left shorts there. A held net is freed where its Metal1
# or Metal2 wires lie over a pin of the change, and where the violations of a
# call name it, and each one is listed with its cause.
set held {}
set freed {}
set causes {}
# With nets held, a call's violations free the held nets that they name
# before the next call.
proc route_holding {report} {
  global held freed causes route_calls
  detailed_route -output_drc $report -verbose 1
  for {set call 1} {$call < $route_calls && [drc_count $report] > 0} {incr call} {
    set named {}
    foreach name [drc_nets $report] {
      if {$name in $held && $name ni $freed} {
        lappend named $name
      }
    }
    puts "eco: [drc_count $report] violations left, [llength $named] held nets named in them are freed"
    release_nets $named
    foreach name $named {
      lappend freed $name
      lappend causes "$name named in [drc_count $report] violations"
    }
    detailed_route -output_drc $report -verbose 1
  }
  if {[drc_count $report] > 0} {
    error "eco: [drc_count $report] violations left after $route_calls calls, see $report"
  }
}

if {$eco_kind eq "metal"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $touched} {
      lappend held [$net getName]
    }
  }
  set over [nets_over_pins $held $touched]
  set held [lmap name $held {expr {[dict exists $over $name] ? [continue] : $name}}]
  dict for {name pin} $over {
    lappend freed $name
    lappend causes "$name over $pin"
  }
  puts "eco: [llength $held] nets held, [dict size $over] freed over the change's pins"
  hold_nets $held
  route_holding $reports/eco.drc.rpt
  # antenna repair with the nets still held
  for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    route_holding $reports/eco.drc.rpt
  }
  release_nets [lmap name $held {expr {$name in $freed ? [continue] : $name}}]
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

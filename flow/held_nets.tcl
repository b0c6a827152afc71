# Detailed routing of changed nets with every other routed net held

# pins of each signal net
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

# master, place and orientation of each cell
proc placements {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

# Nets whose pins changed since connections gave nets_before, and the signal
# nets of every cell added, resized, moved or turned since placements gave
# cells_before
proc changed_nets {nets_before cells_before} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [connections] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  dict for {name state} [placements] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# Pins of the changed nets in bins of 10 um, so that each held shape is
# tested against the few pins near it
proc pin_bins {changed} {
  global pin_bin_size
  set pin_bin_size [dbu 10.0]
  set block [ord::get_db_block]
  set bins {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      # Held metal beside a pin, not only over it, can shut the router out
      # of it (DRT-0073 on a repaired clock buffer of the 7.0 ns trial), so
      # each pin counts two tracks wider on every side.
      set box [$iterm getBBox]
      set margin [dbu 0.96]
      set x1 [expr {max(0, [$box xMin] - $margin)}]
      set y1 [expr {max(0, [$box yMin] - $margin)}]
      set x2 [expr {[$box xMax] + $margin}]
      set y2 [expr {[$box yMax] + $margin}]
      set pin [list $x1 $y1 $x2 $y2 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      for {set i [expr {$x1 / $pin_bin_size}]} {$i <= $x2 / $pin_bin_size} {incr i} {
        for {set j [expr {$y1 / $pin_bin_size}]} {$j <= $y2 / $pin_bin_size} {incr j} {
          dict lappend bins $i,$j $pin
        }
      }
    }
  }
  return $bins
}

# pin under a shape, or an empty string
proc pin_under {bins x1 y1 x2 y2} {
  global pin_bin_size
  for {set i [expr {$x1 / $pin_bin_size}]} {$i <= $x2 / $pin_bin_size} {incr i} {
    for {set j [expr {$y1 / $pin_bin_size}]} {$j <= $y2 / $pin_bin_size} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach pin [dict get $bins $i,$j] {
        lassign $pin px1 py1 px2 py2 name
        if {$x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1} {
          return $name
        }
      }
    }
  }
  return ""
}

# Held nets become special for the detailed route, with their shapes copied
# as special wires, so that the router treats them as fixed and moves only the
# changed nets. Their own wires are detached meanwhile, since the router reads
# those too and would find each cut twice, and attached again after. A net
# with Metal1 or Metal2 wires, or Via1 or Via2 cuts, over a pin of a changed
# net is left free instead, because it would leave that pin without an access
# point. Returns those nets with the pin under each.
proc hold_nets {names bins} {
  global detached
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set over {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set boxes {}
    set pin ""
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend boxes [list $via $x $y]
        set layer [[$via getBottomLayer] getName]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layer [[$shape getTechLayer] getName]
      }
      if {$pin eq "" && $layer in {Metal1 Metal2}} {
        set pin [pin_under $bins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {$pin ne ""} {
      dict set over $name $pin
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      odb::dbSBox_create $swire {*}$box NONE
    }
    $wire detach
    set detached($name) $wire
    $net setSpecial
  }
  return $over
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

# Detailed route and antenna repair of the changed nets, whose wires are
# already removed, with every other routed net held. A call's violations free
# the held nets that they name before the next call, up to route_calls calls,
# and the route must end clean. Returns the number of nets held and a
# dictionary of the freed nets with the cause of each.
proc route_holding {changed report} {
  global route_calls antenna_rounds
  set block [ord::get_db_block]
  set skip {}
  foreach name $changed {
    dict set skip $name 1
  }
  # An incremental global route also takes the detailed wires off nets
  # around its overflow whose pins stay as they were, and the router wires
  # those again too.
  set candidates {}
  set freed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $skip $name]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend candidates $name
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set freed $name "without wires after the global route"
    }
  }
  set unwired [dict size $freed]
  dict for {name pin} [hold_nets $candidates [pin_bins $changed]] {
    dict set freed $name "over $pin"
  }
  set held [lmap name $candidates {expr {[dict exists $freed $name] ? [continue] : $name}}]
  set held_count [llength $held]
  puts "held nets: $held_count held, [expr {[dict size $freed] - $unwired}] freed over the pins of\
    [llength $changed] changed nets, $unwired without wires"

  for {set round 0} {1} {incr round} {
    detailed_route -output_drc $report -verbose 1
    for {set call 1} {$call < $route_calls && [drc_count $report] > 0} {incr call} {
      set named {}
      foreach name [drc_nets $report] {
        if {[info exists ::detached($name)]} {
          lappend named $name
          dict set freed $name "named in [drc_count $report] violations"
        }
      }
      puts "held nets: [drc_count $report] violations left, [llength $named] held nets named in them are freed"
      release_nets $named
      detailed_route -output_drc $report -verbose 1
    }
    if {[drc_count $report] > 0} {
      release_nets [array names ::detached]
      error "held nets: [drc_count $report] violations left after $route_calls calls, see $report"
    }
    if {$round == $antenna_rounds || [check_antennas] == 0} {
      break
    }
    repair_antennas -ratio_margin 30
  }
  release_nets [array names ::detached]
  return [list $held_count $freed]
}

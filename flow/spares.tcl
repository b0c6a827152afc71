# Spare cells for metal-only changes

# standard cells of the synthesized netlist
proc netlist_cells {} {
  set file [open $::env(NETLIST)]
  set text [read $file]
  close $file
  return [regexp -all -line {^\s*sg13g2_\w+\s+\S+\s*\(} $text]
}

# Groups for a share of the netlist's cells, at least one
proc spare_groups {share group} {
  set gates 0
  foreach {kind master count} $group {
    incr gates $count
  }
  return [expr {max(1, round([netlist_cells] * $share / $gates))}]
}

proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "[$master getName] has no signal output"
}

# Group sites on a square grid over the rows, outside the blocks and their
# halos, outside every placement blockage and at least clearance from every
# port, where the placed cells cover at least min_density of the ground around
# them. The pitch shrinks until the grid holds enough sites.
proc spare_sites {count width halo min_density clearance} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[find_site CoreSite] getHeight]
  set site_width [[find_site CoreSite] getWidth]

  set obstacles {}
  set halo [dbu $halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax] [$box yMin]]
  }

  # placed cell area in square bins
  set bin [dbu 20.0]
  set cell_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {[$box xCenter] / $bin}],[expr {[$box yCenter] / $bin}]
    dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
  }

  # bins near a port
  set near_port {}
  set reach [expr {int(ceil(double([dbu $clearance]) / $bin))}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    set px [expr {[$box xCenter] / $bin}]
    set py [expr {[$box yCenter] / $bin}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        dict set near_port [expr {$px + $dx}],[expr {$py + $dy}] 1
      }
    }
  }

  set free [expr {[free_core_area [microns $halo]] * [dbu 1.0] * [dbu 1.0]}]
  set pitch [expr {1.5 * sqrt($free / $count)}]
  while {1} {
    set sites {}
    set columns [expr {int([$core dx] / $pitch)}]
    set lines [expr {int([$core dy] / $pitch)}]
    set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
    set y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2.0}]
    for {set j 0} {$j < $lines} {incr j} {
      set y [expr {round($y0 + $j * $pitch)}]
      set key [expr {($y - [$core yMin]) / $row_height}]
      if {![dict exists $rows $key]} {
        continue
      }
      for {set i 0} {$i < $columns} {incr i} {
        set left [expr {round($x0 + $i * $pitch - $width / 2.0)}]
        set site ""
        foreach segment [dict get $rows $key] {
          lassign $segment row_x1 row_x2 row_y
          set x [expr {$row_x1 + (($left - $row_x1) / $site_width) * $site_width}]
          if {$x >= $row_x1 && $x + $width <= $row_x2} {
            set site [list $x $row_y]
            break
          }
        }
        if {$site eq ""} {
          continue
        }
        set clear 1
        foreach box $obstacles {
          lassign $box bx1 by1 bx2 by2
          if {$x < $bx2 && $x + $width > $bx1 && $row_y < $by2 && $row_y + $row_height > $by1} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set bx [expr {($x + $width / 2) / $bin}]
        set by [expr {($row_y + $row_height / 2) / $bin}]
        if {[dict exists $near_port $bx,$by]} {
          continue
        }
        # cell area in the 3 x 3 bins around the site
        set covered 0
        for {set dx -1} {$dx <= 1} {incr dx} {
          for {set dy -1} {$dy <= 1} {incr dy} {
            set near [expr {$bx + $dx}],[expr {$by + $dy}]
            if {[dict exists $cell_area $near]} {
              incr covered [dict get $cell_area $near]
            }
          }
        }
        if {$covered >= $min_density * 9.0 * $bin * $bin} {
          lappend sites $site
        }
      }
    }
    if {[llength $sites] >= $count} {
      break
    }
    set pitch [expr {$pitch * 0.99}]
    if {$pitch < 2 * $width} {
      error "spares: only [llength $sites] of $count group sites found among the cells"
    }
  }

  # surplus sites go from the most crowded spot first
  while {[llength $sites] > $count} {
    set crowded 0
    set closest {}
    for {set i 0} {$i < [llength $sites]} {incr i} {
      lassign [lindex $sites $i] xi yi
      set nearest {}
      for {set j 0} {$j < [llength $sites]} {incr j} {
        if {$j == $i} {
          continue
        }
        lassign [lindex $sites $j] xj yj
        set distance [expr {hypot($xi - $xj, $yi - $yj)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$closest eq "" || $nearest < $closest} {
        set closest $nearest
        set crowded $i
      }
    }
    set sites [lreplace $sites $crowded $crowded]
  }
  return [list $sites [expr {$pitch / [dbu 1.0]}]]
}

# Spare groups of the gates in group, each a list of kind, master and count,
# with their inputs tied low, or high for the pins in high_pins. Gates and tie
# cells are dont_touch. The flops are not, because the tree builder stops at a
# dont_touch register (ODB-0370). Their clock pins are tied low, so that no
# tree reaches them.
proc place_spares {share group ties high_pins min_density clearance halo} {
  global dont_use
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count [spare_groups $share $group]

  lassign $ties low_name high_name
  set low_master [$db findMaster $low_name]
  set high_master [$db findMaster $high_name]
  if {$low_master eq "NULL" || $high_master eq "NULL"} {
    error "spares: no tie cells $ties"
  }
  set gates {}
  set width 0
  set low_count 0
  set high_count 0
  foreach {kind name number} $group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        error "spares: $name is on the level's dont_use list"
      }
    }
    for {set n 0} {$n < $number} {incr n} {
      lappend gates $kind $master $n
      incr width [$master getWidth]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getName] in $high_pins} {
          incr high_count
        } else {
          incr low_count
        }
      }
    }
  }
  # Each tie cell drives up to 8 pins, the Liberty's fanout limit.
  incr width [expr {(($low_count + 7) / 8) * [$low_master getWidth] + (($high_count + 7) / 8) * [$high_master getWidth]}]

  lassign [spare_sites $count $width $halo $min_density $clearance] sites pitch

  set protected {}
  set nets {}
  for {set g 0} {$g < $count} {incr g} {
    lassign [lindex $sites $g] x y
    set low_iterms {}
    set high_iterms {}
    set cells {}
    foreach {kind master n} $gates {
      set name spare_${g}_${kind}_$n
      set inst [odb::dbInst_create $block $master $name]
      lappend cells $inst
      if {![$master isSequential]} {
        lappend protected $name
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] in $high_pins} {
          lappend high_iterms $iterm
        } else {
          lappend low_iterms $iterm
        }
      }
    }

    foreach {side master pins} [list lo $low_master $low_iterms hi $high_master $high_iterms] {
      set output [output_mterm $master]
      for {set first 0; set n 0} {$first < [llength $pins]} {incr first 8; incr n} {
        set tie [odb::dbInst_create $block $master spare_${g}_tie${side}_$n]
        set net [odb::dbNet_create $block spare_${g}_tie_${side}_$n]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + 7}]] {
          $iterm connect $net
        }
        set cells [linsert $cells 0 $tie]
        lappend protected [$tie getName]
        lappend nets [$net getName]
      }
    }

    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }
  set_dont_touch [get_cells $protected]
  set_dont_touch [get_nets $nets]
  global_connect

  # The later stages check against the count kept in the database.
  odb::dbIntProperty_create $block spare_groups $count
  check_spares $group
  report_spares $share $group $pitch
}

# spare instances by kind, in one pass over the block
proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
      dict lappend found $kind $inst
    }
  }
  return $found
}

proc kind_instances {found kind} {
  if {[dict exists $found $kind]} {
    return [dict get $found $kind]
  }
  return {}
}

# A spare is taken once no input of it is left on a tie net.
proc spare_taken {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [regexp {^spare_\d+_tie_} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Every group's gates and tie cells must be there, on their masters, with the
# gates and tie cells dont_touch and the flops free. A tie cell may tie
# nothing only where a change has taken spares of its group.
proc check_spares {group} {
  set record [odb::dbIntProperty_find [ord::get_db_block] spare_groups]
  if {$record eq "NULL"} {
    error "spares: the database holds no count of spare groups"
  }
  set count [$record getValue]
  set found [spare_instances]
  set faults {}
  set taken {}
  foreach {kind name number} $group {
    set cells [kind_instances $found $kind]
    if {[llength $cells] != $count * $number} {
      lappend faults "[llength $cells] $kind of [expr {$count * $number}]"
    }
    foreach inst $cells {
      set master [$inst getMaster]
      if {[$master getName] ne $name} {
        lappend faults "[$inst getName] is [$master getName]"
      }
      if {[$master isSequential] && [$inst isDoNotTouch]} {
        lappend faults "[$inst getName] is dont_touch"
      }
      if {![$master isSequential] && ![$inst isDoNotTouch]} {
        lappend faults "[$inst getName] is not dont_touch"
      }
      if {[spare_taken $inst]} {
        regexp {^spare_(\d+)_} [$inst getName] -> g
        dict lappend taken $g [$inst getName]
      }
    }
  }
  foreach kind {tielo tiehi} {
    set cells [kind_instances $found $kind]
    if {[llength $cells] < $count} {
      lappend faults "[llength $cells] $kind for $count groups"
    }
    foreach inst $cells {
      if {![$inst isDoNotTouch]} {
        lappend faults "[$inst getName] is not dont_touch"
      }
      regexp {^spare_(\d+)_} [$inst getName] -> g
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && ![dict exists $taken $g])} {
          lappend faults "[$inst getName] ties nothing"
        }
      }
    }
  }
  if {[llength $faults] > 0} {
    error "spares: [llength $faults] faults: [lrange $faults 0 9]"
  }
  set names {}
  dict for {g cells} $taken {
    lappend names {*}$cells
  }
  if {[llength $names] > 0} {
    puts "spares: $count groups complete, [llength $names] spares taken: [lsort $names]"
  } else {
    puts "spares: $count groups complete"
  }
}

proc report_spares {share group pitch} {
  global reports
  set count [[odb::dbIntProperty_find [ord::get_db_block] spare_groups] getValue]
  set found [spare_instances]
  set out [open $reports/spares.txt w]
  puts $out [format "%d groups for %d netlist cells at a share of %.1f%%, grid pitch %.1f um" \
    $count [netlist_cells] [expr {100.0 * $share}] $pitch]
  puts $out ""
  puts $out [format "%-8s %-18s %6s" kind master cells]
  set gates 0
  foreach {kind name number} $group {
    set cells [kind_instances $found $kind]
    puts $out [format "%-8s %-18s %6d" $kind $name [llength $cells]]
    incr gates [llength $cells]
  }
  set ties 0
  foreach kind {tielo tiehi} {
    set cells [kind_instances $found $kind]
    puts $out [format "%-8s %-18s %6d" $kind [[[lindex $cells 0] getMaster] getName] [llength $cells]]
    incr ties [llength $cells]
  }

  # lower left of each group and of them all
  set x1 {}
  foreach {kind cells} $found {
    foreach inst $cells {
      regexp {^spare_(\d+)_} [$inst getName] -> g
      lassign [$inst getLocation] x y
      if {![info exists corner($g)] || $x < [lindex $corner($g) 0]} {
        set corner($g) [list $x $y]
      }
      if {$x1 eq ""} {
        lassign [list $x $y $x $y] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    }
  }
  set spread [format "(%.1f, %.1f) to (%.1f, %.1f) um" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  puts $out ""
  puts $out "spread $spread"
  puts $out ""
  puts $out "group      x um      y um"
  foreach g [lsort -integer [array names corner]] {
    lassign $corner($g) x y
    puts $out [format "%5d  %8.1f  %8.1f" $g [microns $x] [microns $y]]
  }
  close $out
  puts "spares: $gates gates and $ties tie cells in $count groups, spread over $spread at a pitch of [format %.1f $pitch] um"
}

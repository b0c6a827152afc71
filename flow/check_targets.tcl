# Floorplan and scan targets of a placed level

set design $::env(DESIGN)
set results $::env(RESULTS)
set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
} else {
  set settings_file $flow_dir/settings/$design.tcl
}

set failures 0
set open_items 0
array set pending {}
set reported [dict create]

# An item listed in the pending list prints OPEN when it fails, and fails when
# it passes, since a row under which nothing fails must go. A check that
# could not run fails whatever the list says.
proc result {name passed figure {may_be_open 1}} {
  global failures open_items pending design reported
  set key floorplan.$design.[string map {" " _} $name]
  dict set reported $key 1
  if {$may_be_open && [info exists pending($key)]} {
    if {$passed} {
      incr failures
      puts "FAIL $name: $figure; passes, but is listed as pending ($key)"
    } else {
      incr open_items
      puts "OPEN $name: $figure; pending ($key): $pending($key)"
    }
    return
  }
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
}

# A check that stops on an error counts as failed.
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result $name 0 "could not run ($message)" 0
  }
}

# the first few offenders, for a result line
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  return " ($shown)"
}

proc give_up {name message} {
  result $name 0 $message 0
  exit 1
}

# pending list
# Rows are KEY REASON. Keys of the form floorplan.DESIGN.ITEM, with the
# item's spaces as underscores, are this check's, and the rest are left to
# the sign-off command and the project's other checks.
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
} else {
  set pending_file [file join $flow_dir .. tb pending]
}
if {[catch {open $pending_file} file]} {
  give_up pending "$pending_file does not read: $file"
}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(floorplan\.\S+)\s*(.*?)\s*$} $line -> key reason]} {
    if {$reason eq ""} {
      give_up pending "row $key of $pending_file gives no reason"
    }
    set pending($key) $reason
  }
}
close $file

# settings
# The settings are sourced in an interpreter of their own, so that none of
# their names can mask this script's.
if {![info exists ::env(PNR_DIR)]} {
  set ::env(PNR_DIR) [file dirname $results]
}
set settings [interp create]
$settings eval [list array set ::env [array get ::env]]
if {[catch {$settings eval [list source $settings_file]} message]} {
  give_up settings "$settings_file does not read: $message"
}

proc setting {name} {
  global settings settings_file
  if {![$settings eval [list info exists $name]]} {
    error "$name is not set in [file tail $settings_file]"
  }
  return [$settings eval [list set $name]]
}

# database
set database ""
foreach stage {8_final 7_route 6_cts 5_place} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
    break
  }
}
if {$database eq ""} {
  give_up database "no placed database in $results"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  give_up database "$database holds no block $design"
}
puts "checking $design on [file tail $database] with [file tail $settings_file]"

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_of {object} {
  if {[string match *_Rect $object]} {
    set box $object
  } else {
    set box [$object getBBox]
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0 || [llength $macros] == 0} {
  give_up database "[llength $cells] standard cells and [llength $macros] macros in $database"
}

# utilization
# The plan counts the scan netlist as the swap left it, before the placer's
# repairs, over the core less every macro and its halo.
check utilization {
  set halo [expr {round([setting macro_halo] * $dbu)}]
  lassign $core cx1 cy1 cx2 cy2
  set keep_outs {}
  foreach macro $macros {
    lassign [box_of $macro] x1 y1 x2 y2
    lappend keep_outs [list [expr {max($x1 - $halo, $cx1)}] [expr {max($y1 - $halo, $cy1)}] \
      [expr {min($x2 + $halo, $cx2)}] [expr {min($y2 + $halo, $cy2)}]]
  }

  # union of the keep-outs, on the grid of their edges
  set xs [lsort -integer -unique [concat {*}[lmap box $keep_outs {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $keep_outs {list [lindex $box 1] [lindex $box 3]}]]]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $keep_outs {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set blocked [expr {$blocked + [um [expr {[lindex $xs [expr {$i + 1}]] - [lindex $xs $i]}]] \
            * [um [expr {[lindex $ys [expr {$j + 1}]] - [lindex $ys $j]}]]}]
          break
        }
      }
    }
  }
  set free [expr {[um [expr {$cx2 - $cx1}]] * [um [expr {$cy2 - $cy1}]] - $blocked}]

  # scan netlist, from the scan stage's DEF
  set scan_def $results/2_scan.def
  set file [open $scan_def]
  set text [read $file]
  close $file
  if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
    error "no COMPONENTS in $scan_def"
  }
  set scan_area 0.0
  set scan_cells 0
  foreach {line master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "master $master_name of $scan_def is not in the database"
    }
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set scan_area [expr {$scan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr scan_cells
  }
  if {$scan_cells == 0} {
    error "no standard cells in $scan_def"
  }

  set placed_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set planned [expr {100.0 * $scan_area / $free}]
  set placed [expr {100.0 * $placed_area / $free}]
  set figure [format "%.1f%% scan netlist (%d cells, %.0f um2), %.1f%% as placed, of %.0f um2 free core" \
    $planned $scan_cells $scan_area $placed $free]

  # The target holds whatever the outline, frozen or not.
  if {$design eq "mbf_partition"} {
    set target [setting target_utilization]
    set passed [expr {abs($planned - 62.0) <= 1.0 && abs($target - 0.62) < 1e-6}]
    result utilization $passed "$figure; target 62 +- 1%, settings [expr {100.0 * $target}]%"
  } else {
    result utilization 1 "$figure; no target at this level"
  }
}

# outline
# 4:3 for the partition within 5%, 3:2 at the top within 2%, and the die area
# of the locked limits
check outline {
  lassign $die x1 y1 x2 y2
  set width [um [expr {$x2 - $x1}]]
  set height [um [expr {$y2 - $y1}]]
  set area [expr {$width * $height / 1e6}]
  set aspect [expr {$width / $height}]
  if {$design eq "mbf_partition"} {
    lassign {1.267 1.400} low high
  } else {
    lassign {1.470 1.530} low high
  }
  set limits_file [file join $flow_dir .. signoff $design.limits.toml]
  set file [open $limits_file]
  set limits [read $file]
  close $file
  if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> most]} {
    error "no die_area_um2 goal in $limits_file"
  }
  set most [expr {$most / 1e6}]
  set figure [format "%.2f x %.2f um, %.3f mm2, %.4f:1; target %.3f to %.3f:1 within %.2f mm2" \
    $width $height $area $aspect $low $high $most]
  result outline [expr {$aspect >= $low && $aspect <= $high && $area <= $most}] $figure
}

# The partition keeps the outline of its settings (die_size), frozen since
# release 1.3 so that the top's floorplan, partition pins and channels stand.
if {$design eq "mbf_partition"} {
  check "frozen outline" {
    set frozen [setting die_size]
    if {[llength $frozen] != 2} {
      error "die_size is '$frozen', not a width and a height"
    }
    lassign $frozen frozen_width frozen_height
    lassign $die x1 y1 x2 y2
    set width [um [expr {$x2 - $x1}]]
    set height [um [expr {$y2 - $y1}]]
    set kept [expr {abs($width - $frozen_width) < 0.005 && abs($height - $frozen_height) < 0.005}]
    result "frozen outline" $kept [format "%.2f x %.2f um, settings %.2f x %.2f um" \
      $width $height $frozen_width $frozen_height]
  }
}

# keep-outs
check halo {
  set halo [setting macro_halo]
  set reach [expr {round($halo * $dbu)}]
  set inside {}
  foreach macro $macros {
    lassign [box_of $macro] x1 y1 x2 y2
    set keep_out [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    foreach inst $cells {
      if {[overlaps [box_of $inst] $keep_out]} {
        lappend inside "[$inst getName] by [$macro getName]"
      }
    }
  }
  result halo [expr {[llength $inside] == 0}] \
    "[llength $inside] standard cells within $halo um of [llength $macros] macros[examples $inside]"
}

check "macros in core" {
  lassign $core cx1 cy1 cx2 cy2
  set outside {}
  foreach macro $macros {
    lassign [box_of $macro] x1 y1 x2 y2
    if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2 || [$macro getPlacementStatus] eq "NONE"} {
      lappend outside [$macro getName]
    }
  }
  result "macros in core" [expr {[llength $outside] == 0}] \
    "[llength $outside] of [llength $macros] macros outside the core[examples $outside]"
}

# Partitions are found by name, u_part_nw to u_part_se.
array unset partition
foreach macro $macros {
  if {[regexp {^u_part_(nw|ne|sw|se)$} [$macro getName] -> quadrant]} {
    set partition($quadrant) $macro
  }
}

if {$design eq "mbf_top"} {
  check channels {
    if {[array size partition] != 4} {
      error "found partitions [array names partition]"
    }
    # the outline's target, whatever the settings give
    set channel 30.0
    set gaps {}
    foreach {west east} {nw ne sw se} {
      lappend gaps [um [expr {[lindex [box_of $partition($east)] 0] - [lindex [box_of $partition($west)] 2]}]]
    }
    foreach {north south} {nw sw ne se} {
      lappend gaps [um [expr {[lindex [box_of $partition($north)] 1] - [lindex [box_of $partition($south)] 3]}]]
    }
    set passed 1
    foreach gap $gaps {
      if {$gap <= 0 || $gap > $channel + 0.005} {
        set passed 0
      }
    }
    result channels $passed "gaps [lmap gap $gaps {format %.2f $gap}] um between partitions, target at most $channel um"
  }
  # Only the port-buffer rows next to the partitions take cells in the
  # margins, and hard blockages cover the rest.
  check margins {
    if {[array size partition] != 4} {
      error "found partitions [array names partition]"
    }
    set rows [$block getRows]
    if {[llength $rows] == 0} {
      error "no rows"
    }
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set halo [expr {round([setting macro_halo] * $dbu)}]
    set depth [expr {[setting port_buffer_rows] * $row_height}]
    lassign $core cx1 cy1 cx2 cy2
    set top [tcl::mathfunc::max {*}[lmap q {nw ne sw se} {lindex [box_of $partition($q)] 3}]]
    set bottom [tcl::mathfunc::min {*}[lmap q {nw ne sw se} {lindex [box_of $partition($q)] 1}]]
    set north [expr {$cy1 + int(ceil(double($top + $halo - $cy1) / $row_height)) * $row_height + $depth}]
    set south [expr {$cy1 + int(floor(double($bottom - $halo - $cy1) / $row_height)) * $row_height - $depth}]
    set keep_outs [dict create north [list $cx1 $north $cx2 $cy2] south [list $cx1 $cy1 $cx2 $south]]
    set missing {}
    dict for {side box} $keep_outs {
      lassign $box x1 y1 x2 y2
      set covered 0
      foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
          continue
        }
        lassign [box_of $blockage] bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend missing $side
      }
    }
    set inside {}
    foreach inst $cells {
      lassign [box_of $inst] x1 y1 x2 y2
      if {$y2 > $north || $y1 < $south} {
        lappend inside [$inst getName]
      }
    }
    result margins [expr {[llength $missing] == 0 && [llength $inside] == 0}] [format \
      "%d standard cells beyond the port-buffer rows%s, below %.2f um and above %.2f um; hard keep-outs missing: %s" \
      [llength $inside] [examples $inside] [um $south] [um $north] [expr {[llength $missing] ? [join $missing {, }] : "none"}]]
  }
}

# pin sides
if {$design eq "mbf_partition"} {
  set edges {
    fe_* north
    row_in* west col_fwd_in* west
    row_out* east row_fwd_out* east col_end* east col_fwd_out* east
    col_part_* south clk south rst_n south sync south cfg_* south scan_* south
    bist_* south
  }
} else {
  set edges {
    fe_nw_* north fe_ne_* north fe_sw_* south fe_se_* south
    ch_* east
    ahb_* west evt_* west clk west clk_evt west rst_n west rst_evt_n west scan_* west
  }
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return $boxes
}

proc pin_edge {box} {
  global die
  lassign $die dx1 dy1 dx2 dy2
  lassign $box x1 y1 x2 y2
  if {$x1 <= $dx1} {
    return west
  } elseif {$x2 >= $dx2} {
    return east
  } elseif {$y1 <= $dy1} {
    return south
  } elseif {$y2 >= $dy2} {
    return north
  }
  return inside
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}

check "pin sides" {
  set wrong {}
  set counts [dict create north 0 south 0 east 0 west 0]
  foreach bterm $signal_ports {
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $edges {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend wrong "$name (no pin)"
      continue
    }
    set edge [lsort -unique [lmap box $boxes {pin_edge $box}]]
    if {$edge ne $expected} {
      lappend wrong "$name ($edge, expected [expr {$expected eq "" ? "no group" : $expected}])"
    } else {
      dict incr counts $edge
    }
  }
  if {[llength $signal_ports] == 0} {
    error "no signal ports"
  }
  result "pin sides" [expr {[llength $wrong] == 0}] \
    "[llength $wrong] of [llength $signal_ports] ports off their edge[examples $wrong]; by edge $counts"
}

# The top's ports keep the edges and the order of release 1.1.
if {$design eq "mbf_top"} {
  check "pin order" {
    set reference_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$flow_dir/top_pin_order.txt"}]
    set file [open $reference_file]
    set expected [dict create north {} south {} east {} west {}]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(north|south|east|west)\s+(\S+)$} $line -> edge name]} {
        dict lappend expected $edge $name
      }
    }
    close $file
    set placed [dict create north {} south {} east {} west {}]
    foreach bterm $signal_ports {
      set box [lindex [pin_boxes $bterm] 0]
      set edge [pin_edge $box]
      lassign $box x1 y1 x2 y2
      set along [expr {$edge in {north south} ? $x1 + $x2 : $y1 + $y2}]
      dict lappend placed $edge [list $along [$bterm getName]]
    }
    set wrong {}
    set counts {}
    foreach edge {north south east west} {
      set names [lmap entry [lsort -integer -index 0 [dict get $placed $edge]] {lindex $entry 1}]
      set reference [dict get $expected $edge]
      lappend counts "$edge [llength $names]"
      if {$names eq $reference} {
        continue
      }
      for {set i 0} {$i < max([llength $names], [llength $reference])} {incr i} {
        if {[lindex $names $i] ne [lindex $reference $i]} {
          lappend wrong "$edge [expr {$i + 1}]: [lindex $names $i], expected [lindex $reference $i]"
          break
        }
      }
    }
    if {[dict size [dict filter $expected value {}]] == 4} {
      error "no ports in $reference_file"
    }
    if {[dict exists $placed inside]} {
      lappend wrong "[llength [dict get $placed inside]] ports off every edge"
    }
    result "pin order" [expr {[llength $wrong] == 0}] \
      "[llength $wrong] edges out of the order of [file tail $reference_file][examples $wrong]; [join $counts {, }] ports"
  }
}

if {$design eq "mbf_partition"} {
  check "lane alignment" {
    set track [lindex [dict get [setting tracks] [setting pin_layer(west)]] 1]
    set worst 0.0
    set pairs 0
    set misaligned {}
    foreach {west east} {row_in row_out col_fwd_in col_end} {
      foreach bterm $signal_ports {
        if {![regexp "^$west\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
          continue
        }
        set partner [$block findBTerm "$east\[$bit\]"]
        if {$partner eq "NULL"} {
          lappend misaligned "$east\[$bit\] missing"
          continue
        }
        lassign [box_of $bterm] x1 y1 x2 y2
        lassign [box_of $partner] u1 v1 u2 v2
        set offset [um [expr {abs(($y1 + $y2) - ($v1 + $v2)) / 2.0}]]
        set worst [expr {max($worst, $offset)}]
        if {$offset >= $track} {
          lappend misaligned "[$bterm getName] [format %.2f $offset] um"
        }
        incr pairs
      }
    }
    if {$pairs != 6 * 14 + 8 * 14} {
      error "found $pairs lane pairs, expected [expr {6 * 14 + 8 * 14}]"
    }
    result "lane alignment" [expr {[llength $misaligned] == 0}] \
      [format "%d pairs, largest offset %.3f um, track %.2f um%s" $pairs $worst $track [examples $misaligned]]
  }
}

# macro orientation
# A bank's pins face its logic when more of the cells on its signal pins lie
# just beyond its pin edge than just beyond the opposite edge, within the
# bank's own width.
proc pin_side {macro} {
  lassign [box_of $macro] x1 y1 x2 y2
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  set loads {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [box_of $iterm] px1 py1 px2 py2
    set pin_x [expr {$pin_x + ($px1 + $px2) / 2.0}]
    set pin_y [expr {$pin_y + ($py1 + $py2) / 2.0}]
    incr pins
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && ![[$inst getMaster] isBlock]} {
        lappend loads [$inst getBBox]
      }
    }
  }
  if {$pins == 0 || [llength $loads] == 0} {
    error "[$macro getName] has no connected signal pins"
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set distances [dict create west [expr {$pin_x - $x1}] east [expr {$x2 - $pin_x}] \
    south [expr {$pin_y - $y1}] north [expr {$y2 - $pin_y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set near [expr {min($x2 - $x1, $y2 - $y1)}]
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach box $loads {
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x < $x1 && $x > $x1 - $near} {
      dict incr counts west
    } elseif {$x > $x2 && $x < $x2 + $near} {
      dict incr counts east
    }
    if {$y < $y1 && $y > $y1 - $near} {
      dict incr counts south
    } elseif {$y > $y2 && $y < $y2 + $near} {
      dict incr counts north
    }
  }
  set opposite [dict get {west east east west south north north south} $side]
  return [list $side [expr {[dict get $counts $side] > [dict get $counts $opposite]}] \
    "[dict get $counts $side] cells by the pins, [dict get $counts $opposite] opposite"]
}

check "macro orientation" {
  set wrong {}
  set seen {}
  foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    if {[regexp {^u_part_(nw|ne|sw|se)$} $name -> quadrant]} {
      set allowed [expr {$quadrant in {nw ne} ? "R0" : "MX"}]
      if {$orient ne $allowed} {
        lappend wrong "$name $orient, expected $allowed"
      }
      lappend seen "$quadrant $orient"
      continue
    }
    lassign [pin_side $macro] side facing counts
    # The top's flat banks in the north band lie in R0.
    if {$design eq "mbf_partition" && $orient ni {R90 R270}} {
      lappend wrong "$name $orient, expected R90 or R270"
    } elseif {!$facing} {
      lappend wrong "$name $orient with pins $side, away from its logic ($counts)"
    }
    lappend seen "[regsub {\.u_macro$} $name {}] $orient pins $side ($counts)"
  }
  if {$design eq "mbf_top" && [array size partition] != 4} {
    lappend wrong "partitions found: [array names partition]"
  }
  result "macro orientation" [expr {[llength $wrong] == 0}] \
    "[llength $wrong] of [llength $macros] macros wrong[examples $wrong]; [join $seen {, }]"
}

# scan
# Nets are followed through buffers and inverters only: a cell with one
# signal input, one output and no state.
array set one_in_one_out {}
proc passes {master} {
  global one_in_one_out
  set name [$master getName]
  if {![info exists one_in_one_out($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    set one_in_one_out($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
  }
  return $one_in_one_out($name)
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan ends reached from a net: SCD pins, the scan_in pins of partitions and
# scan_out ports.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && $pin eq "scan_in")} {
        lappend sinks $iterm
      } elseif {[passes [$inst getMaster]]} {
        lappend queue [[output_of $inst] getNet]
      }
    }
  }
  return $sinks
}

# clock port of a flop, back through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    if {[$source getTypeName] eq "dbBTerm"} {
      return [$source getName]
    }
    set cell [$source getInst]
    if {[[$source getMTerm] getName] eq "GCLK"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[passes [$cell getMaster]]} {
      set net [[input_of $cell] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops, clock gates and their clock domains
set exempt {}
if {[$settings eval {info exists scan_exempt}]} {
  set exempt [setting scan_exempt]
}
set flops {}
set gates {}
set exempted 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
    continue
  }
  if {![$master isSequential]} {
    continue
  }
  set skip 0
  foreach pattern $exempt {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr exempted
  } else {
    lappend flops $inst
  }
}
array unset domain

check "scan flops" {
  if {[llength $flops] == 0} {
    error "no flops"
  }
  foreach flop $flops {
    set domain($flop) [clock_port $flop]
  }
  set plain {}
  set unclocked {}
  foreach flop $flops {
    if {[$flop findITerm SCD] eq "NULL"} {
      lappend plain "[$flop getName] ([[$flop getMaster] getName])"
    }
    if {$domain($flop) eq ""} {
      lappend unclocked [$flop getName]
    }
  }
  result "scan flops" [expr {[llength $plain] == 0 && [llength $unclocked] == 0}] \
    "[llength $flops] flops, $exempted exempt, [llength $plain] without scan[examples $plain], [llength $unclocked] without a clock port[examples $unclocked]"
}

check "scan enable" {
  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "no scan_en net"
  }
  # Repair builds the tree of inverter pairs, so the polarity of each net is
  # kept and an enable must see scan_en itself.
  set tree [dict create]
  set queue [list [$scan_enable getNet] 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    if {[dict exists $tree $net]} {
      continue
    }
    dict set tree $net $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [passes [$inst getMaster]]} {
        set flip [regexp {_inv_} [[$inst getMaster] getName]]
        lappend queue [[output_of $inst] getNet] [expr {$inverted ^ $flip}]
      }
    }
  }
  set off {}
  foreach inst [concat $flops $gates] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && (![dict exists $tree [$enable getNet]] || [dict get $tree [$enable getNet]])} {
      lappend off [$inst getName]
    }
  }
  result "scan enable" [expr {[llength $off] == 0}] \
    "[llength $off] of [llength $flops] flops and [llength $gates] clock gates off the scan_en tree[examples $off]"
}

# Walk every chain of the settings from its scan_in to its scan_out.
array unset chain_of
set chain_lengths {}
set chains [setting scan_chains]
if {[llength $chains] == 0} {
  result "scan chains" 0 "no chains in the settings"
}
set chain_clocks [lmap chain $chains {dict get $chain clock}]
set chain_ends {}
foreach chain $chains {
  set in [dict get $chain in]
  set out [dict get $chain out]
  set clock [dict get $chain clock]
  check "scan chain $in" {
    set port [$block findBTerm $in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no net on $in"
    }
    set members {}
    set net [$port getNet]
    set broken ""
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set broken "[llength $sinks] scan ends after [llength $members] flops: [lmap sink [lrange $sinks 0 3] {$sink getName}]"
        break
      }
      set sink [lindex $sinks 0]
      if {[$sink getTypeName] eq "dbBTerm"} {
        if {[$sink getName] ne $out} {
          set broken "reaches [$sink getName] after [llength $members] flops"
        }
        break
      }
      set flop [$sink getInst]
      if {[[$sink getMTerm] getName] ne "SCD" || [info exists chain_of($flop)]} {
        set broken "meets [$flop getName] a second time or a partition after [llength $members] flops"
        break
      }
      set chain_of($flop) $in
      lappend members $flop
      set net [[$flop findITerm Q] getNet]
    }
    set foreign {}
    foreach flop $members {
      if {[info exists domain($flop)] && $domain($flop) ne $clock} {
        lappend foreign "[$flop getName] on $domain($flop)"
      }
    }
    dict set chain_lengths $in [list $clock [llength $members]]
    if {[llength $members] > 0} {
      lappend chain_ends [lindex $members end]
    }
    result "scan chain $in" [expr {$broken eq "" && [llength $foreign] == 0 && [llength $members] > 0 \
        && [llength [lsearch -all $chain_clocks $clock]] == 1}] \
      "[llength $members] flops to $out on $clock[expr {$broken eq "" ? "" : ", $broken"}], [llength $foreign] from other clocks[examples $foreign]"
  }
}

check "scan membership" {
  set off {}
  foreach flop $flops {
    if {![info exists chain_of($flop)]} {
      lappend off [$flop getName]
    }
  }
  result "scan membership" [expr {[llength $off] == 0}] \
    "[llength $off] of [llength $flops] flops on no chain of the settings[examples $off]"
}

# Chains 0 to 3 of the top run through the partitions, NW, NE, SW and SE.
if {$design eq "mbf_top"} {
  check "scan through partitions" {
    set wrong {}
    set index 0
    foreach quadrant {nw ne sw se} {
      set in [$block findBTerm "scan_in\[$index\]"]
      set out "scan_out\[$index\]"
      if {$in eq "NULL" || [$in getNet] eq "NULL" || ![info exists partition($quadrant)]} {
        lappend wrong "chain $index has no port or partition"
        incr index
        continue
      }
      set sinks [scan_sinks [$in getNet]]
      set pin [$partition($quadrant) findITerm scan_in]
      if {[llength $sinks] != 1 || [lindex $sinks 0] ne $pin} {
        lappend wrong "scan_in\[$index\] does not reach u_part_$quadrant alone"
      }
      set sinks [scan_sinks [[$partition($quadrant) findITerm scan_out] getNet]]
      if {[llength $sinks] != 1 || [[lindex $sinks 0] getName] ne $out} {
        lappend wrong "u_part_$quadrant scan_out does not reach $out alone"
      }
      incr index
    }
    result "scan through partitions" [expr {[llength $wrong] == 0}] "[llength $wrong] of 4 partitions off their chain[examples $wrong]"
  }
}

# A chain must not end on the first stage of a synchronizer: a flop whose
# data comes from a flop of another clock, or a constant one whose reset is
# not released in step with its clock, as in a reset synchronizer. Only rst_n
# is released synchronously, to clk.
proc source_of {iterm} {
  set net [$iterm getNet]
  set source NULL
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL" || [$source getTypeName] eq "dbBTerm" || ![passes [[$source getInst] getMaster]]} {
      break
    }
    set net [[input_of [$source getInst]] getNet]
  }
  return $source
}

check "scan chain ends" {
  set synchronous_resets {rst_n clk}
  set first_stages {}
  set wrong {}
  foreach flop $flops {
    set source [source_of [$flop findITerm D]]
    if {$source eq "NULL" || [$source getTypeName] ne "dbITerm"} {
      continue
    }
    set cell [$source getInst]
    set first 0
    if {[info exists domain($cell)] && $domain($cell) ne $domain($flop)} {
      set first 1
    } elseif {[regexp {tie} [[$cell getMaster] getName]]} {
      set reset [$flop findITerm RESET_B]
      set first 1
      if {$reset ne "NULL"} {
        set port [source_of $reset]
        if {$port ne "NULL" && [$port getTypeName] eq "dbBTerm" && [dict exists $synchronous_resets [$port getName]] \
            && [dict get $synchronous_resets [$port getName]] eq $domain($flop)} {
          set first 0
        }
      }
    }
    if {$first} {
      lappend first_stages [$flop getName]
      if {$flop in $chain_ends} {
        lappend wrong [$flop getName]
      }
    }
  }
  if {[llength $chain_ends] != [llength $chains]} {
    error "only [llength $chain_ends] of [llength $chains] chains have a last flop"
  }
  result "scan chain ends" [expr {[llength $wrong] == 0}] \
    "[llength $wrong] of [llength $chains] chains end on one of [llength $first_stages] synchronizer first stages[examples $wrong]; last flops [join [lmap flop $chain_ends {$flop getName}] {, }]"
}

# Chains are balanced within each clock domain, since a chain never crosses
# one.
check "scan balance" {
  if {[dict size $chain_lengths] != [llength $chains]} {
    error "not every chain was walked"
  }
  set passed 1
  set figures {}
  foreach clock [lsort -unique $chain_clocks] {
    set lengths {}
    dict for {in entry} $chain_lengths {
      lassign $entry chain_clock length
      if {$chain_clock eq $clock} {
        lappend lengths $length
      }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || ($longest - $shortest) > 0.1 * $longest} {
      set passed 0
    }
    lappend figures "$clock [join $lengths /]"
  }
  result "scan balance" $passed "lengths by clock: [join $figures {, }]; within 10% inside a clock"
}

# memory test controller
# The controller's cells stand beside the banks that it tests, every one of
# them inside the banks' box grown by the width of a bank. The distance of the
# last cell before each BIST pin from its bank is reported.
proc outside_by {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}

check "test controller" {
  set controller [setting test_controller]
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] findMTerm A_BIST_EN] ne "NULL"} {
      lappend banks $macro
    }
  }
  if {[llength $banks] == 0} {
    error "no macro with BIST pins"
  }
  set sram [[lindex $banks 0] getMaster]
  set reach [expr {min([$sram getWidth], [$sram getHeight])}]
  lassign [box_of [lindex $banks 0]] bx1 by1 bx2 by2
  foreach bank $banks {
    lassign [box_of $bank] x1 y1 x2 y2
    lassign [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]] \
      bx1 by1 bx2 by2
  }
  set bound [list [expr {$bx1 - $reach}] [expr {$by1 - $reach}] [expr {$bx2 + $reach}] [expr {$by2 + $reach}]]

  set members {}
  foreach inst $cells {
    if {[string match $controller.* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no cells of $controller"
  }
  set far {}
  lassign [box_of [lindex $members 0]] cx1 cy1 cx2 cy2
  foreach inst $members {
    lassign [box_of $inst] x1 y1 x2 y2
    lassign [list [expr {min($cx1, $x1)}] [expr {min($cy1, $y1)}] [expr {max($cx2, $x2)}] [expr {max($cy2, $y2)}]] \
      cx1 cy1 cx2 cy2
    set box [$inst getBBox]
    if {[outside_by $bound [$box xCenter] [$box yCenter]] > 0} {
      lappend far [$inst getName]
    }
  }

  # the last cell before each BIST pin, back through buffers and inverters
  set worst 0
  set worst_pin ""
  set pins 0
  foreach bank $banks {
    set bank_box [box_of $bank]
    foreach iterm [$bank getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match A_BIST_* $pin] || $pin eq "A_BIST_CLK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set source [driver [$iterm getNet]]
      for {set depth 0} {$depth < 16 && $source ne "NULL" && [$source getTypeName] eq "dbITerm"} {incr depth} {
        set inst [$source getInst]
        if {![passes [$inst getMaster]]} {
          break
        }
        set source [driver [[input_of $inst] getNet]]
      }
      if {$source eq "NULL" || [$source getTypeName] ne "dbITerm"} {
        error "[$bank getName]/$pin has no driving cell"
      }
      set box [[$source getInst] getBBox]
      set distance [outside_by $bank_box [$box xCenter] [$box yCenter]]
      incr pins
      if {$distance > $worst} {
        set worst $distance
        set worst_pin "[$bank getName]/$pin from [[$source getInst] getName]"
      }
    }
  }
  if {$pins == 0} {
    error "no driven BIST pins"
  }
  result "test controller" [expr {[llength $far] == 0}] [format \
    "%d cells of %s in (%.0f, %.0f) to (%.0f, %.0f) um, %d banks in (%.0f, %.0f) to (%.0f, %.0f) um, %d cells more than %.2f um beyond them%s; of %d BIST pins the farthest driver is %.1f um from its bank (%s)" \
    [llength $members] $controller [um $cx1] [um $cy1] [um $cx2] [um $cy2] [llength $banks] \
    [um $bx1] [um $by1] [um $bx2] [um $by2] [llength $far] [um $reach] [examples $far] $pins [um $worst] $worst_pin]
}

# routing layers
set tech [[ord::get_db] getTech]
set expected_top [dict get {mbf_partition TopMetal1 mbf_top TopMetal2} $design]

check "routing layers" {
  set layers [setting routing_layers]
  if {![regexp {^(\w+)-(\w+)$} $layers -> bottom top]} {
    error "routing_layers is '$layers', not BOTTOM-TOP"
  }
  if {[$tech findLayer $top] eq "NULL" || [$tech findLayer $bottom] eq "NULL"} {
    error "routing_layers names a layer that the technology lacks: $layers"
  }
  result "routing layers" [expr {$top eq $expected_top}] "settings $layers, top layer expected $expected_top"
}

check "pin layers" {
  set ceiling [[$tech findLayer $expected_top] getRoutingLevel]
  set above {}
  set pins 0
  foreach bterm $signal_ports {
    foreach box [pin_boxes $bterm] {
      set layer [lindex $box 4]
      incr pins
      if {[[$tech findLayer $layer] getRoutingLevel] > $ceiling} {
        lappend above "[$bterm getName] on $layer"
      }
    }
  }
  set masters [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]]
  foreach name $masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          incr pins
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} {
            lappend above "$name/[$mterm getName] on [$layer getName]"
          }
        }
      }
    }
  }
  foreach edge {north south east west} {
    set layer [setting pin_layer($edge)]
    if {[[$tech findLayer $layer] getRoutingLevel] > $ceiling} {
      lappend above "pin_layer($edge) $layer"
    }
  }
  result "pin layers" [expr {[llength $above] == 0}] \
    "[llength $above] of $pins port and macro pin shapes above $expected_top[examples $above]"
}

# rows of this level that name no item of the check
foreach key [lsort [array names pending floorplan.$design.*]] {
  if {![dict exists $reported $key]} {
    result pending 0 "row $key of $pending_file names no item of the check" 0
  }
}

puts "$design: $failures checks failed, $open_items open"
if {$failures > 0} {
  exit 1
}

# Global placement, scan stitching by location, port buffers and design repair

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

set_dont_use $dont_use
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Anchored registers stand in rows at the centre of the east strip, one cell
# width in every anchored_spacing, while the global placement runs around
# them, and are free again for the detailed placement.
set anchored {}
if {[info exists anchored_registers]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach pattern $anchored_registers {
      if {[string match $pattern [$inst getName]]} {
        lappend anchored $inst
        break
      }
    }
  }
  set north_east [[$block findInst u_part_ne] getBBox]
  set south_east [[$block findInst u_part_se] getBBox]
  set x_low [expr {[$north_east xMax] + [dbu [expr {$macro_halo + $pin_escape_band}]]}]
  set x_high [[$block getCoreArea] xMax]
  set centre_y [expr {([$north_east yMin] + [$south_east yMax]) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_low && [$box xMax] >= $x_high} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set next 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set x [expr {$origin_x + (($x_low - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    while {$next < [llength $anchored]} {
      set inst [lindex $anchored $next]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x_high} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $origin_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $anchored_spacing * (($width + $site_width - 1) / $site_width) * $site_width}]
      incr next
    }
    if {$next == [llength $anchored]} {
      break
    }
  }
  if {$next < [llength $anchored]} {
    error "only $next of [llength $anchored] anchored registers found a place"
  }
  puts "placement: [llength $anchored] registers anchored in the east strip"
}

global_placement -timing_driven -density $place_density

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Registers that meet a port through buffers alone move next to its pin with
# those buffers, so that the short port budgets are not spent on wire inside
# the block. The detailed placement legalizes them where they land.
proc port_path {net direction} {
  set cells {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        set next $iterm
      } elseif {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {$next ne ""} {
          return {}
        }
        set next $iterm
      }
    }
    if {$next eq ""} {
      return {}
    }
    set inst [$next getInst]
    set master [$inst getMaster]
    lappend cells $inst
    if {[$master isSequential] && ![$master isBlock]} {
      if {$direction eq "INPUT" && [[$next getMTerm] getName] ne "D"} {
        return {}
      }
      return $cells
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return {}
    }
    if {$direction eq "OUTPUT"} {
      set net [[$inst findITerm A] getNet]
    } else {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      set net [$output getNet]
    }
  }
  return {}
}

set core [[ord::get_db_block] getCoreArea]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  foreach inst [port_path [$bterm getNet] [$bterm getIoType]] {
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "placement: $moved port registers and their buffers moved to their pins"

# Wide data nets from one register: the register and the cells between it and
# the wide net move to the centre of the net's loads, and the net gets a
# balanced buffer tree. The timing-driven placement buffers such a net as a
# chain from wherever its driver lies, up to 28 buffers deep across the die,
# so those buffers are taken out first.
proc pin_box {iterms} {
  set x1 {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {$x1 eq ""} {
      lassign [list $x $y $x $y] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]
    set y2 [expr {max($y2, $y)}]
  }
  return [list $x1 $y1 $x2 $y2]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# loads split in halves across the longer side until a group fits the fanout
proc load_groups {iterms fanout} {
  if {[llength $iterms] <= $fanout} {
    return [list $iterms]
  }
  lassign [pin_box $iterms] x1 y1 x2 y2
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $iterm [expr {$x2 - $x1 >= $y2 - $y1 ? $x : $y}]]
  }
  set sorted [lmap pair [lsort -integer -index 1 $keyed] {lindex $pair 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [load_groups [lrange $sorted $half end] $fanout]]
}

proc unbuffer {net} {
  set buffers {}
  set leaves {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [unbuffer [[$inst findITerm X] getNet]] more_buffers more_leaves
      lappend buffers {*}$more_buffers
      lappend leaves {*}$more_leaves
    } else {
      lappend leaves $iterm
    }
  }
  return [list $buffers $leaves]
}

proc buffer_tree {net fanout leaf_buffer trunk_buffer prefix} {
  set level 0
  set cell $leaf_buffer
  set inserted 0
  while {[llength [net_loads $net]] > $fanout} {
    foreach group [load_groups [net_loads $net] $fanout] {
      lassign [pin_box $group] x1 y1 x2 y2
      set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]] \
        -buffer_name ${prefix}_${level}_$inserted -net_name ${prefix}_${level}_$inserted]
      incr inserted
    }
    incr level
    set cell $trunk_buffer
  }
  return [list $level $inserted]
}

# the output pins that drive a net, through any buffers
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend drivers {*}[net_drivers [$input getNet]]
    } else {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# A moved cell whose input is tied gets a tie cell of its own beside it, so
# that the shared tie net is not stretched across the die.
proc retie {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [net_drivers [$iterm getNet]] {
      set master [[$driver getInst] getMaster]
      if {![regexp {^sg13g2_tie} [$master getName]]} {
        continue
      }
      set name [regsub -all {[^A-Za-z0-9_]} [$inst getName]_[[$iterm getMTerm] getName]_tie _]
      set tie [odb::dbInst_create $block $master $name]
      lassign [$inst getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $tie_net
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      puts "placement: [$inst getName] [[$iterm getMTerm] getName] tied by $name"
      break
    }
  }
}

set block [ord::get_db_block]
set tree_roots {}
foreach inst [$block getInsts] {
  foreach pattern $tree_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend tree_roots $inst
    }
  }
}
foreach inst $tree_roots {
  set net [[$inst findITerm Q] getNet]
  set cells [list $inst]
  while {[llength [lindex [unbuffer $net] 1]] <= $tree_fanout} {
    set next ""
    foreach iterm [lindex [unbuffer $net] 1] {
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next $load
          set next_net [$output getNet]
        }
      }
    }
    if {$next eq ""} {
      error "register [$inst getName] drives no net wider than $tree_fanout"
    }
    lappend cells $next
    set net $next_net
  }
  lassign [unbuffer $net] buffers leaves
  foreach iterm $leaves {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach buffer $buffers {
    set inner [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
  }
  puts "placement: [llength $buffers] buffers taken off [$net getName]"
  lassign [pin_box [net_loads $net]] x1 y1 x2 y2
  foreach cell $cells {
    $cell setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    retie $cell
  }
  set loads [llength [net_loads $net]]
  lassign [buffer_tree $net $tree_fanout $tree_leaf_buffer $tree_trunk_buffer [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_tree] levels buffers
  puts [format "placement: %s moved to (%.0f, %.0f) um, its net of %d loads buffered in %d levels by %d buffers" \
    [$inst getName] [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]] $loads $levels $buffers]
}

# Chains by location: each chain takes the flops of its clock port, in rows
# of flops taken alternately west to east and east to west.

# clock port of a flop, traced back through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[regsub -all {[][]} $name _]net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Scan outputs are tied low until here.
proc free_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set tied [$bterm getNet]
  if {$tied eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}

# A flop whose data comes from another clock or from a tie cell may be a
# synchronizer's first stage, and no chain may end on one. Its data is traced
# back through buffers, inverters and delay cells.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[regexp {^sg13g2_tie} [$master getName]]} {
      return 1
    }
    if {[$driver findITerm CLK] ne "NULL" && [$master isSequential]} {
      return [expr {[clock_port $driver] ne [clock_port $inst]}]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$master isSequential] || [$master isBlock] || [llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set row_height [microns [[find_site CoreSite] getHeight]]
set half_width [expr {[microns [[$block getDieArea] dx]] / 2.0}]
foreach chain $scan_chains {
  set members([dict get $chain clock]) {}
}
set default_clock [dict get [lindex $scan_chains 0] clock]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port $inst]
  if {![info exists members($clock)]} {
    set clock $default_clock
  }
  lassign [$inst getLocation] x y
  set row [expr {int([microns $y] / $row_height)}]
  # Where partitions fill the middle of the die, a chain that snakes by rows
  # across it crosses the centre channel at every row. It takes the west half
  # from south to north and then the east half from north to south instead.
  set key $row
  if {$scan_order_by_side && [microns $x] >= $half_width} {
    set key [expr {100000 - $row}]
  }
  lappend members($clock) [list $inst $key [microns $x]]
}

set report [open $reports/scan.txt a]
foreach chain $scan_chains {
  set flops $members([dict get $chain clock])
  set order {}
  set west_to_east 1
  foreach row [lsort -unique -integer [lmap flop $flops {lindex $flop 1}]] {
    set in_row [lsearch -all -inline -integer -index 1 $flops $row]
    if {$west_to_east} {
      set in_row [lsort -real -index 2 $in_row]
    } else {
      set in_row [lsort -real -decreasing -index 2 $in_row]
    }
    set west_to_east [expr {!$west_to_east}]
    foreach flop $in_row {
      lappend order [lindex $flop 0]
    }
  }

  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $order $last]]} {
      break
    }
  }
  if {$last >= 0} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }

  set previous [port_net [dict get $chain in]]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst]
  }
  free_port [dict get $chain out]
  [$block findBTerm [dict get $chain out]] connect $previous

  set line "chain [dict get $chain in] -> [dict get $chain out] on [dict get $chain clock]: [llength $order] flops"
  puts "scan: $line"
  puts $report $line
}
close $report

# Ports get a buffer each, and repair gives scan_en and the other wide nets
# their buffer trees.
estimate_parasitics -placement
buffer_ports

# A buffer between a port in the north or south margin and a partition pin
# stands beside that pin, in the rows next to the partition, since the rest
# of the margin is blocked.
if {[info exists port_buffer_rows]} {
  set block [ord::get_db_block]
  set partitions [partition_instances]
  set low [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
  set high [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set pin_box [$bterm getBBox]
    if {[$pin_box yMin] < $high && [$pin_box yMax] > $low} {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      set master [$buffer getMaster]
      if {[$master isBlock] || ![regexp {^sg13g2_buf_} [$master getName]]} {
        continue
      }
      set side [$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]]
      set pin ""
      foreach other [[$side getNet] getITerms] {
        if {[$other getInst] in $partitions} {
          set pin $other
        }
      }
      if {$pin eq ""} {
        continue
      }
      lassign [beside_pin $pin $master [dbu $macro_halo]] x y
      lassign [$pin getAvgXY] found pin_x pin_y
      $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
      incr moved
    }
  }
  puts "placement: $moved port buffers moved to their partition pins"
}

# A partition's output pin has the drive of the cell inside it. Where its net
# runs far across the top, a buffer next to the pin drives the wire, so that
# the pin does not see the whole load of a detour.
proc far_reach {net from_x from_y {depth 0}} {
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$depth < 8 && $output ne "NULL" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] \
        && [$output getNet] ne "NULL"} {
      set distance [expr {max($distance, [far_reach [$output getNet] $from_x $from_y [expr {$depth + 1}]])}]
    }
    set reach [expr {max($reach, $distance)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set reach [expr {max($reach, abs([$box xCenter] - $from_x) + abs([$box yCenter] - $from_y))}]
  }
  return $reach
}

if {$partition_buffer_cell ne ""} {
  set buffer_master [[ord::get_db] findMaster $partition_buffer_cell]
  set limit [dbu $partition_buffer_distance]
  set added 0
  foreach inst [partition_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[far_reach $net $x $y] < $limit} {
        continue
      }
      set name "[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]buffer"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set pin_net [odb::dbNet_create $block "${name}_in"]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[beside_pin $iterm $buffer_master [dbu [expr {$macro_halo + 1.0}]]]
      $buffer setPlacementStatus PLACED
      set_dont_touch [get_cells $name]
      incr added
    }
  }
  puts "placement: $added partition outputs buffered at their pins"
}

repair_design

# Express nets: a port's loads far from its pin, which repair reaches through
# a chain of buffers along the wire (24 buffers and 3.2 ns from rst_n at the
# west edge to the sequencer's phase registers at the east edge), are cut
# from that chain. A strong buffer at the pin drives one wire on the top
# layers (net_layers) to a buffer at each group of them, and the repairs
# leave these cells and the wire as they are.
proc drop_unloaded_buffers {} {
  set dropped 0
  while {1} {
    set unloaded {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        lappend unloaded $inst
      }
    }
    if {[llength $unloaded] == 0} {
      return $dropped
    }
    foreach inst $unloaded {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dropped
    }
  }
}

foreach port $express_ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set px [$box xCenter]
  set py [$box yCenter]
  set far {}
  foreach iterm [lindex [unbuffer $port_net] 1] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $px) + abs($y - $py) > [dbu $express_distance]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  # Cells and nets get names of their own: a netlist may not give a wire and
  # an instance one name.
  set name [regsub -all {[^A-Za-z0-9_]} $port _]_express
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $express_driver] ${name}_driver]
  set express [odb::dbNet_create $block $name]
  [$driver findITerm A] connect $port_net
  [$driver findITerm X] connect $express
  $driver setLocation $px $py
  $driver setPlacementStatus PLACED
  # groups of far loads within express_group of the first load of each
  set groups {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i 0] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= [dbu $express_group]} {
        lset groups $i 1 [concat [lindex $groups $i 1] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list $iterm]]
    }
  }
  set index 0
  foreach group $groups {
    set iterms [lindex $group 1]
    lassign [pin_box $iterms] x1 y1 x2 y2
    set leaf_name ${name}_leaf_$index
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $express_leaf_buffer] $leaf_name]
    set leaf_net [odb::dbNet_create $block ${name}_$index]
    [$leaf findITerm A] connect $express
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $leaf setPlacementStatus PLACED
    set_dont_touch [get_cells $leaf_name]
    set_dont_touch [get_nets ${name}_$index]
    puts [format "placement: %s express to %d loads at (%.0f, %.0f) um" $port [llength $iterms] \
      [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]]
    incr index
  }
  set_dont_touch [get_cells ${name}_driver]
  set_dont_touch [get_nets $name]
  puts "placement: $port express net with $index groups, [drop_unloaded_buffers] buffers left without loads taken out"
}

# Each signal port keeps its own buffer. Repair at 7.0 ns once moved two
# capture registers onto fe_data[6] beside its buffer, which sign-off's port
# buffer check fails, so a port net with its buffer alone is held.
set held_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $cells] == 1 && [regexp {^sg13g2_buf_} [[[lindex $cells 0] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
puts "placement: $held_ports port nets held with their buffers"

source $flow_dir/spares.tcl
place_spares $spare_share $spare_group $spare_ties $spare_high_pins $spare_min_density $spare_port_clearance $macro_halo

report_utilization global_placement $macro_halo
save_stage 4_place_global

# Partition floorplan: outline, banks and pins

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design

# outline
set site [find_site CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sram [[ord::get_db] findMaster $sram_master]
set bank_width [microns [$sram getHeight]]
set bank_height [microns [$sram getWidth]]
set banks [sram_instances]

set macro_area [expr {[llength $banks] * ($bank_width + 2 * $macro_halo) * ($bank_height + 2 * $macro_halo)}]
set logic_area [scan_cell_area]
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
} else {
  set core_area [expr {$logic_area / $target_utilization + $macro_area}]
  set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
}
if {$core_height < $bank_height + 2 * $macro_halo + 2 * $row_height} {
  error "core height $core_height um leaves no room for the banks"
}
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, scan netlist cells %.0f um2" \
  $die_width $die_height $core_width $core_height $logic_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach {layer steps} $tracks {
  lassign $steps x_step y_step
  make_tracks $layer -x_offset 0 -x_pitch $x_step -y_offset 0 -y_pitch $y_step
}

# A strap cut by a bank edge leaves a sliver too narrow for a via.
proc straddles_strap {edge} {
  global core_margin_x strap_offset strap_pitch strap_width
  set spacing [expr {$strap_pitch / 2.0}]
  set relative [expr {$edge - $core_margin_x - $strap_offset}]
  set nearest [expr {round($relative / $spacing) * $spacing}]
  return [expr {abs($relative - $nearest) < $strap_width / 2.0 + 0.5}]
}

# Banks stand upright (R90 puts the pins on the east side) at the west side of
# their tile column, between the front-end band in the north and the centre band
# in the south.
set tile_width [expr {$core_width / 4.0}]
set bands [expr {$core_height - $bank_height - 2 * $macro_halo}]
set south_band [snap_down [expr {$bands * (1.0 - $north_share)}] $row_height]
set bank_y [expr {ceil(($core_margin_y + $south_band + $macro_halo) / $row_height) * $row_height}]
if {[llength $banks] != 4} {
  error "expected 4 delay banks of $sram_master, found [llength $banks]"
}
set placed_columns {}
foreach bank $banks {
  if {![regexp {u_bank_?([0-9]+)} [$bank getName] -> column]} {
    error "bank [$bank getName] has no u_bank_N in its name"
  }
  lappend placed_columns $column
  set x [expr {$core_margin_x + $column * $tile_width + $macro_halo}]
  set x [expr {ceil($x / $site_width) * $site_width}]
  while {[straddles_strap $x] || [straddles_strap [expr {$x + $bank_width}]]} {
    set x [expr {$x + $site_width}]
  }
  $bank setOrient R90
  $bank setLocation [dbu $x] [dbu $bank_y]
  $bank setPlacementStatus FIRM
}
if {[lsort -integer $placed_columns] ne {0 1 2 3}} {
  error "bank columns are $placed_columns, expected 0 to 3"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Metal5 tracks clear of the banks' supply stripes, where the east and west
# pins go so that the row buses cross the banks straight
set stripes {}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      lappend stripes [list [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
}
set stripes [lsort -unique -real -index 0 $stripes]
set m5_pitch [lindex [dict get $tracks Metal5] 1]
set free_tracks {}
set bank_top [expr {$bank_y + $bank_height}]
for {set y [expr {ceil($bank_y / $m5_pitch) * $m5_pitch}]} {$y <= $bank_top} {set y [expr {$y + $m5_pitch}]} {
  set clear 1
  foreach stripe $stripes {
    lassign $stripe low high
    if {$y > $low - 0.6 && $y < $high + 0.6} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks [snap $y 0.005]
  }
}

# Fills a lane from the track nearest y downwards, one bit a track.
proc lane_tracks {y count} {
  global free_tracks
  set start 0
  foreach track $free_tracks {
    if {$track >= $y} {
      break
    }
    incr start
  }
  set picked [lrange [lsort -real -decreasing [lrange $free_tracks 0 [expr {$start - 1}]]] 0 [expr {$count - 1}]]
  if {[llength $picked] < $count} {
    error "no room for a lane of $count bits below y = $y"
  }
  return $picked
}

proc put_pin {name edge position} {
  global pin_layer die_width die_height
  set layer $pin_layer($edge)
  switch $edge {
    north {set location [list $position [expr {$die_height - 0.4}]]; set size {0.2 0.8}}
    south {set location [list $position 0.4]; set size {0.2 0.8}}
    west {set location [list 0.4 $position]; set size {0.8 0.2}}
    east {set location [list [expr {$die_width - 0.4}] $position]; set size {0.8 0.2}}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc bus_bits {port width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

# front-end pins, north
set front_end [concat [bus_bits fe_data 60] [bus_bits fe_gain 4] fe_frame]
set start [expr {$die_width / 2.0 - ([llength $front_end] - 1) * $front_end_pitch / 2.0}]
set index 0
foreach name $front_end {
  put_pin $name north [snap [expr {$start + $index * $front_end_pitch}] $site_width]
  incr index
}

# Column partial sums, south, one lane under each element column's logic
# beside its bank, with col_part_out and col_part_in bits interleaved so that
# the mirrored neighbour's pins lie one pitch apart
foreach bank $banks {
  regexp {u_bank_?([0-9]+)} [$bank getName] -> column
  set bank_box($column) [$bank getBBox]
}
set lane_pins {}
for {set column 0} {$column < 8} {incr column} {
  set tile [expr {$column / 2}]
  set logic_start [expr {[microns [$bank_box($tile) xMax]] + $macro_halo}]
  if {$tile < 3} {
    set logic_end [expr {[microns [$bank_box([expr {$tile + 1}]) xMin]] - $macro_halo}]
  } else {
    set logic_end [expr {$die_width - $core_margin_x}]
  }
  set centre [expr {$logic_start + ($column % 2 + 0.5) * ($logic_end - $logic_start) / 2.0}]
  for {set bit 0} {$bit < 14} {incr bit} {
    set lane_bit [expr {14 * $column + $bit}]
    set out_x [snap [expr {$centre + (2 * $bit - 13.5) * $column_pitch}] $site_width]
    put_pin "col_part_out\[$lane_bit\]" south $out_x
    put_pin "col_part_in\[$lane_bit\]" south [expr {$out_x + $column_pitch}]
    lappend lane_pins $out_x [expr {$out_x + $column_pitch}]
  }
}

# Clock, reset, configuration and scan pins sit under the bank nearest the
# middle, clear of the column lanes.
set control [concat [bus_bits cfg_data 64] [bus_bits cfg_addr 4] \
  cfg_valid cfg_swap sync rst_n clk scan_en scan_in scan_out]

# The memory test's pins sit at the west end of the south edge, inputs first.
# There the west partitions' nets leave the centre channel at its mouth by
# the west strip, which the configuration bus fills further east.
set test_pins {}
foreach pattern {bist_start bist_inject bist_inject_all bist_inject_bank* bist_inject_bit* bist_done bist_miss*} {
  foreach name [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]] {
    if {[string match $pattern $name] && $name ni $test_pins} {
      lappend test_pins $name
    }
  }
}
set middle ""
foreach column {0 1 2 3} {
  set centre [expr {([microns [$bank_box($column) xMin]] + [microns [$bank_box($column) xMax]]) / 2.0}]
  if {$middle eq "" || abs($centre - $die_width / 2.0) < abs($middle - $die_width / 2.0)} {
    set middle $centre
  }
}
set start [expr {$middle - ([llength $control] - 1) * $control_pitch / 2.0}]
set end [expr {$start + ([llength $control] - 1) * $control_pitch}]
foreach x $lane_pins {
  if {$x > $start - $lane_clearance && $x < $end + $lane_clearance} {
    error [format "control pins from %.2f to %.2f um come within %.1f um of a column lane pin at %.2f um" \
      $start $end $lane_clearance $x]
  }
}
set index 0
foreach name $control {
  put_pin $name south [snap [expr {$start + $index * $control_pitch}] $site_width]
  incr index
}

set test_start [expr {$core_margin_x + $test_pin_inset}]
set test_end [expr {$test_start + ([llength $test_pins] - 1) * $control_pitch}]
foreach x $lane_pins {
  if {$x > $test_start - $lane_clearance && $x < $test_end + $lane_clearance} {
    error [format "memory-test pins from %.2f to %.2f um come within %.1f um of a column lane pin at %.2f um" \
      $test_start $test_end $lane_clearance $x]
  }
}
set index 0
foreach name $test_pins {
  put_pin $name south [snap [expr {$test_start + $index * $control_pitch}] $site_width]
  incr index
}

# Row and column lanes, west and east. The bank height is divided into 14 lane
# slots, rows 0 to 5 from the north, then columns 0 to 7; row_in[i] faces
# row_out[i] and col_fwd_in[j] faces col_end[j] at the same height, and each
# lane's forward outputs sit just south of it on the east edge.
set slot_height [expr {$bank_height / 14.0}]
for {set slot 0} {$slot < 14} {incr slot} {
  set y [expr {$bank_top - $slot * $slot_height - 2.0}]
  if {$slot < 6} {
    set lane $slot
    set west row_in
    set east row_out
    set forward row_fwd_out
  } else {
    set lane [expr {$slot - 6}]
    set west col_fwd_in
    set east col_end
    set forward col_fwd_out
  }
  set bit 0
  foreach track [lane_tracks $y 14] {
    set name "\[[expr {14 * $lane + $bit}]\]"
    put_pin $west$name west $track
    put_pin $east$name east $track
    incr bit
  }
  set bit 0
  foreach track [lane_tracks [expr {$y - $lane_offset}] 14] {
    put_pin "$forward\[[expr {14 * $lane + $bit}]\]" east $track
    incr bit
  }
}

# every port placed
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

set out [open $reports/floorplan.txt w]
puts $out [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $out [format "south band %.2f um, bank rows %.2f to %.2f um" $south_band $bank_y $bank_top]
foreach bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set box [$bank getBBox]
  puts $out [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$bank getName] [$bank getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts $out [format "control pins %d from %.2f to %.2f um on the south edge" [llength $control] $start $end]
puts $out "Metal5 pin tracks between the banks' supply stripes: [llength $free_tracks]"
close $out
file delete $reports/utilization.txt $reports/scan_area.txt
report_utilization floorplan $macro_halo

save_stage 1_floorplan

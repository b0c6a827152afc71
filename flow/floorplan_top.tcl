# Top floorplan: partitions, event banks and pins

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set site [find_site CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# partitions by master, named u_part_nw and so on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_partition"} {
    if {![regexp {u_part_(nw|ne|sw|se)$} [$inst getName] -> quadrant]} {
      error "partition [$inst getName] has no quadrant in its name"
    }
    set partition($quadrant) $inst
  }
}
if {[array size partition] != 4} {
  error "expected the four partitions, found [array names partition]"
}
set master [$partition(nw) getMaster]
set part_width [microns [$master getWidth]]
set part_height [microns [$master getHeight]]

# outline
# Offsets snap down to the routing pitch across each edge (0.48 um in x,
# 0.42 um in y), so that the partitions' pins, mirrored or not, stay on the
# top's tracks and the channels stay within their limit.
set x_pitch [lindex [dict get $tracks Metal4] 0]
set y_pitch [lindex [dict get $tracks Metal5] 1]
set gap_x [snap_down $channel $x_pitch]
set gap_y [snap_down $centre_channel $y_pitch]
set west [expr {ceil($west_strip / $site_width) * $site_width}]
set east [expr {ceil($east_strip / $site_width) * $site_width}]
set die_width [expr {$west + 2 * $part_width + $gap_x + $east}]
set margin [snap_down $edge_margin $y_pitch]
set die_height [expr {2 * $margin + 2 * $part_height + $gap_y}]
if {abs($die_width / $die_height / $die_aspect - 1) > 0.02} {
  error [format "outline %.2f x %.2f um is %.4f:1, not within 2%% of %.2f:1" $die_width $die_height \
    [expr {$die_width / $die_height}] $die_aspect]
}
puts [format "outline %.2f x %.2f um (%.2f mm2), partitions %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $part_width $part_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach {layer steps} $tracks {
  lassign $steps x_step y_step
  make_tracks $layer -x_offset 0 -x_pitch $x_step -y_offset 0 -y_pitch $y_step
}

# NW and NE along the north edge, SW and SE mirrored along the south edge
set east_x [expr {$west + $part_width + $gap_x}]
set north_y [expr {$margin + $part_height + $gap_y}]
foreach {quadrant x y orient} [list \
    nw $west $north_y R0 \
    ne $east_x $north_y R0 \
    sw $west $margin MX \
    se $east_x $margin MX] {
  $partition($quadrant) setOrient $orient
  $partition($quadrant) setLocation [dbu $x] [dbu $y]
  $partition($quadrant) setPlacementStatus FIRM
}

# The partitions' scan_en pins get a branch of their own from the port. On the
# shared tree of the top's 1,925 scan flops the far partition (SE) missed its
# pin budget, which counts from a clock pin driven early by the partition's
# insertion delay.
set scan_enable [[$block findBTerm scan_en] getNet]
set partition_enable [odb::dbNet_create $block scan_en_partitions]
foreach quadrant {nw ne sw se} {
  set iterm [$partition($quadrant) findITerm scan_en]
  $iterm disconnect
  $iterm connect $partition_enable
}
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_en_partitions_buffer]
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm X] connect $partition_enable

# Event banks upright in two columns of the west strip, pins facing the logic
# between them: banks 0 and 1 in R90 at the west edge, banks 2 and 3 in R270
# beside the partitions. The AHB-Lite slave, event interface and sequencer take
# the gap between the north and south banks, by the centre channel.
set sram [[ord::get_db] findMaster $sram_master]
set bank_width [microns [$sram getHeight]]
set bank_height [microns [$sram getWidth]]
set column_x(0) [expr {ceil($core_margin_x / $site_width) * $site_width}]
set column_x(1) [snap_down [expr {$west - $macro_halo - $bank_width}] $site_width]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_height [microns [$core dy]]
set centre_y [expr {$margin + $part_height + $gap_y / 2.0}]
set bank_y(north) [expr {$core_bottom + round(($centre_y + $bank_gap / 2 - $core_bottom) / $row_height) * $row_height}]
set bank_y(south) [expr {$core_bottom + round(($centre_y - $bank_gap / 2 - $bank_height - $core_bottom) / $row_height) * $row_height}]
if {$bank_y(south) < $core_bottom || $bank_y(north) + $bank_height > $core_bottom + $core_height} {
  error "event banks at [format {%.2f and %.2f} $bank_y(south) $bank_y(north)] um leave the core"
}
set banks [sram_instances]
if {[llength $banks] != 4} {
  error "expected 4 event banks of $sram_master, found [llength $banks]"
}
foreach bank $banks {
  if {![regexp {u_bank_?([0-9]+)} [$bank getName] -> number]} {
    error "bank [$bank getName] has no bank number in its name"
  }
  set column [expr {$number / 2}]
  set side [expr {$number % 2 == 0 ? "north" : "south"}]
  $bank setOrient [expr {$column == 0 ? "R90" : "R270"}]
  $bank setLocation [dbu $column_x($column)] [dbu $bank_y($side)]
  $bank setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# The halo cut leaves no rows between the partitions and the north and south
# edges, so the front-end port buffers had to sit in the channel mouths and
# wire back along the edge. Each band gets rows from the west strip's banks to
# the east edge of the core, replacing the short rows in the channel mouth and
# the east strip, so that their rails join the east strip's grid.
set core_top [microns [$core yMax]]
set band_west [[$partition(nw) getBBox] xMin]
set band_sites [expr {([$core xMax] - $band_west) / [$site getWidth]}]
set north_low [expr {[microns [[$partition(nw) getBBox] yMax]] + $macro_halo}]
set south_high [expr {[microns [[$partition(sw) getBBox] yMin]] - $macro_halo}]
set band_rows 0
for {set y $core_bottom} {$y + $row_height <= $core_top + 1e-6} {set y [expr {$y + $row_height}]} {
  if {!($y >= $north_low - 1e-6 || $y + $row_height <= $south_high + 1e-6)} {
    continue
  }
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == [dbu $y] && $row_x >= $band_west} {
      odb::dbRow_destroy $row
    }
  }
  set parity [expr {round(($y - $core_bottom) / $row_height) % 2}]
  odb::dbRow_create $block band_row_$band_rows $site $band_west [dbu $y] \
    [expr {$parity == 0 ? "R0" : "MX"}] HORIZONTAL $band_sites [$site getWidth]
  incr band_rows
}
puts "floorplan: $band_rows rows in the front-end bands"

# Only the rows next to the partitions take cells in the margins.
set north_keep_out [expr {$core_bottom + ceil(($north_low - $core_bottom) / $row_height - 1e-6) * $row_height \
  + $port_buffer_rows * $row_height}]
set south_keep_out [expr {$core_bottom + floor(($south_high - $core_bottom) / $row_height + 1e-6) * $row_height \
  - $port_buffer_rows * $row_height}]
odb::dbBlockage_create $block [$core xMin] [dbu $north_keep_out] [$core xMax] [$core yMax]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [dbu $south_keep_out]
puts [format "floorplan: margins blocked below %.2f um and above %.2f um" $south_keep_out $north_keep_out]

# The channels stay plain: soft blockages keep the global placer's logic out
# of them, and leave them to repeaters.
set north_box [$partition(nw) getBBox]
set south_box [$partition(sw) getBBox]
set east_box [$partition(ne) getBBox]
foreach box [list \
    [list [$north_box xMin] [$south_box yMax] [$east_box xMax] [$north_box yMin]] \
    [list [$north_box xMax] [$south_box yMin] [$east_box xMin] [$north_box yMax]]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# Keep a band along the east partitions' pin edge free of cells. The 784
# bus-end pins sit about 2 um apart there, and their wires need room to fan
# out before they reach the crossbar's capture registers.
set escape_west [expr {[[$partition(ne) getBBox] xMax] + [dbu $macro_halo]}]
odb::dbBlockage_create $block $escape_west [[$partition(se) getBBox] yMin] \
  [expr {$escape_west + [dbu $pin_escape_band]}] [[$partition(ne) getBBox] yMax]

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

# Front-end pins straight over their partition's pins, north for NW and NE,
# south for the mirrored SW and SE
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^fe_(nw|ne|sw|se)_(.*)$} $name -> quadrant pin]} {
    continue
  }
  set iterm [$partition($quadrant) findITerm "fe_$pin"]
  if {$iterm eq "NULL"} {
    error "partition $quadrant has no pin fe_$pin"
  }
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  put_pin $name [expr {$quadrant in {nw ne} ? "north" : "south"}] $x
}

# AHB-Lite, event interface, clocks, resets and scan on the west edge, centred
# on the gap between the event banks
set west_pins {}
foreach pattern {clk clk_evt rst_n rst_evt_n scan_* evt_* ahb_*} {
  foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
    if {[string match $pattern $bterm] && $bterm ni $west_pins} {
      lappend west_pins $bterm
    }
  }
}
set start [expr {$die_height / 2.0 + ([llength $west_pins] - 1) * $west_pitch / 2.0}]
set index 0
foreach name $west_pins {
  put_pin $name west [snap [expr {$start - $index * $west_pitch}] 0.42]
  incr index
}

# Channels spread evenly along the east edge, over the span of the east
# partitions' bus-end pins, so that the output registers beside them spread
# along the strip with the crossbar.
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[string match ch_* [$bterm getName]]} {
    lappend east_pins [$bterm getName]
  }
}
set east_pins [lsort -dictionary $east_pins]
set low [expr {$margin + $east_pin_inset}]
set high [expr {$die_height - $margin - $east_pin_inset}]
set east_pitch [expr {($high - $low) / ([llength $east_pins] - 1)}]
set index 0
foreach name $east_pins {
  put_pin $name east [snap [expr {$low + $index * $east_pitch}] 0.42]
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

set out [open $reports/floorplan.txt w]
puts $out [format "die %.2f x %.2f um (%.3f mm2), channels %.2f um and %.2f um, edge margin %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $gap_x $gap_y $margin]
foreach inst [concat [lmap q {nw ne sw se} {set partition($q)}] [lsort $banks]] {
  set box [$inst getBBox]
  puts $out [format "%-32s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $out
file delete $reports/utilization.txt $reports/scan_area.txt
report_utilization floorplan $macro_halo

save_stage 1_floorplan

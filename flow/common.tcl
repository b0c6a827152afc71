# Shared set-up of every layout stage

set design $::env(DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $results $reports

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef

# The slow corner is the only one loaded up to placement. The stages from
# the clock tree on load timing_corners, which the settings may widen.
set corner slow
set timing_corners slow

# Cells are timed by the platform's Liberty, as sign-off times them. The
# platform's SRAM views give the read data's capacitance limit in farads where
# the unit is pF, so the SRAMs are read from the kit, whose views differ in
# that limit alone.
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set liberty(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_sram/${sram_master}_slow_1p08V_125C.lib]
set liberty(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_sram/${sram_master}_typ_1p20V_25C.lib]
set liberty(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_sram/${sram_master}_fast_1p32V_m55C.lib]

set threads 8
if {[info exists ::env(PNR_THREADS)]} {
  set threads $::env(PNR_THREADS)
}
set_thread_count $threads

# repair margins a level may leave out
set setup_margin 0.0
set hold_uncertainty 0.05

# steps that only a level with hardened partitions takes; off by default
set scan_order_by_side 0
set partition_buffer_cell {}
set partition_buffer_distance 0
set partition_antenna_cell {}
set bare_clock_buffer {}
set partition_clock_buffer {}
set partition_clock_buffers_max 0
set partition_clock_tolerance 0.05
set express_ports {}
set express_distance 1500.0
set express_group 400.0
set express_driver sg13g2_buf_16
set express_leaf_buffer sg13g2_buf_8
set net_layers {}
set route_layer_adjustment {}
set antenna_rounds 0
set routed_stage 7_route
set eco_setup_margin 0.0
set eco_hold_margin {}
# slew and load margin of the ECO's repair, in percent
set eco_design_margin 10
set eco_cap_margin 10
# A level may route only the nets that the repair touched, not every wire.
set eco_reroute_all 1
# Such a level may hold every other routed net meanwhile, as an ECO's change stage does.
set eco_hold_nets 0
set tree_registers {}
set tree_fanout 8
set tree_leaf_buffer sg13g2_buf_4
set tree_trunk_buffer sg13g2_buf_8
set route_calls 1

source $flow_dir/settings/$design.tcl

if {![info exists sram_hold_margin] && [info exists hold_margin]} {
  set sram_hold_margin $hold_margin
}

proc read_libraries {{corners {}}} {
  global tech_lef cell_lef sram_lef liberty corner extra_lefs extra_liberty loaded_corners
  if {[llength $corners] == 0} {
    set corners [list $corner]
  }
  set loaded_corners $corners
  read_lef $tech_lef
  # The kit's resistance of each cut, before the platform's RC settings
  # (setRC.tcl) lower it for the estimates
  global cut_resistance
  set cut_resistance {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set cut_resistance [$layer getName] [$layer getResistance]
    }
  }
  read_lef $cell_lef
  read_lef $sram_lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat $liberty($corners) $extra_liberty($corners)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [concat $liberty($name) $extra_liberty($name)] {
      read_liberty -corner $name $lib
    }
  }
}

# Global-route capacity cuts: a level may give the router other cuts than
# the placer, which spreads cells by them.
proc route_adjustments {} {
  global layer_adjustment route_layer_adjustment
  if {[llength $route_layer_adjustment] > 0} {
    return $route_layer_adjustment
  }
  return $layer_adjustment
}

# A stage hook holds options or commands of the router's own, when the build
# names a folder of hooks.
proc source_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
  }
}

proc load_stage {stage {corners {}}} {
  global results
  read_libraries $corners
  read_db $results/$stage.odb
  read_constraints
}

proc read_constraints {} {
  global platform
  read_sdc $::env(SDC)
  source $platform/setRC.tcl

  # 5% on-chip variation on cells and nets
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db] getDbuPerMicron])}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc sram_instances {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# Hold into the SRAMs is repaired with a wider margin than elsewhere. The
# difference stands as hold uncertainty on their clock pins during repairs
# alone, so that the port paths are not padded for it. The BIST pins are
# checked against A_BIST_CLK, which takes the same margin.
proc sram_hold_uncertainty {widen} {
  global hold_margin sram_hold_margin hold_uncertainty
  set clock_pins {}
  foreach bank [sram_instances] {
    lappend clock_pins [get_pins [$bank getName]/A_CLK] [get_pins [$bank getName]/A_BIST_CLK]
  }
  if {[llength $clock_pins] == 0} {
    return
  }
  set uncertainty $hold_uncertainty
  if {$widen} {
    set uncertainty [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}]
  }
  set_clock_uncertainty -hold $uncertainty $clock_pins
}

proc repair_hold {{margin {}}} {
  global hold_margin
  if {$margin eq ""} {
    set margin $hold_margin
  }
  sram_hold_uncertainty 1
  repair_timing -hold -hold_margin $margin
  sram_hold_uncertainty 0
}

proc drc_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Detailed routing, called again from its own wires while violations are left,
# up to route_calls times. A level that allows more than one call must end
# clean.
proc route_in_detail {report} {
  global route_calls
  detailed_route -output_drc $report -verbose 1
  for {set call 1} {$call < $route_calls && [drc_count $report] > 0} {incr call} {
    puts "detailed route: [drc_count $report] violations left, routing again"
    detailed_route -output_drc $report -verbose 1
  }
  if {$route_calls > 1 && [drc_count $report] > 0} {
    error "detailed route: [drc_count $report] violations left after $route_calls calls, see $report"
  }
}

# Standard-cell area with every flop counted as its scan twin, as the
# floorplan budget counts it.
proc scan_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Lower left corner for a cell of the given master just outside the edge of
# a block that holds the pin, step DBU away from it
proc beside_pin {iterm master step} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {set x [expr {[$box xMin] - $step - [$master getWidth]}]}
    1 {set x [expr {[$box xMax] + $step}]}
    2 {set y [expr {[$box yMin] - $step - [$master getHeight]}]}
    3 {set y [expr {[$box yMax] + $step}]}
  }
  return [list $x $y]
}

# hardened partitions, the SRAMs left out
proc partition_instances {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# Insertion delay inside a partition, midway between its min and max clock
# tree paths, at the slew that reaches its clock pin. The tables are read from
# the partition's timing view of each corner.
proc view_insertion {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_start [string first {pin("clk")} $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $pin_start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template row
    set head [string first "lu_table_template($template)" $text]
    regexp -start $head {index_1\s*\("([^"]*)"\)} $text -> index
    set index [split [string map {" " ""} $index] ,]
    set row [split [string map {" " ""} $row] ,]
    set value [lindex $row end]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      set low [lindex $index $i]
      set high [lindex $index [expr {$i + 1}]]
      if {$slew <= $high || $i == [llength $index] - 2} {
        set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
        set value [expr {[lindex $row $i] + $share * ([lindex $row [expr {$i + 1}]] - [lindex $row $i])}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# midway between the early and late rising arrival at a pin
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# Offset of a partition's registers from the mean arrival at the top's own
# registers, at one corner: the arrival at its clock pin plus the insertion
# delay that its timing view gives
proc partition_clock_offset {inst corner} {
  global extra_liberty
  set pin [get_pins [$inst getName]/clk]
  set inside [view_insertion [lindex $extra_liberty($corner) 0] [get_property $pin slew_max]]
  return [expr {[pin_arrival $pin $corner] + $inside - [mean_clock_arrival clk $corner]}]
}

# Buffers go in front of every partition's clock pin, the same number for
# each, while one more brings its registers nearer to the top's mean arrival
# at the first timing corner. The arguments update the parasitics after each
# insertion. Returns the number of buffers added at each pin.
proc balance_partition_clocks {args} {
  global timing_corners partition_clock_buffer partition_clock_buffers_max partition_clock_tolerance
  set corner [lindex $timing_corners 0]
  set last {}
  for {set added 0} {1} {incr added} {
    set offsets {}
    foreach inst [partition_instances] {
      lappend offsets [partition_clock_offset $inst $corner]
    }
    set offset [tcl::mathfunc::min {*}$offsets]
    puts [format "clock balance: %d buffers added at the partitions' clock pins, registers %+.3f to %+.3f ns from the top's mean (%s)" \
      $added $offset [tcl::mathfunc::max {*}$offsets] $corner]
    if {$offset >= -$partition_clock_tolerance || $added == $partition_clock_buffers_max
        || ($last ne "" && $offset > -($offset - $last) / 2.0)} {
      return $added
    }
    set last $offset
    foreach inst [partition_instances] {
      set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
      insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
        -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay
      [[$inst findITerm clk] getNet] setSigType CLOCK
    }
    {*}$args
  }
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# sg13g2_dfrbpq_1 has the twin sg13g2_sdfrbpq_1, and so on
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^sg13g2_df} $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $name sg13g2_s]]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Core area less the macros and their halos, clipped to the core
proc free_core_area {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set h [dbu $halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - $h, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $h, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $h, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $h, [$core yMax])}]
    set area [expr {$area - [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
  }
  return $area
}

# The scan netlist's area is kept from the swap, before repairs add cells.
proc report_utilization {stage halo} {
  global reports
  set free [free_core_area $halo]
  set scan_area [scan_cell_area]
  if {[file exists $reports/scan_area.txt]} {
    set file [open $reports/scan_area.txt]
    set scan_area [string trim [read $file]]
    close $file
  }
  set planned [expr {100.0 * $scan_area / $free}]
  set placed [expr {100.0 * [cell_area] / $free}]
  set line [format "%s: utilization %.1f%% (scan netlist) and %.1f%% (as placed) of %.0f um2 free core" \
    $stage $planned $placed $free]
  puts $line
  set out [open $reports/utilization.txt a]
  puts $out $line
  close $out
}

# The kit's extraction rules are nominal. Sign-off scales their capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, so each corner reads a
# copy of the SPEF with its capacitance unit scaled alike.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc extract_for_timing {spef} {
  global platform loaded_corners capacitance_scale cut_resistance
  # Extraction takes the kit's cut resistances, as sign-off does. With the
  # platform's tenfold lower ones, the flow read long buffered paths of the
  # top 0.2 ns better than sign-off.
  set estimated {}
  dict for {name ohms} $cut_resistance {
    set layer [[ord::get_db_tech] findLayer $name]
    dict set estimated $name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  dict for {name ohms} $estimated {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  set stem [file rootname $spef]
  foreach name $loaded_corners {
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($name) PF"]
    set file [open $stem.$name.spef w]
    puts -nonewline $file $scaled
    close $file
    if {[llength $loaded_corners] == 1} {
      read_spef $stem.$name.spef
    } else {
      read_spef -corner $name $stem.$name.spef
    }
  }
}

proc report_hold {stage} {
  global reports loaded_corners
  puts "$stage: hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.2f [sta::total_negative_slack -min]] ns"
  set out $reports/$stage.hold.txt
  report_checks -path_delay min -group_path_count 10 -format end > $out
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $out
  if {[llength $loaded_corners] > 1} {
    report_corners $stage
  }
}

# worst slack of each group at each loaded corner
proc report_corners {stage} {
  global loaded_corners reports
  set path $reports/$stage.corners.txt
  close [open $path w]
  foreach name $loaded_corners {
    foreach side {max min} {
      set file [open $path a]
      puts $file "== $stage, $name corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      close $file
      report_checks -path_delay $side -corner $name -format slack_only >> $path
    }
  }
  set file [open $path]
  puts [read $file]
  close $file
}

proc report_setup {stage} {
  global reports
  set out $reports/$stage.timing.txt
  puts "$stage: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.2f [sta::total_negative_slack -max]] ns"
  report_tns > $out
  report_wns >> $out
  report_worst_slack -max >> $out
  report_checks -path_delay max -group_path_count 20 -format end >> $out
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
}

# Supply wires and vias that occupy a layer, as {x1 y1 x2 y2 net bottom} in
# DBU, where bottom is a via's lower layer
proc supply_shapes {layer_name} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$layer_name ni $layers} {
            continue
          }
          set bottom [[$via getBottomLayer] getName]
        } else {
          if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
          }
          set bottom ""
        }
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName] $bottom]
      }
    }
  }
  return $shapes
}

# Every supply stripe of every SRAM must carry a via from the grid.
proc report_bank_supply {file} {
  set vias {}
  foreach shape [supply_shapes Metal4] {
    if {[lindex $shape 5] eq "Metal4"} {
      lappend vias $shape
    }
  }
  set out [open $file w]
  set missing 0
  foreach bank [sram_instances] {
    foreach iterm [$bank getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [[$iterm getNet] getName]
      set stripes 0
      set joined 0
      set count 0
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        incr stripes
        set hits 0
        foreach via $vias {
          lassign $via x1 y1 x2 y2 via_net
          if {$via_net eq $net && $x1 < [$box xMax] && $x2 > [$box xMin] \
              && $y1 < [$box yMax] && $y2 > [$box yMin]} {
            incr hits
          }
        }
        if {$hits > 0} {
          incr joined
        }
        incr count $hits
      }
      puts $out [format "%-40s %-10s %-4s stripes %3d joined %3d vias %4d" \
        [$bank getName] [[$iterm getMTerm] getName] $net $stripes $joined $count]
      if {$joined < $stripes} {
        incr missing
      }
    }
  }
  close $out
  if {$missing > 0} {
    error "$missing SRAM supply pins have stripes without a via to the grid, see $file"
  }
}

# Metal5 tracks left over each SRAM once the supply vias have landed, for the
# buses that cross it
proc report_bank_tracks {file} {
  global tracks crossing_wires
  set pitch [dbu [lindex [dict get $tracks Metal5] 1]]
  set keep_out [dbu [expr {0.21 + 0.1}]]
  set shapes [supply_shapes Metal5]
  set out [open $file w]
  puts $out "needed: $crossing_wires crossing wires"
  set short 0
  foreach bank [sram_instances] {
    set box [$bank getBBox]
    set blocked {}
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
        lappend blocked [list [expr {$y1 - $keep_out}] [expr {$y2 + $keep_out}]]
      }
    }
    set blocked [lsort -integer -index 0 $blocked]
    set total 0
    set free 0
    set first [expr {([$box yMin] + $pitch - 1) / $pitch * $pitch}]
    set index 0
    for {set y $first} {$y <= [$box yMax]} {incr y $pitch} {
      incr total
      while {$index < [llength $blocked] && [lindex $blocked $index 1] < $y} {
        incr index
      }
      set clear 1
      for {set i $index} {$i < [llength $blocked]} {incr i} {
        lassign [lindex $blocked $i] low high
        if {$low > $y} {
          break
        }
        if {$high >= $y} {
          set clear 0
          break
        }
      }
      incr free $clear
    }
    puts $out [format "%-40s Metal5 tracks %4d, free of supply vias %4d" [$bank getName] $total $free]
    if {$free < $crossing_wires} {
      incr short
    }
  }
  close $out
  if {$short > 0} {
    error "$short SRAMs have fewer free Metal5 tracks than $crossing_wires, see $file"
  }
}

# Worst setup and hold of the top's path groups that cross the margins and
# the west strip, at each loaded corner, and the event banks' read-data loads
proc report_path_groups {stage} {
  global reports
  set partitions [partition_instances]
  if {[llength $partitions] == 0} {
    return
  }
  set groups {}
  foreach inst $partitions {
    set name [$inst getName]
    if {![regexp {u_part_(nw|ne|sw|se)$} $name -> quadrant]} {
      continue
    }
    dict set groups "fe_${quadrant}_data in" [list -from [get_ports fe_${quadrant}_data*]]
    dict set groups "fe_${quadrant} gain and frame out" [list -to [get_ports "fe_${quadrant}_gain* fe_${quadrant}_frame"]]
  }
  set banks [get_cells -quiet u_event_map.u_bank_*.u_macro]
  set bank_inputs {}
  foreach pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {
    lappend bank_inputs {*}[get_pins -quiet u_event_map.u_bank_*.u_macro/$pin]
  }
  set bank_outputs [get_pins -quiet u_event_map.u_bank_*.u_macro/A_DOUT*]
  dict set groups "event bank address phase" [list -to $bank_inputs]
  dict set groups "read data to AHB-Lite" [list -through $bank_outputs -to [get_pins -quiet u_ahb_slave.hrdata_q*/D]]
  dict set groups "read data to preload" [list -through $bank_outputs -to [get_pins -quiet u_sequencer.cfg_data_q*/D]]
  set bus_ends {}
  foreach east {u_part_ne u_part_se} {
    foreach pattern {row_out* col_end* row_fwd_out* col_fwd_out*} {
      lappend bus_ends {*}[get_pins -quiet $east/$pattern]
    }
  }
  dict set groups "partitions to crossbar" [list -through $bus_ends]

  set out [open $reports/$stage.paths.txt w]
  puts $out [format "%-34s %-6s %9s %9s  %s" group corner setup hold "worst setup path"]
  foreach corner [sta::corners] {
    set corner_name [$corner name]
    dict for {name selection} $groups {
      set empty 0
      foreach {option objects} $selection {
        if {[llength $objects] == 0} {
          set empty 1
        }
      }
      if {$empty} {
        puts $out [format "%-34s %-6s %9s" $name $corner_name "no pins"]
        continue
      }
      set figures {}
      set path ""
      foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -corner $corner_name -group_path_count 1 {*}$selection]
        if {[llength $ends] == 0} {
          lappend figures "none"
          continue
        }
        set end [lindex $ends 0]
        lappend figures [format %.3f [expr {[$end slack] * 1e9}]]
        if {$side eq "max"} {
          set path [get_full_name [$end pin]]
        }
      }
      puts $out [format "%-34s %-6s %9s %9s  %s" $name $corner_name {*}$figures $path]
    }
  }

  set worst 0.0
  set worst_pin ""
  foreach pin $bank_outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    with_output_to_variable net_report {report_net -digits 5 [get_full_name $net]}
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
      error "no total capacitance for [get_full_name $net]"
    }
    set load [expr {1e3 * ($high eq "" ? $low : $high)}]
    if {$load > $worst} {
      set worst $load
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "event bank A_DOUT worst load %.2f fF at %s (%d pins)" $worst $worst_pin [llength $bank_outputs]]
  close $out
  puts "$stage: path groups in $reports/$stage.paths.txt"
}

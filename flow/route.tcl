# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 6_cts $timing_corners
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} [route_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[llength $net_layers] > 0} {
  source_hook global_route
}

# A partition's abstract leaves out the antenna area of some pins, and the
# kit's deck misses a net that only a higher metal joins to its driver. Every
# partition input and every gate that a partition drives gets a diode beside
# it before the nets are routed.
if {$partition_antenna_cell ne ""} {
  set diode_master [[ord::get_db] findMaster $partition_antenna_cell]
  set block [ord::get_db_block]
  set step [dbu [expr {$macro_halo + 1.0}]]
  set diodes 0
  foreach inst [partition_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        lappend places [beside_pin $iterm $diode_master $step]
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [[$load getInst] getLocation]
          }
        }
      }
      foreach place $places {
        set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
        [$diode findITerm A] connect $net
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
  puts "route: $diodes diodes at the partitions' pins"
  global_connect

  # Only the diodes move when they are legalized. In the crowded east strip
  # the legalizer moved the cells around them by 12% of the wire length, and
  # the crossbar's gated clocks arrived 0.3 ns later at the fast corner.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match partition_diode_* [$inst getName]]} {
      lappend held $inst
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

global_route -congestion_report_file $reports/7_route.congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes, rerouting only what it touched
# The diodes stay at the partitions' pins. Hold repair had moved some of them
# up to 190 um along the centre channel, and their nets then ran the channel's
# length and overflowed it.
set pinned_diodes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match partition_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend pinned_diodes $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental
foreach inst $pinned_diodes {
  $inst setPlacementStatus PLACED
}

# The port nets that placement held with their buffers may take diodes too,
# so they are released for the antenna repairs and held again after them.
set held_port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]
      && [llength [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]] == 1} {
    $net setDoNotTouch 0
    lappend held_port_nets $net
  }
}

repair_antennas -ratio_margin 30
check_antennas

route_in_detail $reports/7_route.drc.rpt
# The margin is lower here: at 30 the repair gave up on a tie net into a
# partition, which at 15 it moved to other layers.
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 15
  route_in_detail $reports/7_route.drc.rpt
}
set antenna_nets [check_antennas -report_file $reports/7_route.antenna.rpt]
foreach net $held_port_nets {
  $net setDoNotTouch 1
}
if {$antenna_rounds > 0 && $antenna_nets > 0} {
  error "route: $antenna_nets antenna violations left after $antenna_rounds repairs"
}
save_stage 7_route

extract_for_timing $results/7_route.spef
report_setup 7_route
report_path_groups 7_route
report_hold 7_route

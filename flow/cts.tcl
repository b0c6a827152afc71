# Clock tree, then setup and hold repair against the propagated clock

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place $timing_corners

set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

# Options of the tool's own, such as a bound on the tree's skew, come from a
# hook when the build names one.
set tree_options {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/cts.tcl]} {
  source $::env(PNR_HOOKS)/cts.tcl
}

if {$clock_buffer_distance ne ""} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}

# The Liberty's fanout limit of 8 binds the tree too, so leaves cluster by 8.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size {*}$tree_options
set_propagated_clock [all_clocks]

# The tree builder may leave a clock of a few registers without a tree. Such a
# clock gets one buffer at its port, which sign-off counts as a tree.
if {$bare_clock_buffer ne ""} {
  foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_property $clock sources]] {
      set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
      set bare 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock] || ![[[$iterm getInst] getMaster] isSequential]} {
          continue
        }
        set bare 1
      }
      if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $bare_clock_buffer -buffer_name [get_full_name $port]_root
        puts "clock tree: [get_full_name $port] had no tree and gets a buffer"
      }
    }
  }
}

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The tree should reach each partition's clock pin early by the partition's
# insertion delay, so that the partitions' registers and the top's share one
# mean arrival. The tree builder brings the pins in earlier than that.
if {$partition_clock_buffer ne ""} {
  estimate_parasitics -placement
  balance_partition_clocks estimate_parasitics -placement
}

# late clocks
# Registers that capture from a macro with a long access take their clock
# through extra buffers, so that the capture edge comes later. Each pattern's
# registers on one leaf net share one buffer a stage.
foreach {pattern stages} $late_clock_registers {
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set loads [dict create]
    foreach cell [get_cells $pattern] {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set net [[$inst findITerm CLK] getNet]
      dict lappend loads [$net getName] [get_full_name $cell]/CLK
    }
    set index 0
    dict for {net pins} $loads {
      set name late_clock_[regsub -all {[^A-Za-z0-9_]} [lindex [split $pattern .] 0] _]_${stage}_$index
      insert_buffer -buffer_cell $late_clock_buffer -load_pins [get_pins $pins] -buffer_name $name -net_name $name
      # The new net may take a suffix, so it is found from a load.
      set load [[ord::get_db_block] findInst [file dirname [lindex $pins 0]]]
      [[$load findITerm CLK] getNet] setSigType CLOCK
      incr index
    }
    puts "late clock: $pattern, stage $stage, [dict size $loads] buffers"
  }
}

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/6_cts.skew.txt

# Each SRAM is clocked at A_CLK and, for its BIST port, at A_BIST_CLK on the
# same net. Both pins must be leaves of the tree.
set out [open $reports/6_cts.sram_clocks.txt w]
foreach bank [sram_instances] {
  set arrivals {}
  foreach pin {A_CLK A_BIST_CLK} {
    set net [[$bank findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      error "[$bank getName]/$pin is not on a clock net"
    }
    lappend arrivals [pin_arrival [get_pins [$bank getName]/$pin] [lindex $timing_corners 0]]
  }
  puts $out [format "%-40s A_CLK %.3f ns, A_BIST_CLK %.3f ns (%s)" [$bank getName] {*}$arrivals [lindex $timing_corners 0]]
}
close $out
report_setup 6_cts
report_hold 6_cts
report_utilization clock_tree $macro_halo

source $flow_dir/spares.tcl
check_spares $spare_group

save_stage 6_cts

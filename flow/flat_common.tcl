# Flat design of the top and its four partitions, with parasitics, for the
# timing and clock reports

set corner $::env(CORNER)
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set out [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]/$run
file mkdir $out
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc need {path what} {
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
  return $path
}

# corner Liberty
# The corners' files are taken from the flow's set-up. That file also runs
# layout commands, so it is read in a child interpreter with those stubbed.
set setup [interp create]
$setup eval {proc set_thread_count {count} {}}
set ::env(DESIGN) mbf_top
set ::env(RESULTS) $out/setup
set ::env(PNR_DIR) $pnr_dir
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
if {[catch {$setup eval [list source flow/common.tcl]} message]} {
  fail "flow/common.tcl: $message"
}
if {![$setup eval [list info exists liberty($corner)]]} {
  fail "flow/common.tcl gives no Liberty for the $corner corner"
}
foreach lib [$setup eval [list set liberty($corner)]] {
  read_liberty [need $lib Liberty]
}
interp delete $setup

# netlists
set partition_netlist [need $pnr_dir/mbf_partition/8_final.v "partition netlist"]
set top_netlist $pnr_dir/mbf_top/8_final.v
if {[info exists ::env(TOP_NETLIST)]} {
  set top_netlist $::env(TOP_NETLIST)
}
need $top_netlist "top netlist"
puts "netlists: $partition_netlist, $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist

# Without this an unknown module becomes an empty box and times nothing.
set link_make_black_boxes 0
if {[catch {link_design mbf_top} message]} {
  fail "link: $message"
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail "$partition is not linked to the partition's netlist"
  }
}

# parasitics
# Sign-off's extraction is preferred. The flow's copy for the corner has its
# capacitance scaled as sign-off scales it, and its plain copy is nominal.
proc parasitics {level} {
  global pnr_dir signoff_dir corner
  set found [lsort [glob -nocomplain $signoff_dir/$level/parasitics/${corner}_*.spef]]
  if {[llength $found] == 1} {
    set spef [lindex $found 0]
    puts "parasitics of $level: sign-off extraction $spef"
    return $spef
  }
  if {[file readable $pnr_dir/$level/8_final.$corner.spef]} {
    set spef $pnr_dir/$level/8_final.$corner.spef
    puts "parasitics of $level: flow extraction $spef"
    return $spef
  }
  set spef [need $pnr_dir/$level/8_final.spef "parasitics of $level"]
  puts "parasitics of $level: flow extraction at nominal RC $spef"
  return $spef
}

if {[info exists ::env(TOP_SPEF)]} {
  set pattern [string map [list {{corner}} $corner] $::env(TOP_SPEF)]
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    fail "top parasitics $pattern: [llength $found] files"
  }
  set top_spef [need [lindex $found 0] "top parasitics"]
  puts "parasitics of mbf_top: given $top_spef"
} else {
  set top_spef [parasitics mbf_top]
}
set partition_spef [parasitics mbf_partition]
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# A driver without a load (the SRAMs' spare read bits) needs no parasitics.
# Any other unannotated driver fails the run above a few.
set unannotated_limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 5}]
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set loaded {}
set dangling 0
set file [open $out/annotation.rpt]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
close $file
puts "unannotated drivers: [llength $loaded] with loads, $dangling without"
if {[llength $loaded] > $unannotated_limit} {
  fail "[llength $loaded] loaded drivers without parasitics, more than $unannotated_limit (first: [lrange $loaded 0 4])"
}


# Clock arrival across the top and its four partitions, read flat

set run clock.$::env(CORNER)
set check "clock report"
source [file join [file dirname [info script]] flat_common.tcl]

# constraints
# The functional SDC defines both clocks. Its port budgets are not used here,
# only the clock network, which is propagated through the built tree.
set ::clock_tree_built 1
set sdc [need constraints/mbf_top.func.sdc "functional SDC"]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  fail "$sdc defines no clock clk"
}

# flops on clk, the SRAMs left out
set levels [concat mbf_top $partitions]
foreach level $levels {
  dict set arrivals $level {}
}
set list_file [open $out/arrivals.txt w]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival of clk at $name"
  }
  set level [lindex [split $name /] 0]
  if {$level ni $partitions} {
    set level mbf_top
  }
  dict lappend arrivals $level $arrival
  puts $list_file [format "%-10s %9.4f  %s" $level $arrival $name]
}
close $list_file

# clock pins
# A partition's clock pin is hierarchical and has no arrival of its own, so
# its arrival is taken at the pins that its clk net drives inside it, the
# root of its tree.
with_output_to_variable text [list report_arrival -digits 6 [get_ports clk]]
if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock_pin(mbf_top)]} {
  fail "no arrival of clk at its port"
}
foreach partition $partitions {
  set net [get_nets -quiet $partition/clk]
  if {[llength $net] != 1} {
    fail "$partition has no clk net"
  }
  set roots {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival of clk at [get_full_name $pin]"
    }
    lappend roots $arrival
  }
  if {[llength $roots] == 0} {
    fail "$partition/clk drives no cell"
  }
  set clock_pin($partition) [tcl::mathfunc::max {*}$roots]
}

# arrival at each level
set rows {}
lappend rows [format "clock clk, corner %s (late arrival of the rising edge, ns)" $corner]
lappend rows [format "%-10s %6s %9s %9s %9s %9s %9s %7s" level flops "clock pin" min mean max insertion skew]
set everything {}
foreach level $levels {
  set times [dict get $arrivals $level]
  if {[llength $times] == 0} {
    fail "$level has no flop on clk"
  }
  set min [tcl::mathfunc::min {*}$times]
  set max [tcl::mathfunc::max {*}$times]
  set mean($level) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend everything {*}$times
  lappend rows [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %7.3f" $level [llength $times] \
    $clock_pin($level) $min $mean($level) $max [expr {$mean($level) - $clock_pin($level)}] [expr {$max - $min}]]
}
lappend rows [format "%-10s %6d %9s %9.3f %9.3f %9.3f" "all" [llength $everything] "" \
  [tcl::mathfunc::min {*}$everything] [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}] \
  [tcl::mathfunc::max {*}$everything]]

# offset from the top's own flops
lappend rows ""
foreach partition $partitions {
  lappend rows [format "%-10s mean arrival %+7.3f ns from the top's own flops" $partition \
    [expr {$mean($partition) - $mean(mbf_top)}]]
}

# partitions that exchange sums
set skew_limit 0.15
set over 0
lappend rows ""
foreach {first second} {u_part_nw u_part_ne u_part_sw u_part_se u_part_nw u_part_sw u_part_ne u_part_se} {
  set skew [expr {abs($mean($first) - $mean($second))}]
  set verdict ok
  if {$skew > $skew_limit} {
    set verdict "over $skew_limit"
    incr over
  }
  lappend rows [format "%-10s %-10s skew of mean arrivals %6.3f ns  %s" $first $second $skew $verdict]
}

set summary [open $out/summary.txt w]
puts $summary [join $rows \n]
close $summary
puts [join $rows \n]
puts "arrivals: $out/arrivals.txt"

if {$over > 0} {
  puts "FAIL clock report: $over partition pairs over $skew_limit ns of skew at the $corner corner"
  exit 1
}
puts "PASS clock report: corner $corner"

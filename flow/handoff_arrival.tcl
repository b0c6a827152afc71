# Clock arrival at a level's registers for its handed-off constraints

proc fail {message} {
  puts "FAIL clock arrival: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing file: $path"
  }
  return $path
}

foreach lib $::env(LIBERTY) {
  read_liberty [need $lib]
}
read_verilog [need $::env(NETLIST)]
if {[catch {link_design $::env(LEVEL)} message]} {
  fail "link: $message"
}
read_spef [need $::env(SPEF)]

# The clocks, drivers, case analysis and derates, up to the point where the
# project's SDC measures the arrival.
if {[catch {read_sdc [need $::env(SDC)]} message]} {
  fail "$::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# late and early arrival of a rising clock edge at a pin, or {} where there is none
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 9 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $late $early]
  }
  return {}
}

set out [open $::env(OUT) w]
puts $out "clock\tmean\tlate\tearly\tregisters\treference"
foreach name $::env(CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    fail "no clock $name"
  }
  if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]] > 0} {
    fail "$name has falling-edge registers, which this script does not measure"
  }

  # Macros are not sinks of the tree, so they are left out of the mean.
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
      continue
    }
    set found [rise_arrival $pin $name]
    if {$found eq ""} {
      fail "no arrival of $name at [get_full_name $pin]"
    }
    lassign $found late early
    lappend registers [list [get_full_name $pin] $late $early [expr {($late + $early) / 2}]]
  }
  if {[llength $registers] == 0} {
    fail "$name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 3}]] / [llength $registers]}]

  # The budgets count from the register nearest the mean, the first by name
  # where several are equally near.
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap register $registers {
    list [expr {abs([lindex $register 3] - $mean)}] {*}$register
  }]]]
  lassign [lindex $ranked 0] offset reference late early
  puts $out [format "%s\t%.6f\t%.6f\t%.6f\t%d\t%s" $name $mean $late $early [llength $registers] $reference]
  puts [format "%s: mean %.4f ns over %d registers, at %s late %.4f and early %.4f" \
    $name $mean [llength $registers] $reference $late $early]
}
close $out

# Worst slack of one mode and corner from a level's hand-off files alone

proc fail {message} {
  puts "FAIL hand-off timing: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing file: $path"
  }
  return $path
}

foreach lib $::env(LIBERTY) {
  if {[catch {read_liberty [need $lib]} message]} {
    fail "$lib: $message"
  }
}
read_verilog [need $::env(NETLIST)]

# Without this an unknown cell becomes an empty box and times nothing.
set link_make_black_boxes 0
if {[catch {link_design $::env(LEVEL)} message]} {
  fail "link: $message"
}
if {[catch {read_spef [need $::env(SPEF)]} message]} {
  fail "$::env(SPEF): $message"
}
if {[catch {read_sdc [need $::env(SDC)]} message]} {
  fail "$::env(SDC): $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$::env(SDC) defines no clock"
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 4 > $::env(REPORT)
puts [format "slack setup %.6f hold %.6f" $setup $hold]

# Flat timing of the top with the four partitions read as their netlists

set mode $::env(MODE)
set run $mode.$::env(CORNER)
set check "flat timing"
source [file join [file dirname [info script]] flat_common.tcl]

# constraints
# The top's SDC measures its port budgets from the mean arrival at every
# register once the tree is built, here across all five blocks. A top from
# before its tree can be timed with ideal clocks (CLOCKS=ideal) to see the
# paths between partitions, without the top's unbuffered clock nets.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
# SDC_PREFIX picks the grade: constraints/mbf_top (8.0 ns) or
# constraints/mbf_top.grade_143 (7.0 ns)
set sdc_prefix [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "constraints/mbf_top"}]
set sdc $sdc_prefix.$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
# The functional mode is timed as sign-off times it, in mission operation
# with scan_en held low.
set sdcs [list $sdc]
if {$mode eq "func"} {
  lappend sdcs constraints/mbf_top.mission.sdc
}
foreach file $sdcs {
  need $file "SDC of mode $mode"
  if {[catch {read_sdc $file} message]} {
    fail "$file: $message"
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "mode $mode, corner $corner, clocks $clocks, constraints $sdcs"

# path groups that no single level sees
foreach {west east} {u_part_nw u_part_ne u_part_sw u_part_se} {
  dict set groups "$west to $east row and column ends" \
    [list -through [get_pins "$east/row_in* $east/col_fwd_in*"]]
}
foreach {from to} {u_part_nw u_part_sw u_part_sw u_part_nw u_part_ne u_part_se u_part_se u_part_ne} {
  dict set groups "$from to $to column join" [list -through [get_pins $to/col_part_in*]]
}
foreach east {u_part_ne u_part_se} {
  dict set groups "$east bus ends to crossbar" \
    [list -through [get_pins "$east/row_out* $east/col_end* $east/row_fwd_out* $east/col_fwd_out*"]]
}
foreach quadrant {nw ne sw se} {
  dict set groups "fe_${quadrant}_data to capture" [list -from [get_ports fe_${quadrant}_data*]]
  dict set groups "fe_${quadrant} gain and frame outputs" [list -to [get_ports "fe_${quadrant}_gain* fe_${quadrant}_frame"]]
}
dict set groups "rst_n to registers" [list -from [get_ports rst_n]]

# event banks, whose address phase and read data are not registered at the banks
set bank_cells u_event_map.u_bank_*.u_macro
set bank_inputs {}
foreach pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {
  lappend bank_inputs {*}[get_pins -quiet $bank_cells/$pin]
}
dict set groups "event bank address phase" [list -to $bank_inputs]
dict set groups "event bank read data to AHB-Lite" \
  [list -through [get_pins -quiet $bank_cells/A_DOUT*] -to [get_pins -quiet u_ahb_slave.hrdata_q*/D]]
dict set groups "event bank read data to preload" \
  [list -through [get_pins -quiet $bank_cells/A_DOUT*] -to [get_pins -quiet u_sequencer.cfg_data_q*/D]]
dict set groups "event bank read data to memory test compare" \
  [list -through [get_pins -quiet $bank_cells/A_DOUT*] -to [get_pins -quiet u_mbist.*/D]]

# path classes inside the partitions
dict set groups "delay bank address and write data" \
  [list -to [get_pins -quiet "u_part_*/u_delay_line.u_bank_*.u_macro/A_ADDR* u_part_*/u_delay_line.u_bank_*.u_macro/A_DIN* u_part_*/u_delay_line.u_bank_*.u_macro/A_MEN"]]
dict set groups "delay bank read data" [list -through [get_pins -quiet u_part_*/u_delay_line.u_bank_*.u_macro/A_DOUT*]]
dict set groups "fine delay" [list -to [get_pins -quiet u_part_*/g_fine*/D]]
dict set groups "tile step" [list -to [get_pins -quiet u_part_*/g_column*/D]]
dict set groups "column join inside a partition" [list -to [get_pins -quiet u_part_*/u_column_join.*/D]]
dict set groups "partition memory test compare" [list -to [get_pins -quiet u_part_*/u_mbist.miss*/D]]

# top path classes
dict set groups "crossbar to channel register" \
  [list -from [get_cells -quiet u_crossbar.*] -to [get_pins -quiet u_output.*/D]]
dict set groups "channel outputs" [list -to [get_ports ch_*]]
dict set groups "AHB-Lite inputs" [list -from [get_ports ahb_* -filter "direction == input"]]
dict set groups "AHB-Lite outputs" [list -to [get_ports ahb_* -filter "direction == output"]]
dict set groups "partition rst_n recovery" [list -through [get_pins u_part_*/rst_n]]
dict set groups "retimed reset recovery" [list -from [get_cells -quiet u_reset_retime.released*]]
dict set groups "clk to clk_evt bound" [list -from [get_clocks clk] -to [get_clocks clk_evt]]
dict set groups "clk_evt to clk bound" [list -from [get_clocks clk_evt] -to [get_clocks clk]]

# SWAPPED on the spares of a changed top: its next state, the read term into
# hrdata_q[4], and its scan links, once its clock is no longer tied
set flag [get_cells -quiet spare_5_flop_0]
if {$flag ne "" && ![string match spare_* [get_full_name [get_nets -of_objects [get_pins spare_5_flop_0/CLK]]]]} {
  dict set groups "SWAPPED next state" [list -to [get_pins spare_5_flop_0/D]]
  dict set groups "SWAPPED read term" [list -through [get_pins spare_5_nor2_0/A] -to [get_pins -quiet u_ahb_slave.hrdata_q\[4\]*/D]]
  dict set groups "read data into hrdata_q\[4\]" [list -through [get_pins spare_5_nor2_0/B]]
  dict set groups "SWAPPED scan links" [list -to [get_pins "spare_5_flop_0/SCD u_sequencer.ignored_q*/SCD"]]
  dict set groups "SWAPPED to its loads" [list -from [get_pins spare_5_flop_0/CLK]]
}

# {slack startpoint endpoint} of the worst path, or {} where there is none
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set pins [[$end path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
    set pins [lreverse $pins]
  }
  # The path begins on the clock network; name the first pin past it.
  set first [lindex $pins 0]
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      set first $pin
      break
    }
  }
  return [list [expr {[$end slack] * 1e9}] [get_full_name $first] [get_full_name [$end pin]]]
}

set report $out/paths.rpt
close [open $report w]
set rows {}
set negative 0

proc row {name side found} {
  global rows negative
  # A group without a path is left untimed, so it fails too.
  if {[llength $found] == 0} {
    lappend rows [format "%-42s %-5s %9s" $name $side "no path"]
    incr negative
    return
  }
  lassign $found slack from to
  if {$slack < 0} {
    incr negative
  }
  lappend rows [format "%-42s %-5s %9.3f  %s -> %s" $name $side $slack $from $to]
}

# whole design
lappend rows [format "%-42s %-5s %9.3f  TNS %.3f" "all endpoints" setup [sta::worst_slack -max] [sta::total_negative_slack -max]]
lappend rows [format "%-42s %-5s %9.3f  TNS %.3f" "all endpoints" hold [sta::worst_slack -min] [sta::total_negative_slack -min]]
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  incr negative
}
set async_pins [all_registers -async_pins]
row "asynchronous pins" recov [worst_path max -to $async_pins]
row "asynchronous pins" remov [worst_path min -to $async_pins]
report_checks -path_delay min_max -to $async_pins -format full_clock_expanded -digits 3 >> $report

dict for {name selection} $groups {
  foreach {option objects} $selection {
    if {[llength $objects] == 0} {
      fail "group '$name' matches no pin or port for $option"
    }
  }
  row $name setup [worst_path max {*}$selection]
  # A crossing bound has no hold check, which set_false_path -hold removes.
  if {![string match "* bound" $name]} {
    row $name hold [worst_path min {*}$selection]
  }
  set file [open $report a]
  puts $file "\n==== $name"
  close $file
  report_checks -path_delay min_max {*}$selection -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}

# read-data loads of the event banks against their Liberty limit
set dout_pins [get_pins -quiet $bank_cells/A_DOUT*]
if {[llength $dout_pins] == 0} {
  fail "no event bank A_DOUT pins"
}
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set bank_libs [glob -nocomplain $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[get_property [lindex [get_cells -quiet $bank_cells] 0] ref_name]_${corner}_*.lib]
if {[llength $bank_libs] != 1} {
  fail "no single event bank Liberty for the $corner corner ($bank_libs)"
}
set file [open [lindex $bank_libs 0]]
set text [read $file]
close $file
if {![regexp {bus\(A_DOUT\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> dout_limit]} {
  fail "no A_DOUT max_capacitance in [lindex $bank_libs 0]"
}
set dout_limit [expr {$dout_limit * 1e3}]
set worst_load -1
foreach pin $dout_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set net_report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
    fail "no total capacitance for [get_full_name $net]: $net_report"
  }
  set load [expr {1e3 * ($high eq "" ? $low : $high)}]
  if {$load > $worst_load} {
    set worst_load $load
    set worst_dout [get_full_name $pin]
  }
}
if {$worst_load < 0} {
  fail "no loaded event bank A_DOUT pin"
}
if {$worst_load > $dout_limit} {
  incr negative
}
lappend rows [format "%-42s %-5s %9.2f  fF at %s, limit %.1f fF, %d pins" "event bank A_DOUT loads" load \
  $worst_load $worst_dout $dout_limit [llength $dout_pins]]

set summary [open $out/summary.txt w]
puts $summary "flat timing, mode $mode, corner $corner, clocks $clocks (slack in ns)"
foreach line $rows {
  puts $summary $line
}
close $summary
set file [open $out/summary.txt]
puts [read $file]
close $file
puts "paths: $report"

if {$negative > 0} {
  puts "FAIL flat timing: negative slack or no path in $negative rows, mode $mode, corner $corner"
  exit 1
}
puts "PASS flat timing: mode $mode, corner $corner"

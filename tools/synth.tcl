# Synthesis of one level at the slow corner
# gatesyn tools/synth.tcl TOP OUT SDC THREADS RTL..

lassign $argv top out sdc threads
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

# libraries, the SRAM last
# Cells from the flow platform's Liberty, which layout and sign-off time with;
# the kit's own copy differs in 11 cells by up to 28%.
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# A hardened partition with its own timing view is read as a cell.
set partition_lib ""
if {[info exists env(PARTITION_LIB)]} {
  set partition_lib $env(PARTITION_LIB)
}
if {$top eq "mbf_top" && $partition_lib ne ""} {
  read_liberty $partition_lib
}

# wire estimates from the process
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/$sram.lef

# cells left to later steps
# Scan flops come with the scan swap after the floorplan, delay cells only with
# hold repair, and clock gates only where the RTL places them.
set_dont_use {
  sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}
unset_dont_use sg13g2_slgcp_1

# ties and port buffers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_2
set_layout_estimate -port_buffer sg13g2_buf_2

# registers as the RTL names them
# Constant and equal registers stay, so the sign-off comparison with the RTL
# can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
if {$top eq "mbf_top" && $partition_lib eq ""} {
  read_rtl -blackbox mbf_partition
}
read_rtl -top $top $sources

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the clock tree
# must not be taken off them as a latency from the clock port.
set_clock_latency 0.0 [all_clocks]

synthesize -stages $out/stages -removed $out/removed.tsv

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

# cell counts, with and without buffers
set cells [get_cells *]
set buffers [get_cells * -filter "is_buffer == true || is_inverter == true"]
set flops {}
foreach register [all_registers -edge_triggered -cells] {
  set kind [get_property $register ref_name]
  if {[string match sg13g2_*df* $kind]} {
    lappend flops $register
  }
}
set macros [get_cells * -filter "is_macro == true"]
set blocks {}
set area 0.0
foreach cell $cells {
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    lappend blocks $cell
  } else {
    set area [expr {$area + $cell_area}]
  }
}
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "cells_without_buffers [expr {[llength $cells] - [llength $buffers]}]"
puts $summary "buffers_and_inverters [llength $buffers]"
puts $summary "flops [llength $flops]"
puts $summary "macros [expr {[llength $macros] - [llength $blocks]}]"
puts $summary "hardened_blocks [llength $blocks]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $summary

write_register_record $out/registers.tsv
write_netlist $out/synth.v

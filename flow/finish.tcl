# Fill, supply connections and the final timing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $routed_stage $timing_corners
set_propagated_clock [all_clocks]

# Fill cells alone, since the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

source $flow_dir/spares.tcl
check_spares $spare_group

# Constant nets are driven by tie cells from synthesis and repair.
set undriven {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] == 0} {
    continue
  }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      break
    }
  }
  if {!$driven} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven] > 0} {
  error "[llength $undriven] nets have no driver: [lrange $undriven 0 9]"
}

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 8_final
write_verilog $results/8_final.v

extract_for_timing $results/8_final.spef
report_setup 8_final
report_path_groups 8_final
report_hold 8_final
report_utilization final $macro_halo

# Partition power grid: Metal1 rails, TopMetal1 straps as supply pins, banks
# joined from the straps

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Straps keep VDD at most 36.48 um apart, so one lies wholly within the 38.8 um
# of VDD! pins next to each bank's pin edge.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# The banks' Metal4 supply pins run east to west once upright, so every strap
# crosses them.
define_pdn_grid -name banks -macro -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary
add_pdn_connect -grid banks -layers [list Metal4 $strap_layer]

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.txt
}
report_bank_supply $reports/banks_supply.txt
report_bank_tracks $reports/banks_metal5.txt

save_stage 3_pdn

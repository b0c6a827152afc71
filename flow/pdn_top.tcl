# Top power grid: Metal1 rails and TopMetal1 straps in the strips and
# channels, TopMetal2 straps across the die as supply pins, joined to the
# partitions' TopMetal1 pins and to the event banks

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

# Each partition brings its own grid up to its TopMetal1 pins.
define_pdn_grid -name partitions -macro -cells mbf_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers [list $strap_layer $top_strap_layer]

# The upright banks' Metal4 pins run east to west, parallel to Metal5, so the
# TopMetal1 straps cross and join them, as in the partition.
define_pdn_grid -name banks -macro -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary
add_pdn_connect -grid banks -layers [list Metal4 $strap_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.txt
}
report_bank_supply $reports/banks_supply.txt

save_stage 3_pdn

# Partition, scan shift

create_clock -name clk -period 40.0 [get_ports clk]

# Every register shifts in this mode, which holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# the top's half period plus 1.0 ns of its wiring
set scan_budget 21.0

source [file join [file dirname [info script]] mbf_partition.common.sdc]

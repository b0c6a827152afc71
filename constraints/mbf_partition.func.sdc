# Partition, functional mode

create_clock -name clk -period 8.0 [get_ports clk]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# the top's 4.0 ns plus 1.0 ns of its wiring
set scan_budget 5.0

source [file join [file dirname [info script]] mbf_partition.common.sdc]

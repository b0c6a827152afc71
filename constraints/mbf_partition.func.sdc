# Partition, functional mode

# fabric period and the top's budgets of the 125 MHz grade (the specification's)
set fabric_period 8.0
set fe_budget 5.2
set ahb_budget 4.0

create_clock -name clk -period $fabric_period [get_ports clk]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# the top's scan budget (its AHB-Lite budget) plus 1.0 ns of its wiring
set scan_budget [expr {$ahb_budget + 1.0}]

source [file join [file dirname [info script]] mbf_partition.common.sdc]

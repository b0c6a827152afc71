# Partition, functional mode, for the block's timing views
# No driving cell is set, because the views would count it again in every arc,
# and the top's own drivers already time the paths into the block.

# fabric period and the top's budgets of the 125 MHz grade (the specification's)
set fabric_period 8.0
set fe_budget 5.2
set ahb_budget 4.0

create_clock -name clk -period $fabric_period [get_ports clk]

# the top's scan budget (its AHB-Lite budget) plus 1.0 ns of its wiring
set scan_budget [expr {$ahb_budget + 1.0}]

source [file join [file dirname [info script]] mbf_partition.common.sdc]

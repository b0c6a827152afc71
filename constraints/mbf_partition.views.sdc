# Partition, functional mode, for the block's timing views
# No driving cell is set, because the views would count it again in every arc,
# and the top's own drivers already time the paths into the block.

create_clock -name clk -period 8.0 [get_ports clk]

# the top's 4.0 ns plus 1.0 ns of its wiring
set scan_budget 5.0

source [file join [file dirname [info script]] mbf_partition.common.sdc]

# Partition constraints shared by every mode
#
# The mode's file sets, before it sources this one:
#   fabric_period  the fabric clock's period of the grade (8.0 or 7.0 ns)
#   fe_budget      the top's front-end budget, 65% of the period
#   ahb_budget     the top's AHB-Lite and reset budget, 50% of the period
#   scan_budget    the scan ports' input and output delay
# Each port budget below is derived from these and from fixed terms: a
# register's clock-to-pin time, the channels' wire and the skew between
# partitions, which do not scale with the period. Its values at 8.0 and at
# 7.0 ns are given with it.

# margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# loads of the top's wiring
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# front end (north edge)
# The partition keeps the top's whole budget (5.2 ns at 8.0, 4.55 ns at 7.0)
# because the top puts no register or logic on these paths, only a port
# buffer beside each pin and the wire straight across the margin from the
# die's pin. What the top spends there comes out of the partition's slack,
# which the partition's own timing does not show and flat timing does. The
# gain register sits at the pins, and the four capture registers by their
# banks, which the remaining 2.8 ns (2.45 ns at 7.0) reach.
set fe_inputs [get_ports fe_data*]
set fe_outputs [get_ports {fe_gain* fe_frame}]
set_input_delay {*}$outside -max $fe_budget $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max $fe_budget $fe_outputs
set_output_delay {*}$outside -min 0.0 $fe_outputs

# sums from the west neighbour (west edge)
# Its register reaches its east pin in 1.0 ns, the channel and the crossing of
# bank 0 take 0.4 ns, and 0.15 ns covers the skew between the two partitions.
# That makes 1.55 ns at either period and leaves 6.45 ns (5.45 ns at 7.0)
# for two additions, the break and the setup margins.
set west_inputs [get_ports {row_in* col_fwd_in*}]
set_input_delay {*}$outside -max 1.55 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# sums to the east neighbour (east edge)
# In the west partitions row_out and col_end feed the east partition's adders
# and forward registers, so they get 1.0 ns from register to pin, an output
# delay of the period less 1.0 ns (7.0 ns at 8.0, 6.0 ns at 7.0).
set east_outputs [get_ports {row_out* col_end*}]
set_output_delay {*}$outside -max [expr {$fabric_period - 1.0}] $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# bus ends to the crossbar (east edge)
# Only the crossbar reads the forward registers. The top keeps 2.0 ns for the
# east strip's wire and the capture register at either period, which leaves
# 6.0 ns (5.0 ns at 7.0) for up to 1.3 mm of wire inside the partition.
set crossbar_outputs [get_ports {row_fwd_out* col_fwd_out*}]
set_output_delay {*}$outside -max 2.0 $crossbar_outputs
set_output_delay {*}$outside -min 0.0 $crossbar_outputs

# column partial sums to and from the mirrored neighbour (south edge)
# The register reaches its pin in 1.0 ns, as on the east edge. With 0.1 ns
# across the 30 um channel and 0.15 ns of skew, col_part_in arrives at 1.25 ns
# at either period and leaves 6.75 ns (5.75 ns at 7.0) for the join addition.
set_output_delay {*}$outside -max [expr {$fabric_period - 1.0}] [get_ports col_part_out*]
set_output_delay {*}$outside -min 0.0 [get_ports col_part_out*]
set_input_delay {*}$outside -max 1.25 [get_ports col_part_in*]
set_input_delay {*}$outside -min 0.0 [get_ports col_part_in*]

# configuration and sync from the sequencer (south edge)
# Each input passes one register at the pin, which needs 2.0 ns. The top gets
# the rest of the period (6.0 ns at 8.0, 5.0 ns at 7.0) for the sequencer's
# register and the centre channel.
set config_inputs [get_ports {sync cfg_*}]
set_input_delay {*}$outside -max [expr {$fabric_period - 2.0}] $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# memory test to and from the top's test registers (south edge)
# The top's test registers reach these pins across the centre channel, as the
# sequencer reaches the configuration pins. Each input passes one register at
# its pin, which needs 2.0 ns, and the top gets the rest of the period (6.0
# ns at 8.0, 5.0 ns at 7.0). Each output leaves a register at its pin in 1.0
# ns, as on the east edge, and the top gets the period less 1.0 ns for the
# channel and its result registers.
# bist_start also opens the controller's clock gate in the same cycle, and that
# gate is clocked near the root of the tree, so it keeps 3.0 ns here at either
# period. The top's path to it left 3.35 ns of slack in release 1.2 (run R3).
set test_inputs [get_ports {bist_inject*}]
set test_outputs [get_ports {bist_done bist_miss*}]
set_input_delay {*}$outside -max [expr {$fabric_period - 2.0}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max [expr {$fabric_period - 3.0}] [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max [expr {$fabric_period - 1.0}] $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# reset (south edge)
# rst_n is released synchronously to clk, so recovery and removal are timed.
# It comes with the top's AHB-Lite budget and 1.0 ns of its wiring (5.0 ns at
# 8.0, 4.5 ns at 7.0), and keeps 3.0 ns (2.5 ns at 7.0) for its tree inside
# the partition.
set_input_delay {*}$outside -max [expr {$ahb_budget + 1.0}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan enable (south edge), on the scan budget
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# scan chain (south edge)
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

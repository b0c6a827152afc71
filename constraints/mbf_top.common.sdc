# Top-level constraints shared by every mode
#
# The mode's file sets, before it sources this one:
#   fabric_period  the fabric clock's period of the grade (8.0 or 7.0 ns)
#   fe_budget      front-end input and output delay, 65% of the period
#   ch_budget      channel output delay, 45% of the period
#   ahb_budget     AHB-Lite input and output delay, 50% of the period
#   scan_budget    scan chains' input and output delay
# The functional budgets stand in the shift mode too.

# margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set event [at_mean_arrival clk_evt]

# front end (north and south edges)
set fe_inputs [get_ports fe_*_data*]
set fe_outputs [get_ports {fe_*_gain* fe_*_frame}]
set_input_delay {*}$fabric -max $fe_budget $fe_inputs
set_input_delay {*}$fabric -min 0.0 $fe_inputs
set_output_delay {*}$fabric -max $fe_budget $fe_outputs
set_output_delay {*}$fabric -min 0.0 $fe_outputs

# channels (east edge)
set_output_delay {*}$fabric -max $ch_budget [get_ports ch_*]
set_output_delay {*}$fabric -min 0.0 [get_ports ch_*]

# AHB-Lite (west edge)
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# event interface on clk_evt (west edge)
set evt_inputs [get_ports {evt_trigger evt_index*}]
set_input_delay {*}$event -max 25.0 $evt_inputs
set_input_delay {*}$event -min 0.0 $evt_inputs
set_output_delay {*}$event -max 25.0 [get_ports evt_ready]
set_output_delay {*}$event -min 0.0 [get_ports evt_ready]

# reset (west edge)
# rst_n is released synchronously to clk, like HRESETn, and gets the AHB-Lite
# budget, so recovery and removal are timed.
set_input_delay {*}$fabric -max $ahb_budget [get_ports rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_n]

# scan enable (west edge)
# The tester changes scan_en on the shift clock, so it gets the shift mode's
# 20 ns in every mode.
set_input_delay {*}$fabric -max 20.0 [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_en]

# scan chains (west edge); chain 5 shifts the clk_evt registers
set fabric_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set fabric_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$fabric -max $scan_budget $fabric_scan_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_scan_inputs
set_output_delay {*}$fabric -max $scan_budget $fabric_scan_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_scan_outputs
set_input_delay {*}$event -max $scan_budget [get_ports {scan_in[5]}]
set_input_delay {*}$event -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$event -max $scan_budget [get_ports {scan_out[5]}]
set_output_delay {*}$event -min 0.0 [get_ports {scan_out[5]}]

# clk and clk_evt crossings
# The handshake crosses through two-stage synchronizers, and the held index and
# ready flag are read only after their request has been synchronized. One fabric
# period without the clock trees bounds every crossing path, so the held data
# settles before the request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_evt] $fabric_period
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_evt]
# the same bound from the event side
set_max_delay -ignore_clock_latency -from [get_clocks clk_evt] -to [get_clocks clk] $fabric_period
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks clk_evt] -to [get_clocks clk]
# scan_en also reaches the clk_evt registers of chain 5. The shift period
# bounds it there in place of the fabric period, which its 20 ns at the port
# alone would exceed: 20 ns are left for its tree.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_evt] 40.0

# fabric reset into the event domain
# rst_n also clears the event interface's fabric and request reset
# synchronizers (and in scan mode the clk_evt registers behind them) at once,
# and a two-stage synchronizer samples it as a level. Its release is
# resynchronized by two clk_evt stages, so the path needs a bound rather than
# recovery against clk_evt. Two fabric periods leave room for the rst_n tree.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_evt] [expr {2 * $fabric_period}]
# removal against clk_evt is meaningless behind the synchronizer
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk_evt]

# asynchronous event reset
# rst_evt_n reaches the event domain's reset synchronizer, and in scan mode
# every clk_evt register. One fabric period bounds its tree.
set_max_delay -ignore_clock_latency -from [get_ports rst_evt_n] $fabric_period
# its release is synchronized, so removal is not timed against the port
set_false_path -hold -from [get_ports rst_evt_n]

# Top level, scan shift

# fabric period and port budgets of the 125 MHz grade (the specification's)
set fabric_period 8.0
set fe_budget 5.2
set ch_budget 3.6
set ahb_budget 4.0

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name clk_evt -period 40.0 [get_ports clk_evt]

# scan_en is left free, so that its change between the last shift edge and
# the capture edge is timed at every scan-enable pin.
# The tester holds scan_mode high, so both resets come straight from their ports.
set_case_analysis 1 [get_ports scan_mode]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# half the shift period on each side of the chains
set scan_budget 20.0

source [file join [file dirname [info script]] mbf_top.common.sdc]

# Top level, functional mode

# fabric period and port budgets of the 125 MHz grade (the specification's)
set fabric_period 8.0
set fe_budget 5.2
set ch_budget 3.6
set ahb_budget 4.0

create_clock -name clk -period $fabric_period [get_ports clk]
create_clock -name clk_evt -period 50.0 [get_ports clk_evt]

# Mission mode never raises scan_mode, so the reset synchronizer drives the
# event domain's resets.
set_case_analysis 0 [get_ports scan_mode]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set scan_budget 4.0

source [file join [file dirname [info script]] mbf_top.common.sdc]

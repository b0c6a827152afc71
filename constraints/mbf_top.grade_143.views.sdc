# Top level, functional mode, for the hand-off timing views, 143 MHz grade
# No driving cell is set, because the views would count it again in every arc.

# fabric period and port budgets of the 143 MHz grade: 7.0 ns, and each
# fabric interface keeps its share of the period (front end 65%, channels
# 45%, AHB-Lite 50%)
set fabric_period 7.0
set fe_budget 4.55
set ch_budget 3.15
set ahb_budget 3.5

create_clock -name clk -period $fabric_period [get_ports clk]
create_clock -name clk_evt -period 50.0 [get_ports clk_evt]

# Mission mode never raises scan_mode, so the reset synchronizer drives the
# event domain's resets.
set_case_analysis 0 [get_ports scan_mode]

# the AHB-Lite budget, as the scan ports share the west edge
set scan_budget $ahb_budget

source [file join [file dirname [info script]] mbf_top.common.sdc]

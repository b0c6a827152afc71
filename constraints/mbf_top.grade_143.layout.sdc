# Top level, 143 MHz grade, as the layout flow times it
#
# One layout serves both grades and is built against the shorter period.

source [file join [file dirname [info script]] mbf_top.grade_143.func.sdc]

# scan enable at the shift clock
# The flow has one mode, so scan_en stays free in it and the shift paths get
# hold repair. Its change comes on the 40 ns shift clock, so its paths to the
# clk registers get five fabric periods after the port's 20 ns: 35 ns at
# 7.0 ns, tighter than the 40 ns that the shift mode of sign-off checks on
# the same paths.
set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk]

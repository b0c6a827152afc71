# Top level, functional mode as signed off: mission operation
#
# The layout flow reads mbf_top.func.sdc alone, with scan_en free, so it
# also closes the paths from scan_en at speed. Sign-off's functional mode
# adds this file.

# Mission mode holds scan_en low; it changes only in test, where the shift
# mode times it at 40 ns.
set_case_analysis 0 [get_ports scan_en]

# Top level, functional mode as signed off: mission operation
#
# The layout flow reads mbf_top.func.sdc alone, with scan_en free, so that
# the shift paths get hold repair; it also times the paths from scan_en at
# speed, an aim that no sign-off mode checks. Sign-off's functional mode adds
# this file.

# Mission mode holds scan_en low. It changes only in test, between shift and
# capture, and the shift mode holds it high, so no mode times its change.
set_case_analysis 0 [get_ports scan_en]

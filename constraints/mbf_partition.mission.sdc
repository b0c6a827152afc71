# Partition, functional mode as signed off: mission operation

# Mission mode holds scan_en low, as at the top. It changes only in test, on
# the shift clock, and the shift mode times that change.
set_case_analysis 0 [get_ports scan_en]

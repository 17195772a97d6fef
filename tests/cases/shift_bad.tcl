# ----------------------------------------------------------------------------
# shift_bad.tcl : shift run with the clock gates' test enables held
# ----------------------------------------------------------------------------
# expect: scan_clocks

# Sign-off's own shift constraint: no clock gate then passes an edge, and
# the registers behind the gates lose their clock.
set_case_analysis 1 [get_ports scan_en]

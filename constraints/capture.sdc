# ----------------------------------------------------------------------------
# capture.sdc : scan capture mode
# ----------------------------------------------------------------------------

# scan_en is free and timed against the test clock, because it falls after
# the last shift edge and rises after the capture edge. Every scan flop then
# has its scan and functional inputs timed, as in shift, on the same clock
# and budgets, so the two modes need no exception to tell them apart.

set constraint_dir [file dirname [info script]]
source $constraint_dir/common.sdc

# test_mode is static through a test (FRX integration notes, section 7), so
# the reset synchronizers stay bypassed and the tester drives every reset.
set_case_analysis 1 [get_ports test_mode]

source $constraint_dir/test.sdc

# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode
# ----------------------------------------------------------------------------

set constraint_dir [file dirname [info script]]
source $constraint_dir/common.sdc

# Scan shift on, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers bypassed, so the tester drives every reset.
set_case_analysis 1 [get_ports test_mode]

source $constraint_dir/test.sdc

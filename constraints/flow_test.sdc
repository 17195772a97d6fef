# ----------------------------------------------------------------------------
# flow_test.sdc : test clock for layout hold repair, test pins free
# ----------------------------------------------------------------------------

# With one clock on all three pins every crossing is a timed path, so hold
# between the trees is repaired here for both scan modes at once.

set constraint_dir [file dirname [info script]]
source $constraint_dir/common.sdc
source $constraint_dir/test.sdc

# ---------------------------------------------------------------- test pins
# scan_en and test_mode are left free, so that one scene times both scan
# modes and the switch of scan_en between them, whose hold is repaired on
# the scan_en tree.
# test_mode is static through a test (FRX integration notes, section 7) and
# every sign-off mode holds it by case analysis, so it needs no hold check.
set_false_path -hold -from [get_ports test_mode]

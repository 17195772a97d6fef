# ----------------------------------------------------------------------------
# flow_test.sdc : test clock for layout hold repair, test pins free
# ----------------------------------------------------------------------------

# With one clock on all three pins every crossing is a timed path, so hold
# between the trees is repaired here for both scan modes at once.

set constraint_dir [file dirname [info script]]
source $constraint_dir/common.sdc
source $constraint_dir/test.sdc

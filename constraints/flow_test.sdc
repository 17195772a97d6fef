# ----------------------------------------------------------------------------
# flow_test.sdc : test clock for layout hold repair, test pins free
# ----------------------------------------------------------------------------

# With one clock on all three pins every crossing is a timed path, so hold
# between the trees is repaired here for both scan modes at once.

set constraint_dir [file dirname [info script]]
source $constraint_dir/common.sdc
source $constraint_dir/test.sdc

# ---------------------------------------------------------------- test pins
# Layout leaves scan_en and test_mode free here, so that one scene times
# both scan modes. Sign-off holds both pins constant in each of its modes
# (func.sdc, shift.sdc, capture.sdc), so no mode that it signs off has a
# hold path from them, and a hold cell there serves nothing. The hold table
# checks in every mode and corner that sign-off times no hold path from
# these pins.
set_false_path -hold -from [get_ports {scan_en test_mode}]

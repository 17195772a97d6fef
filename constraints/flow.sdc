# ----------------------------------------------------------------------------
# flow.sdc : functional clocks for layout, test pins free
# ----------------------------------------------------------------------------

# scan_en and test_mode are left free. A clock gate whose test enable is held
# at 1 passes no edge in the timer, so with the pins held the gated registers
# would get no repair for shift.

set constraint_dir [file dirname [info script]]
source $constraint_dir/common.sdc
source $constraint_dir/functional.sdc

# ---------------------------------------------------------------- test pins
# The test clock times these pins in flow_test.sdc. Here they get a clock, so
# that every scan enable, clock gate and reset bypass is a constrained
# endpoint, and a bound of one core period in place of that timing.
set_input_delay -clock core 0.0 [get_ports {scan_en test_mode}]
# Test pins are static in functional use: bounded like the reset pins.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# test_mode selects the APB reset that gates apb_pready but never changes in
# functional use, so that path has no figure to meet. The bound above would
# hold it to the APB output budget instead.
set_false_path -from [get_ports test_mode] -to [get_ports apb_pready]
# Test pins are static in functional use, so they need no hold check.
set_false_path -hold -from [get_ports {scan_en test_mode}]

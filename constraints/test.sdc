# ----------------------------------------------------------------------------
# test.sdc : test clock and port budgets of the scan modes
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clock
# The tester drives one clock on all three pins, so every domain pair is
# synchronous and every crossing is a timed path.
create_clock -name test -period 10000.0 [get_ports {clk_core clk_rx clk_apb}]

set_clock_uncertainty -setup 300.0 [get_clocks test]
set_clock_uncertainty -hold  8.0   [get_clocks test]

# ---------------------------------------------------------------- ports
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set test_edge    [at_mean_arrival test]
set test_inputs  [all_inputs -no_clocks]
set test_outputs [all_outputs]
set_input_delay  {*}$test_edge -max 4000.0 $test_inputs
set_input_delay  {*}$test_edge -min 0.0    $test_inputs
set_output_delay {*}$test_edge -max 4000.0 $test_outputs
set_output_delay {*}$test_edge -min 0.0    $test_outputs

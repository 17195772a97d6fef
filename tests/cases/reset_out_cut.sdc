# ----------------------------------------------------------------------------
# reset_out_cut.sdc : functional mode, reset bound of apb_pready without -probe
# ----------------------------------------------------------------------------
# expect: clocked port
# The bound to the port driver's output, written as a plain endpoint, ends
# every path at that pin, the clocked path to apb_pready among them.

source constraints/func.sdc
unset_path_exceptions -from [get_ports rst_apb_n] -to $ready_driver
set_max_delay 500.0 -ignore_clock_latency -from [get_ports rst_apb_n] -to $ready_driver

# ----------------------------------------------------------------------------
# functional.sdc : core, rx and APB clocks and their ports
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
create_clock -name core -period 888.9   [get_ports clk_core]
create_clock -name rx   -period 1000.0  [get_ports clk_rx]
create_clock -name apb  -period 10000.0 [get_ports clk_apb]

set_clock_uncertainty -setup 26.67 [get_clocks core]
set_clock_uncertainty -setup 30.0  [get_clocks rx]
set_clock_uncertainty -setup 300.0 [get_clocks apb]
set_clock_uncertainty -hold  8.0   [get_clocks {core rx apb}]

# ---------------------------------------------------------------- ports
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Flit input
set rx_edge     [at_mean_arrival rx]
set flit_inputs [get_ports rx_*]
set_input_delay {*}$rx_edge -max 450.0 $flit_inputs
set_input_delay {*}$rx_edge -min 30.0  $flit_inputs

# Fabric streams
set core_edge      [at_mean_arrival core]
set fabric_ready   [get_ports {fab_hdr_ready fab_dat_ready}]
set fabric_outputs [get_ports {fab_hdr[*] fab_hdr_valid fab_dat[*] fab_dat_valid fab_dat_sop fab_dat_eop fab_dat_dwen[*]}]
set_input_delay  {*}$core_edge -max 480.0 $fabric_ready
set_input_delay  {*}$core_edge -min 20.0  $fabric_ready
set_output_delay {*}$core_edge -max 400.0 $fabric_outputs
set_output_delay {*}$core_edge -min 20.0  $fabric_outputs

# Transmit layer
set transmit_outputs [get_ports tx_*]
set_output_delay {*}$core_edge -max 320.0 $transmit_outputs
set_output_delay {*}$core_edge -min 20.0  $transmit_outputs

# APB
set apb_edge    [at_mean_arrival apb]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 4500.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0    $apb_inputs
set_output_delay {*}$apb_edge -max 4500.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0    $apb_outputs

# ---------------------------------------------------------------- resets
# The reset pins are asynchronous. Each is bounded to one core period on its
# way to the reset synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
# The synchronizers release the reset, so the pins need no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]

# The reset state reaches apb_pready and the valid outputs through the
# asynchronous clear of each synchronizer. The timer leaves preset and clear
# arcs out unless told, and would then time only the bypass path of test mode.
set sta_preset_clear_arcs_enabled 1

# apb_pready must be low at every APB edge 5000 ps or more after rst_apb_n
# falls (FRX integration notes, section 6). The APB output budget takes
# 4500 ps of that and leaves the block 500 ps, from the pin to the output of
# apb_pready's port driver, whose delay holds the port's load. Synthesis
# reads this file before it has built that driver, says so by
# sdc_before_mapping, and leaves the path to the layout.
if {![info exists sdc_before_mapping]} {
    set ready_driver [get_pins -of_objects [get_nets apb_pready] -filter "direction == output"]
    # As a probe, the driver's output is an endpoint of the bound and still
    # passes the clocked paths from the APB registers to the port.
    set_max_delay 500.0 -probe -ignore_clock_latency -from [get_ports rst_apb_n] -to $ready_driver
}
# The bound above times this path up to the port's driver. At the port, the
# reset pins' bound of one core period would have the APB output budget taken
# off it, which no path can meet.
set_false_path -from [get_ports rst_apb_n] -to [get_ports apb_pready]

# ---------------------------------------------------------------- scan ports
# The tester holds the scan ports still in functional mode, and only the test
# clock shifts the chains. The ports carry no path until layout stitches the
# chains, so this waits for the scan inputs to have loads.
set chain_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]
if {[llength $chain_loads] > 0} {
    # Scan inputs are held, which cuts the scan pins of the chain heads.
    set_case_analysis 0 [get_ports scan_in*]
    # Scan outputs show the chain tails, which may lie in any of the three
    # domains, so they are bounded as the reset pins are.
    set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out*]
    # Scan outputs are not sampled in functional mode, so they need no hold check.
    set_false_path -hold -to [get_ports scan_out*]
}

# ---------------------------------------------------------------- crossings
# The three clocks are asynchronous. Every path between them ends in a
# synchronizer or in a word that a synchronized pointer or handshake qualifies.
# Each is bounded to one core period, so a word always lands ahead of the
# flag that releases it, and none has a hold check. No functional path joins
# rx and apb. The one scan hop between them, from the apb chain through a
# lockup latch into an rx register, keeps its setup and hold checks.

# rx to core: FIFO Gray write pointer, FIFO words, rx flush state.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx] -to [get_clocks core]
# rx to core: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks rx] -to [get_clocks core]

# core to rx: core flush state of the FIFO.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core] -to [get_clocks rx]
# core to rx: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks core] -to [get_clocks rx]

# apb to core: register request toggle, its held address and data, APB reset state.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks apb] -to [get_clocks core]
# apb to core: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks apb] -to [get_clocks core]

# core to apb: acknowledge toggle, its held read data, core reset state.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core] -to [get_clocks apb]
# core to apb: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks core] -to [get_clocks apb]

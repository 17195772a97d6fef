# frx: flit receive and selective-NAK reorder block, limits of the specification

kind  = "block"
kit   = "asap7"
cells = 100000                     # twice the estimate of about 50,000 cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[timing]
max_delay_ns = 0.8889              # crossings and asynchronous inputs, one core period

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core"
modes          = ["func"]
period_ns      = 0.8889            # 1.125 GHz
uncertainty_ns = [0.008, 0.02667]  # hold 8 ps, setup 3% of the period

[[timing.clock]]
name           = "rx"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "apb"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "test"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------- functional ports
[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.030, 0.450]

[[timing.port]]
name     = ["fab_hdr_ready", "fab_dat_ready"]
modes    = ["func"]
input_ns = [0.020, 0.480]

[[timing.port]]
name      = "fab_*"
modes     = ["func"]
output_ns = [0.020, 0.400]

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
output_ns = [0.020, 0.320]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- test ports
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- layout
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128    = 4.0
macro_mw.fakeregfile_128x64 = 2.5

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_cycles_per_flit"   # backlog drain under line-rate input
max    = 4.0

[[goal]]
figure = "bench_release_latency_cycles"
max    = 20

# Outline of the frozen netlist at 54% starting utilization: 289.3 x 144.7 um
[[goal]]
figure = "die_area_um2"
max    = 41873

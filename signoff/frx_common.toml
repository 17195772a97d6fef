# ----------------------------------------------------------------------------
# frx_common.toml : modes, macros, scan and crossings of every frx layout
# ----------------------------------------------------------------------------
# Release 1.3 (frx.toml) and its metal-only change (frx_eco.toml) both
# include this file, since sign-off's includes add up and none overrides
# another.

# ---------------------------------------------------------------- modes
# Each mode file reads the port drive and derates, holds the test pins, then
# creates its clocks and port budgets.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ---------------------------------------------------------------- macros
# The kit's header-queue model has the wrong ports, so both macros use the
# project's own models.

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ---------------------------------------------------------------- structure
# A chain that changes clock domain passes a lockup latch.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each lockup latch holds the last bit of one domain for half a cycle where a scan chain enters another domain"

# The widest register, NAK_INTERVAL, holds 16 bits, and a write to a counter
# clears it whatever the data.
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register takes write data above bit 15"

# ---------------------------------------------------------------- crossings
# In the test modes one clock drives all three domains and the reset pins
# are timed inputs, so the entries that name a reset pin hold in func only.

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.wr_gray", "u_cdc_fifo.rx_busy", "u_cdc_fifo.core_busy",
          "u_apb_regs.req_toggle", "u_apb_regs.nak_toggle", "u_apb_regs.ack_toggle",
          "u_apb_regs.nak_stale"]
reason = "Gray write pointer and flush states of the beat FIFO, and the toggles of the APB request and acknowledge handshakes"

[[crossing]]
scheme = "reset"
from   = ["u_clocking.u_core_reset_sync.stage2_n", "u_clocking.u_apb_reset_sync.stage2_n"]
reason = "the reset state of core and apb reaches the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rx_n", "rst_apb_n"]
to     = ["u_clocking.u_core_reset_sync.stage1_n", "u_clocking.u_core_reset_sync.stage2_n",
          "u_clocking.u_rx_reset_sync.stage1_n", "u_clocking.u_rx_reset_sync.stage2_n",
          "u_clocking.u_apb_reset_sync.stage1_n", "u_clocking.u_apb_reset_sync.stage2_n"]
modes  = ["func"]
reason = "each reset pin clears the reset synchronizer of its domain at once, and the synchronizer releases it two clock edges later"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "the assertion passes the clear of the reset synchronizer to registers with a synchronous reset, which is held for two edges after release, so an assertion near an edge delays their reset by one cycle at most"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fifo.entry[*].word"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.req_register", "u_apb_regs.req_write", "u_apb_regs.nak_send"]
reason = "APB request held from its toggle to the acknowledge, and taken in core when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.resp_data", "u_apb_regs.resp_error"]
reason = "core response held until the acknowledge toggle, synchronized into apb, takes it"

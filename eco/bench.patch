# ----------------------------------------------------------------------------
# bench.patch : release 1.3.1 model, cases and read-only register run
# ----------------------------------------------------------------------------
--- a/model/refmodel/stimulus.py
+++ b/model/refmodel/stimulus.py
@@ -46,14 +46,16 @@
 APB_ANY_END = 7
 APB_IDLE = 8
 APB_CORE_RESET = 9
+APB_CROSSING = 10
 
 REG_ID = 0x000
 REG_NAK_INTERVAL = 0x004
 REG_STATUS = 0x100
-ID_VALUE = 0x46525801
+ID_VALUE = 0x46525802
 NAK_INTERVAL_RESET = 0x400
 COUNTER_ADDR = dict(COUNTERS)
 MAPPED = {REG_ID, REG_NAK_INTERVAL, REG_STATUS} | set(COUNTER_ADDR.values())
+READ_ONLY = {REG_ID, REG_STATUS}
 
 NONE14 = 0x3FFF
 NONE20 = 0xFFFFF
@@ -271,16 +273,21 @@
             self.rx.core_reset()
             self.tlp_base = 0
 
-    def apb_reset(self, cycles, abort_addr=None):
+    def apb_reset(self, cycles, abort_addr=None, write=False):
         if abort_addr is None:
             self.apb_op(0, kind=APB_RESET_ONLY, param=cycles, wait=False)
         else:
-            self.apb_op(abort_addr, kind=APB_RESET_ABORT, param=cycles, wait=False)
+            self.apb_op(abort_addr, write=write, kind=APB_RESET_ABORT, param=cycles,
+                        wait=False)
 
-    def apb_core_reset(self, addr, cycles, expect=None):
+    def apb_core_reset(self, addr, cycles, expect=None, write=False, data=0):
         """A core access whose setup phase is followed at once by a core reset."""
-        self.apb_op(addr, data=expect or 0, check=expect is not None, kind=APB_CORE_RESET,
-                    param=cycles, wait=False)
+        if write:
+            self.apb_op(addr, write=True, data=data, kind=APB_CORE_RESET, param=cycles,
+                        wait=False)
+        else:
+            self.apb_op(addr, data=expect or 0, check=expect is not None,
+                        kind=APB_CORE_RESET, param=cycles, wait=False)
         self.rx.core_reset()
         self.tlp_base = 0
 
@@ -308,7 +315,7 @@
     def apb_op(self, addr, write=False, data=0, mask=0xFFFFFFFF, check=False,
                err=None, at_once=None, kind=APB_PLAIN, param=0, wait=True):
         if err is None:
-            err = addr not in MAPPED
+            err = addr not in MAPPED or (write and addr in READ_ONLY)
         if at_once is None:
             at_once = addr < 0x100 or addr not in MAPPED
         value = addr | (int(write) << 12) | (int(err) << 13) | (int(at_once) << 14)
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -12,7 +12,8 @@
 
 from refmodel.flit import (Dlp, TYPE_NOP, TYPE_PAYLOAD, TYPE_RESERVED,  # noqa: E402
                            build_flit)
-from refmodel.stimulus import (APB_ANY_END, APB_CLEAR_RACE, APB_RACE_READ, CORE,  # noqa: E402
+from refmodel.stimulus import (APB_ANY_END, APB_CLEAR_RACE, APB_CROSSING,  # noqa: E402
+                               APB_RACE_READ, CORE,
                                COUNTER_ADDR, ID_VALUE, NAK_INTERVAL_RESET,
                                READY_HIGH, READY_LOW, READY_RANDOM, REG_ID,
                                REG_NAK_INTERVAL, REG_STATUS, RX, Script)
@@ -815,6 +816,116 @@
     return script
 
 
+# ---------------------------------------------------------------- read-only registers
+def readonly():
+    script = new_script("readonly", 19, 40)
+    rng = script.rng
+
+    script.phase("refused writes with the link idle")
+    script.apb_read(REG_ID, expect=ID_VALUE)
+    script.apb_write(REG_NAK_INTERVAL, 0x1234)
+    for data in (0, 0xFFFFFFFF, rng.getrandbits(32)):
+        script.apb_write(REG_ID, data)
+        script.apb_read(REG_ID, expect=ID_VALUE)
+    script.apb_write(REG_STATUS, 0xFFFFFFFF, kind=APB_CROSSING)
+    script.apb_read(REG_STATUS, expect=0)
+
+    # Queued back to back, so that each answer follows a refused write at once
+    # and a stale error would show.
+    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
+    script.apb_read(REG_STATUS, expect=0, wait=False)
+    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
+    script.apb_read(REG_NAK_INTERVAL, expect=0x1234, mask=0xFFFF, wait=False)
+    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
+    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], expect=0, wait=False)
+    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
+    script.apb_write(REG_NAK_INTERVAL, NAK_INTERVAL_RESET, wait=False)
+    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
+    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
+    script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET, mask=0xFFFF, wait=False)
+    script.apb_wait()
+
+    script.phase("refused writes among traffic")
+    link_start(script)
+    flits(script, 4)
+    for _ in range(3):
+        script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
+        script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
+        script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
+        script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET, mask=0xFFFF, wait=False)
+        flits(script, 10, gap=8)
+    script.apb_wait()
+    finish_tlp(script)
+    script.drain()
+    script.idle(100)
+    script.check_counters()
+    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
+    script.clear_counter("FLITS_GOOD")
+    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], expect=0)
+    script.apb_wait()
+
+    script.phase("core reset met by a write to STATUS, writes during it and after")
+    script.apb_core_reset(REG_STATUS, 400, write=True, data=rng.getrandbits(32))
+    script.idle(60)
+    script.apb_write(REG_STATUS, rng.getrandbits(32), at_once=True)
+    script.apb_write(REG_ID, rng.getrandbits(32))
+    script.apb_read(REG_STATUS, err=True, at_once=True)
+    script.apb_read(REG_ID, expect=ID_VALUE)
+    script.apb_wait()
+    script.wait_reset(CORE)
+
+    # The first write can still meet the reset as the APB side sees it, and
+    # is refused either way.
+    script.apb_write(REG_STATUS, rng.getrandbits(32), wait=False)
+    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
+    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
+    script.apb_read(REG_STATUS, expect=0, wait=False)
+    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
+    script.apb_read(REG_STATUS, expect=0, wait=False)
+    script.apb_wait()
+    link_start(script, seq=300)
+    flits(script, 6)
+    script.drain()
+    script.idle(100)
+    script.apb_read(REG_STATUS, expect=script.status_value())
+
+    script.phase("APB reset in mid-traffic after a write to ID, STATUS written after")
+    script.apb_write(REG_NAK_INTERVAL, 0x321)
+    script.apb_reset(5, abort_addr=REG_ID, write=True)
+    script.apb_write(REG_STATUS, rng.getrandbits(32), wait=False)
+    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
+    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
+    script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET, mask=0xFFFF, wait=False)
+    flits(script, 12, gap=4)
+    script.apb_wait()
+    script.drain()
+    script.idle(100)
+    script.apb_read(REG_STATUS, expect=script.status_value())
+
+    script.phase("APB reset during a write to STATUS, ID written after")
+    script.apb_reset(5, abort_addr=REG_STATUS, write=True)
+    script.apb_write(REG_ID, rng.getrandbits(32), at_once=False, wait=False)
+    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
+    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
+    script.apb_read(REG_STATUS, expect=script.status_value(), wait=False)
+    script.apb_wait()
+
+    script.phase("rx reset with writes to ID and STATUS")
+    script.reset(RX, 100, wait=False)
+    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
+    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
+    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
+    script.apb_read(REG_STATUS, expect=script.status_value(), wait=False)
+    script.wait_reset(RX)
+    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
+    script.idle(10)
+    script.apb_wait()
+    flits(script, 6)
+
+    end_run(script)
+    return script
+
+
 RUNS = {
     "workload": workload,
     "errors": errors,
@@ -824,6 +935,7 @@
     "apb": apb,
     "testmode": testmode,
     "random": random_mix,
+    "readonly": readonly,
 }
 
 
--- a/tb/frx_tb.sv
+++ b/tb/frx_tb.sv
@@ -43,6 +43,7 @@
   localparam APB_ANY_END     = 4'd7;
   localparam APB_IDLE        = 4'd8;
   localparam APB_CORE_RESET  = 4'd9;
+  localparam APB_CROSSING    = 4'd10;
 
   localparam NONE14 = 14'h3FFF;
   localparam NONE20 = 20'hFFFFF;
@@ -264,7 +265,7 @@
     lfsr = 32'h9E3779B9 ^ seed;
     if (lfsr == 0) lfsr = 1;
 
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/src/tests/cases/", test_name, "/"};
     if (test_name == "shift") begin
       shift_plan();
     end else begin
@@ -1024,10 +1025,15 @@
         if (at_once && waits != 1) begin
           fail($sformatf("APB access to %h took %0d access cycles, expected to complete at once", addr, waits));
         end
+        if (kind == APB_CROSSING && waits < 2) begin
+          fail($sformatf("APB access to %h complete at once, expected an answer from the core", addr));
+        end
         if (!write && slverr === 1'b1 && rdata !== 32'd0) begin
           fail($sformatf("APB read %h ended with pslverr and read data %h, not 0", addr, rdata));
         end
-        if (kind == APB_ANY_END || kind == APB_CORE_RESET) begin
+        // An access that a core reset meets is refused if the core would
+        // refuse it too, so an error expected of it is still checked.
+        if (kind == APB_ANY_END || (kind == APB_CORE_RESET && !expect_err)) begin
           // either outcome is allowed; completing at all is the check
         end else if (slverr !== expect_err) begin
           fail($sformatf("APB %s %h: pslverr %b, expected %b", write ? "write" : "read", addr, slverr, expect_err));

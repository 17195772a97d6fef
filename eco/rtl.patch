# ----------------------------------------------------------------------------
# rtl.patch : release 1.3.1, read-only writes refused and ID revision 2
# ----------------------------------------------------------------------------
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -42,7 +42,7 @@
   output reg  [15:0] nak_interval
 );
 
-  localparam [31:0] IDENTITY  = 32'h46525801;
+  localparam [31:0] IDENTITY  = 32'h46525802;
   localparam [15:0] NAK_RESET = 16'h0400;
   localparam        COUNTERS  = 13;
 
@@ -148,7 +148,7 @@
       apb_prdata  <= 32'd0;
     end else if (setup && at_id) begin
       apb_pready  <= 1'b1;
-      apb_pslverr <= 1'b0;
+      apb_pslverr <= apb_pwrite;
       apb_prdata  <= IDENTITY;
     end else if (setup && at_nak) begin
       apb_pready  <= 1'b1;
@@ -274,9 +274,10 @@
     ack_toggle <= req_core;
   end
 
+  // A write to STATUS, which is read-only, is refused like one during reset.
   always @(posedge clk_core) begin
     if (request) begin
-      resp_error <= core_reset;
+      resp_error <= core_reset || (req_write && req_register == 4'd0);
     end
   end
 

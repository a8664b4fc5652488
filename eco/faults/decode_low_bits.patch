# deliberate test bug: BEAM_DISABLE decodes address bits 7:2 only
--- a/rtl/register_file.sv	2026-12-24 05:46:08.758109115 +0000
+++ b/rtl/register_file.sv	2026-12-24 05:46:08.923174546 +0000
@@ -119,7 +119,7 @@
   // back the scheduler's start in its own cycle and the next, while the
   // window flags may still leave that beam out. With every bit 0 nothing is
   // held, so the timing stays that of release 1.1.
-  assign disable_write = write_access && request_address == ADDRESS_BEAM_DISABLE && request_strobe[0];
+  assign disable_write = write_access && request_address[5:0] == ADDRESS_BEAM_DISABLE[5:0] && request_strobe[0];
   assign disable_hold = disable_write && beam_disable_q != '0;
 
   always_ff @(posedge clk) begin
@@ -229,7 +229,7 @@
     if (!rst_n) begin
       disable_read_q <= 1'b0;
     end else if (access) begin
-      disable_read_q <= request_address == ADDRESS_BEAM_DISABLE;
+      disable_read_q <= request_address[5:0] == ADDRESS_BEAM_DISABLE[5:0];
     end
   end
 

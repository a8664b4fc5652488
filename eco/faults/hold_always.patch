# deliberate test bug: every BEAM_DISABLE write holds the start, also one made while every bit is 0
--- a/rtl/register_file.sv	2026-12-24 05:46:09.136837334 +0000
+++ b/rtl/register_file.sv	2026-12-24 05:46:09.268634074 +0000
@@ -120,7 +120,7 @@
   // window flags may still leave that beam out. With every bit 0 nothing is
   // held, so the timing stays that of release 1.1.
   assign disable_write = write_access && request_address == ADDRESS_BEAM_DISABLE && request_strobe[0];
-  assign disable_hold = disable_write && beam_disable_q != '0;
+  assign disable_hold = disable_write;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin

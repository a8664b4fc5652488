# deliberate test bug: BEAM_DISABLE is written on any access, so a read with a write pending loads its data
--- a/rtl/register_file.sv	2026-12-24 05:46:08.484500269 +0000
+++ b/rtl/register_file.sv	2026-12-24 05:46:08.653511229 +0000
@@ -119,7 +119,7 @@
   // back the scheduler's start in its own cycle and the next, while the
   // window flags may still leave that beam out. With every bit 0 nothing is
   // held, so the timing stays that of release 1.1.
-  assign disable_write = write_access && request_address == ADDRESS_BEAM_DISABLE && request_strobe[0];
+  assign disable_write = access && request_address == ADDRESS_BEAM_DISABLE && request_strobe[0];
   assign disable_hold = disable_write && beam_disable_q != '0;
 
   always_ff @(posedge clk) begin

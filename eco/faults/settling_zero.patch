# deliberate test bug: the start hold after a BEAM_DISABLE write is removed
--- a/rtl/register_file.sv	2026-12-24 05:46:08.296404019 +0000
+++ b/rtl/register_file.sv	2026-12-24 05:46:08.463426024 +0000
@@ -130,7 +130,7 @@
     end
   end
 
-  assign beam_disable_settling = disable_hold | !no_hold_q;
+  assign beam_disable_settling = 1'b0;
 
   // SECOND RETURN STAGE
   always_ff @(posedge clk) begin

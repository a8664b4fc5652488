# deliberate test bug: BEAM_PARAM is loaded for a disabled beam
--- a/rtl/register_file.sv	2026-12-24 05:46:09.282725733 +0000
+++ b/rtl/register_file.sv	2026-12-24 05:46:09.416472585 +0000
@@ -182,7 +182,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         beam_param_q[p] <= '0;
-      end else if (param_valid && param_mask[p]) begin
+      end else if (param_valid && (param_mask[p] || beam_disable_q[p])) begin
         beam_param_q[p] <= {amplitude[16*p +: 16], phase[16*p +: 16]};
       end
     end

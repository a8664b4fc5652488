# deliberate test bug: the empty-mask check reads the mask less the disabled beams
--- a/rtl/scheduler.sv	2026-12-24 05:46:08.946166793 +0000
+++ b/rtl/scheduler.sv	2026-12-24 05:46:09.113183849 +0000
@@ -204,7 +204,7 @@
   always_ff @(posedge clk) begin
     last_word_q <= candidate_offset_q[15:2] + {4'b0, candidate_length_q[11:2]} - {13'b0, ~candidate_misaligned};
     evict_limit_q <= 10'd1018 - evict_margin;
-    descriptor_bad_q <= candidate_mask_q == '0 || candidate_length_q[2:0] != 3'd0 || candidate_length_q < 12'd64 || candidate_length_q > 12'd2048;
+    descriptor_bad_q <= packet_beams == '0 || candidate_length_q[2:0] != 3'd0 || candidate_length_q < 12'd64 || candidate_length_q > 12'd2048;
   end
 
   always_ff @(posedge clk) begin

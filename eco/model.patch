--- a/model/sic_model.py
+++ b/model/sic_model.py
@@ -277,13 +277,15 @@
 
 
 # PACKET THROUGH THE PARTITION AND THE ESTIMATOR
-def process_packet(windows, replica_i, replica_q, mask, coarse_step):
+def process_packet(windows, replica_i, replica_q, mask, coarse_step, disabled=0):
     """Estimate and cancel one packet.
 
     windows holds, for each of six beams, the (I, Q) samples of the packet's
-    positions in that beam's window, or None. Returns the estimator outputs and
-    the residuals of the masked beams.
+    positions in that beam's window, or None. disabled holds the BEAM_DISABLE
+    bits that the packet took with its descriptor. Returns the estimator
+    outputs and the residuals of the masked beams that are enabled.
     """
+    mask &= ~disabled & 0x3F
     length = len(replica_i)
     est_i, est_q = rotate_replica(replica_i, replica_q, 0, coarse_step)
     sums = []

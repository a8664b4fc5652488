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
--- a/model/write_exact_case.py	2026-12-24 06:26:02.800323936 +0000
+++ b/model/write_exact_case.py	2026-12-24 06:26:02.802137533 +0000
@@ -20,7 +20,8 @@
 # One array of 32-bit words. The header holds the samples a beam, the packet
 # count and the expected CNT_SAT. A packet record holds the descriptor (low word
 # first), the address of its replica beats, the sample count after which it is
-# sent, and the expected FINE_STEP and BEAM_PARAM 0 to 5 once it is done.
+# sent, the expected FINE_STEP and BEAM_PARAM 0 to 5 once it is done, and in
+# the beam disable case the BEAM_DISABLE bits that it is sent with.
 HEADER_BASE = 0x00000
 RECORD_BASE = 0x00010
 RECORD_WORDS = 16
@@ -89,7 +90,35 @@
     dict(offset=3098, length=256, mask=0x01, coarse=1200, residual=0.2, replica="uniform", limit=128,
          gains=(25, 0, 0, 0, 0, 0), spikes=(), probe=True, negative_digit=True),
 ]
-CASES = dict(main=(PACKETS, 21, "exact_case.hex"), datapath=(DATAPATH_PACKETS, 22, "exact_datapath.hex"))
+
+# BEAM DISABLE PACKETS
+# The third case gives each packet the BEAM_DISABLE bits that the bench writes
+# before its descriptor. Packet 0 loads every BEAM_PARAM, so that the disabled
+# beams of the later packets have a value to keep. In packet 1 the disabled
+# beam is by far the strongest, so its sums would move the block exponent and
+# the Doppler estimate if they entered them. Packet 2 disables only beams
+# outside its mask. Every masked beam of packet 3 is disabled, and packet 4,
+# right after it, must take its own streams. Packet 5 keeps one beam of six,
+# and in packet 6 both beams carry rail spikes, which saturate only in the
+# enabled one.
+DISABLE_PACKETS = [
+    dict(offset=40, length=128, mask=0x3F, disabled=0x00, coarse=6000, residual=0.2, replica="envelope",
+         gains=(30, 60, 90, 120, 150, 45), spikes=()),
+    dict(offset=205, length=192, mask=0x3F, disabled=0x04, coarse=-7000, residual=0.35, replica="uniform",
+         limit=40, gains=(6, 10, 160, 4, 12, 8), spikes=()),
+    dict(offset=430, length=128, mask=0x19, disabled=0x26, coarse=2500, residual=-0.25, replica="filtered",
+         gains=(70, 140, 120, 50, 90, 100), spikes=()),
+    dict(offset=579, length=256, mask=0x2A, disabled=0x3F, coarse=-12000, residual=0.1, replica="envelope",
+         gains=(0, 150, 0, 100, 0, 160), spikes=()),
+    dict(offset=850, length=64, mask=0x2A, disabled=0x01, coarse=-12000, residual=0.0, replica="uniform",
+         limit=100, gains=(0, 40, 0, 80, 0, 120), spikes=()),
+    dict(offset=923, length=200, mask=0x3F, disabled=0x3E, coarse=15000, residual=-0.3, replica="uniform",
+         limit=64, gains=(50, 160, 160, 160, 160, 160), spikes=()),
+    dict(offset=1134, length=96, mask=0x24, disabled=0x20, coarse=-25000, residual=0.4, replica="filtered",
+         gains=(0, 0, 110, 0, 0, 150), spikes=(1, 2)),
+]
+CASES = dict(main=(PACKETS, 21, "exact_case.hex"), datapath=(DATAPATH_PACKETS, 22, "exact_datapath.hex"),
+             disable=(DISABLE_PACKETS, 23, "exact_disable.hex"))
 PROBE_BAND = 16                             # product distance to a rounding step that a probe sample may have
 PROBE_TRIES = 6                             # replacements tried for each replica sample
 TUNE_RANGE = 24                             # change of a window sample's I and Q while tuning a sum
@@ -139,7 +168,7 @@
     windows = [(samples_i[beam, part], samples_q[beam, part]) if (packet["mask"] >> beam) & 1 else None
                for beam in range(BEAMS)]
     result = model.process_packet(windows, packet["replica_i"], packet["replica_q"], packet["mask"],
-                                  packet["coarse"])
+                                  packet["coarse"], packet.get("disabled", 0))
     return result["amplitudes"], result["phases"], result["cancel_step"]
 
 
@@ -305,13 +334,16 @@
     clipped_places = set()
     for packet in packets:
         offset, length, mask = packet["offset"], packet["length"], packet["mask"]
+        disabled = packet.get("disabled", 0)
+        enabled = mask & ~disabled
         part = slice(offset, offset + length)
         windows = [(residual_i[beam, part].copy(), residual_q[beam, part].copy()) if (mask >> beam) & 1 else None
                    for beam in range(BEAMS)]
-        result = model.process_packet(windows, packet["replica_i"], packet["replica_q"], mask, packet["coarse"])
+        result = model.process_packet(windows, packet["replica_i"], packet["replica_q"], mask, packet["coarse"],
+                                      disabled)
         words = set()
         for beam in range(BEAMS):
-            if not (mask >> beam) & 1:
+            if not (enabled >> beam) & 1:
                 continue
             new_i, new_q = result["residuals"][beam]
             rot_i, rot_q = model.rotate_replica(packet["replica_i"], packet["replica_q"], result["phases"][beam],
@@ -369,8 +401,12 @@
         last_word = (packet["offset"] + packet["length"] - 1) >> 2
         record = [word & 0xFFFFFFFF, word >> 32, replica_address, 4 * (last_word + 1),
                   packet["fine_step"]] + packet["beam_param"]
+        disabled = ""
+        if "disabled" in packet:
+            record.append(packet["disabled"])
+            disabled = f", disabled {packet['disabled']:02x}"
         lines.append(f"// packet {number}: tag {packet['tag']:02x}, offset {packet['offset']}, "
-                     f"length {packet['length']}, mask {packet['mask']:02x}, coarse {packet['coarse']}, "
+                     f"length {packet['length']}, mask {packet['mask']:02x}{disabled}, coarse {packet['coarse']}, "
                      f"{packet['saturated_words']} words saturated")
         lines.append(f"@{RECORD_BASE + RECORD_WORDS * number:05x}")
         lines.append(" ".join(f"{value:08x}" for value in record))
@@ -422,9 +458,10 @@
     print(f"wrote {out} ({out.stat().st_size} bytes, {case['count']} samples a beam)")
     if arguments.faults:
         import datapath_faults
-        cases = {arguments.case: packets}
+        # The tree faults are counted over the two cases aimed at the datapath.
+        cases = {arguments.case: packets} if arguments.case != "disable" else {}
         for name, (other, other_seed, _) in CASES.items():
-            if name != arguments.case:
+            if name not in cases and name != "disable":
                 build_case(other, other_seed)
                 cases[name] = other
         datapath_faults.report(cases)
diff -ruN a/tb/README.rst b/tb/README.rst

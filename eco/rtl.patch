--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -15,6 +15,8 @@
   // CONTROL
   output logic         enable,
   output logic [19:0]  wait_limit,
+  output logic [5:0]   beam_disable,
+  output logic         beam_disable_settling,
 
   // STATUS
   input  logic [4:0]   queue_level,
@@ -44,6 +46,7 @@
   localparam logic [9:0]  ADDRESS_COUNTER = 10'h004;    // six counters from here
   localparam logic [9:0]  ADDRESS_LAST_TAG = 10'h00A;
   localparam logic [9:0]  ADDRESS_FINE_STEP = 10'h00B;
+  localparam logic [9:0]  ADDRESS_BEAM_DISABLE = 10'h00C;
   localparam logic [9:0]  ADDRESS_BEAM_PARAM = 10'h010; // six beams from here
   localparam logic [9:0]  ADDRESS_ID = 10'h03F;
   localparam logic [31:0] BLOCK_ID = 32'h51C0_0001;
@@ -55,6 +58,11 @@
   logic [31:0] read_data_q;
   logic        enable_q;
   logic [19:0] wait_limit_q;
+  logic [5:0]  beam_disable_q;
+  logic        disable_read_q;           // the last access was to BEAM_DISABLE
+  logic        disable_write;
+  logic        disable_hold;             // a write while some beam is disabled
+  logic        no_hold_q;                // no such write in the last cycle
   logic [5:0]  win_full_q;
   logic        partition_busy_q;
   logic        saturated_q;
@@ -84,6 +92,7 @@
     if (!rst_n) begin
       enable_q <= 1'b0;
       wait_limit_q <= 20'h10000;
+      beam_disable_q <= '0;
     end else begin
       if (write_access && request_address == ADDRESS_CTRL && request_strobe[0]) begin
         enable_q <= request_data[0];
@@ -99,9 +108,30 @@
           wait_limit_q[19:16] <= request_data[19:16];
         end
       end
+      if (disable_write) begin
+        beam_disable_q <= request_data[5:0];
+      end
+    end
+  end
+
+  // BEAM_DISABLE WRITE
+  // A write can enable a beam only while some bit is set. Such a write holds
+  // back the scheduler's start in its own cycle and the next, while the
+  // window flags may still leave that beam out. With every bit 0 nothing is
+  // held, so the timing stays that of release 1.1.
+  assign disable_write = write_access && request_address == ADDRESS_BEAM_DISABLE && request_strobe[0];
+  assign disable_hold = disable_write && beam_disable_q != '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      no_hold_q <= 1'b1;
+    end else begin
+      no_hold_q <= !disable_hold;
     end
   end
 
+  assign beam_disable_settling = disable_hold | !no_hold_q;
+
   // SECOND RETURN STAGE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -192,9 +222,21 @@
     end
   end
 
+  // BEAM_DISABLE joins the read data after its register, which reads 0 at
+  // that word, because the path into the register has no time for another
+  // gate.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      disable_read_q <= 1'b0;
+    end else if (access) begin
+      disable_read_q <= request_address == ADDRESS_BEAM_DISABLE;
+    end
+  end
+
   assign acknowledge = acknowledge_q;
-  assign read_data = read_data_q;
+  assign read_data = read_data_q | {26'b0, beam_disable_q & {6{disable_read_q}}};
   assign enable = enable_q;
   assign wait_limit = wait_limit_q;
+  assign beam_disable = beam_disable_q;
 
 endmodule
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -8,6 +8,8 @@
   // CONTROL
   input  logic         enable,
   input  logic [19:0]  wait_limit,
+  input  logic [5:0]   beam_disable,
+  input  logic         beam_disable_settling,
 
   // DESCRIPTOR QUEUE
   input  logic         head_valid,
@@ -77,6 +79,7 @@
 
   logic        candidate_valid_q;
   logic [5:0]  candidate_mask_q;
+  logic [5:0]  packet_beams;             // the mask less the disabled beams
   logic [15:0] candidate_offset_q;
   logic [11:0] candidate_length_q;
   logic [15:0] candidate_doppler_q;
@@ -176,6 +179,14 @@
 
   assign candidate_misaligned = candidate_offset_q[1:0] != 2'd0;
 
+  // Disabled beams leave the packet where its beams are used: the window
+  // checks, the pass commands and the estimate. The empty-mask check still
+  // reads the mask as sent, so a packet whose beams are all disabled takes
+  // its two replica streams. The window flags are two cycles behind the
+  // register, so a write that may enable a beam holds back the start for
+  // those two cycles.
+  assign packet_beams = candidate_mask_q & ~beam_disable;
+
   // DERIVED WORDS AND LIMITS
   // With L a multiple of 8, the last word is w0 + L/4, less one for an
   // aligned packet, and 1,024 - M is 1,018 - L/32 at four lanes, 1,018 - L/16
@@ -210,7 +221,7 @@
     .win_count       (win_count),
     .candidate_valid (derived_valid_q),
     .flush           (pop),
-    .mask            (candidate_mask_q),
+    .mask            (packet_beams),
     .first_word      (candidate_offset_q[15:2]),
     .last_word       (last_word_q),
     .evict_limit     (evict_limit_q),
@@ -252,7 +263,7 @@
       bad_q <= enable && derived_valid_q && descriptor_bad_q && !pop;
       stale_q <= checked && any_stale;
       timeout_q <= checked && !any_stale && !all_committed && timed_out_q;
-      start_ready_q <= checked && !any_stale && all_committed;
+      start_ready_q <= checked && !any_stale && all_committed && !beam_disable_settling;
     end
   end
 
@@ -494,7 +505,7 @@
 
   always_ff @(posedge clk) begin
     if (issue_estimate) begin
-      current_mask_q <= candidate_mask_q;
+      current_mask_q <= packet_beams;
       current_tag_q <= candidate_tag_q;
     end
   end
@@ -528,7 +539,7 @@
       cmd_valid_q <= '0;
       cmd_pass_q <= 1'b0;
     end else if (issue_estimate) begin
-      cmd_valid_q <= candidate_mask_q;
+      cmd_valid_q <= packet_beams;
       cmd_pass_q <= 1'b0;
     end else if (issue_cancel) begin
       cmd_valid_q <= current_mask_q;
--- a/rtl/sic_top.sv
+++ b/rtl/sic_top.sv
@@ -71,6 +71,8 @@
   logic [4:0]    queue_level;
   logic          enable;
   logic [19:0]   wait_limit;
+  logic [5:0]    beam_disable;
+  logic          beam_disable_settling;
   logic          scheduler_busy;
 
   // REPLICA AND PASS COMMAND
@@ -206,6 +208,8 @@
     .rst_n               (core_reset_n),
     .enable              (enable),
     .wait_limit          (wait_limit),
+    .beam_disable        (beam_disable),
+    .beam_disable_settling (beam_disable_settling),
     .head_valid          (head_valid),
     .head_data           (head_data),
     .pop                 (pop),
@@ -543,6 +547,8 @@
     .read_data        (read_data),
     .enable           (enable),
     .wait_limit       (wait_limit),
+    .beam_disable     (beam_disable),
+    .beam_disable_settling (beam_disable_settling),
     .queue_level      (queue_level),
     .scheduler_busy   (scheduler_busy),
     .win_full         (return_win_full),

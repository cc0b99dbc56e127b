diff -ruN a/rtl/fsync_aligner.sv b/rtl/fsync_aligner.sv
--- a/rtl/fsync_aligner.sv
+++ b/rtl/fsync_aligner.sv
@@ -21,6 +21,8 @@
   input  logic                         m_axis_tready,
   output logic [10*NUM_CARRIERS-1:0]   rd_ptr,
   output logic [3*NUM_CARRIERS-1:0]    rec_rd_ptr,
+  output logic [8*NUM_CARRIERS-1:0]    rd_fn,
+  output logic [NUM_CARRIERS-1:0]      rd_known,
   output logic                         resync,
   output logic [NUM_CARRIERS-1:0]      b_men,
   output logic [NUM_CARRIERS-1:0]      b_ren,
@@ -41,6 +43,13 @@
     return 8'(a - b) > 8'd127;
   endfunction
 
+  // a lies from 64 before b to 63 after it
+  function automatic logic fn_near(input logic [7:0] a, input logic [7:0] b);
+    logic [7:0] difference;
+    difference = a - b;
+    return difference[7] == difference[6];
+  endfunction
+
   // ==========================================================================
   // Declarations
   // ==========================================================================
@@ -62,6 +71,7 @@
   logic [9:0]       rd_word_q     [N];
   logic [N-1:0]     rd_known_q;
   logic [N-1:0]     empty_word_q;
+  logic [N-1:0]     far_q;
 
   // Lane decisions
   logic [18:0]      head          [N];
@@ -81,6 +91,11 @@
   logic [N-1:0]     past_cut;
   logic [N-1:0]     past_cut_next;
   logic [N-1:0]     flush;
+  logic [N-1:0]     start_due;
+  logic [N-1:0]     arrival;
+  logic [N-1:0]     start_near;
+  logic [N-1:0]     arrival_near;
+  logic [N-1:0]     refuse;
   logic [N-1:0]     take_start;
   logic [N-1:0]     drop_stale;
   logic [N-1:0]     follow;
@@ -254,14 +269,23 @@
 
       // lanes outside the drained set
       lane_free[c]     = active[c] & ~set_q[c] & ~resync;
-      flush[c]         = ~set_q[c] & (~active[c] | resync);
-      take_start[c]    = lane_free[c] & ~hold[c] & head_start[c] & (~rd_known_q[c] | (word_zero[c] & (head[c][9:0] == rd_ptr_q[c])));
+      start_due[c]     = lane_free[c] & ~hold[c] & head_start[c] & (~rd_known_q[c] | (word_zero[c] & (head[c][9:0] == rd_ptr_q[c])));
       drop_stale[c]    = lane_free[c] & ~rd_known_q[c] & head_cut[c];
       follow[c]        = lane_free[c] & ~rd_known_q[c] & ~head_valid[c];
       frame_end[c]     = lane_free[c] & ~hold[c] & rd_known_q[c] & (word_at_end[c] | at_cut[c]);
 
       // A frame published without a START record while the lane was unknown starts at the write pointer
-      implied_start[c] = follow[c] & busy_q[c] & ~busy_last_q[c];
+      arrival[c]       = follow[c] & busy_q[c] & ~busy_last_q[c];
+
+      // After a release a new head must lie within 64 frames of the candidate,
+      // or it would compare as older than it. A lane refused here is flushed
+      // like an inactive lane until a later head is near enough.
+      start_near[c]    = ~have_release_q | fn_near(head[c][17:10], cand_q);
+      arrival_near[c]  = ~have_release_q | fn_near(wr_fn_q[c], cand_q);
+      take_start[c]    = start_due[c] & start_near[c];
+      implied_start[c] = arrival[c] & arrival_near[c];
+      refuse[c]        = (start_due[c] & ~start_near[c]) | (arrival[c] & ~arrival_near[c]);
+      flush[c]         = ~set_q[c] & (~active[c] | resync | refuse[c] | (far_q[c] & ~take_start[c] & ~implied_start[c]));
 
       // A lane that began discarding a frame finishes it
       discard[c]       = lane_free[c] & rd_known_q[c] & word_ready[c] & ~word_at_end[c] & ~at_cut[c] & ~take_start[c] & ((behind_q[c] & compare_ok[c]) | ~word_zero[c]);
@@ -284,6 +308,7 @@
       end
       rd_known_q   <= '0;
       empty_word_q <= '0;
+      far_q        <= '0;
     end else begin
       for (int c = 0; c < N; c++) begin
         // read pointer
@@ -330,6 +355,15 @@
         end else begin
           empty_word_q[c] <= past_cut[c];
         end
+
+        // lane refused for a head far from the candidate
+        if (~active[c] | resync) begin
+          far_q[c] <= 1'b0;
+        end else if (refuse[c]) begin
+          far_q[c] <= 1'b1;
+        end else if (take_start[c] | implied_start[c]) begin
+          far_q[c] <= 1'b0;
+        end
       end
     end
   end
@@ -338,6 +372,7 @@
     for (int c = 0; c < N; c++) begin
       rd_ptr[10*c +: 10]   = rd_ptr_q[c];
       rec_rd_ptr[3*c +: 3] = rec_rd_ptr_q[c];
+      rd_fn[8*c +: 8]      = rd_fn_q[c];
     end
   end
 
@@ -345,6 +380,8 @@
   // Candidate frame
   // ==========================================================================
 
+  assign rd_known = rd_known_q;
+
   // pairwise order of head frames
   always_comb begin
     int pair;
@@ -426,7 +463,8 @@
     ahead         = ~behind_q & ~level_q;
     known_active  = active & rd_known_q;
     joins         = rd_known_q & compare_ok & ~moving & word_zero & level_q & published_q;
-    qualify       = joins | (rd_known_q & compare_ok & ~moving & word_zero & ahead);
+    // A refused lane holds no release while it waits
+    qualify       = joins | (rd_known_q & compare_ok & ~moving & word_zero & ahead) | (far_q & ~take_start & ~implied_start);
     all_passed    = (|known_active) & (&(~known_active | (ahead & compare_ok)));
 
     if (release_frame) begin
diff -ruN a/rtl/fsync_writer.sv b/rtl/fsync_writer.sv
--- a/rtl/fsync_writer.sv
+++ b/rtl/fsync_writer.sv
@@ -15,6 +15,8 @@
   input  logic [11:0] frame_len,
   input  logic [9:0]  rd_ptr,
   input  logic [2:0]  rec_rd_ptr,
+  input  logic [7:0]  rd_fn,
+  input  logic        rd_known,
   input  logic        resync,
   output logic [9:0]  wr_ptr,
   output logic [7:0]  wr_fn,
@@ -50,6 +52,8 @@
   logic        room;
   logic [2:0]  queue_used;
   logic        queue_ok;
+  logic [7:0]  head_lead;
+  logic        too_far;
   logic        frame_open;
   logic        begin_frame;
   logic        drop_frame;
@@ -121,9 +125,16 @@
   // Frame start
   // ----------------------------------------------------------------------------
 
+  // A frame 64 or more ahead of the aligner's head is dropped, so that every
+  // stored number stays within 127 of a head that is the release candidate.
+  // The rule waits for a known head, or a lane that starts far from its
+  // stale head would drop every frame.
+  assign head_lead = next_fn - rd_fn;
+  assign too_far   = rd_known & (head_lead[7] | head_lead[6]);
+
   assign frame_open  = at_start & ~busy & enable & locked;
-  assign begin_frame = frame_open & room & queue_ok & ~resync;
-  assign drop_frame  = frame_open & ~(room & queue_ok & ~resync);
+  assign begin_frame = frame_open & room & queue_ok & ~resync & ~too_far;
+  assign drop_frame  = frame_open & ~(room & queue_ok & ~resync & ~too_far);
 
   // ----------------------------------------------------------------------------
   // Payload words
diff -ruN a/rtl/trofa_fsync.sv b/rtl/trofa_fsync.sv
--- a/rtl/trofa_fsync.sv
+++ b/rtl/trofa_fsync.sv
@@ -78,6 +78,8 @@
   logic [76*N-1:0] rec_entries;
   logic [10*N-1:0] rd_ptr;
   logic [3*N-1:0]  rec_rd_ptr;
+  logic [8*N-1:0]  rd_fn;
+  logic [N-1:0]    rd_known;
 
   // Read ports
   logic [N-1:0]    b_men;
@@ -181,6 +183,8 @@
       .frame_len   (frame_len),
       .rd_ptr      (rd_ptr[10*c +: 10]),
       .rec_rd_ptr  (rec_rd_ptr[3*c +: 3]),
+      .rd_fn       (rd_fn[8*c +: 8]),
+      .rd_known    (rd_known[c]),
       .resync      (resync),
       .wr_ptr      (wr_ptr[10*c +: 10]),
       .wr_fn       (wr_fn[8*c +: 8]),
@@ -237,6 +241,8 @@
     .m_axis_tready (m_axis_tready),
     .rd_ptr        (rd_ptr),
     .rec_rd_ptr    (rec_rd_ptr),
+    .rd_fn         (rd_fn),
+    .rd_known      (rd_known),
     .resync        (resync),
     .b_men         (b_men),
     .b_ren         (b_ren),

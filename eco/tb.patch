--- a/tb/trofa_fsync_tb.sv
+++ b/tb/trofa_fsync_tb.sv
@@ -35,6 +35,7 @@
   localparam int READY_RANDOM   = 2;
   localparam int READY_DROPS    = 3;
   localparam int READY_ONE_IN_N = 4;
+  localparam int READY_BURSTS   = 5;
 
   // ==========================================================================
   // Design ports
@@ -222,6 +223,9 @@
   longint  first_edge   [CARRIERS][256];
   longint  last_edge    [CARRIERS][256];
 
+  // first frame of every stream after a restart
+  int      gen_first_frame = 0;
+
   function automatic int stream_frame(int carrier);
     return int'(gen_position[carrier] / gen_length);
   endfunction
@@ -340,6 +344,23 @@
 
   always @(posedge rst_n) core_release_edge = cycle;
 
+  // Ready in bursts of one frame each: it rises at each burst start, counted
+  // in cycles from the streams' start, and falls after the beat with last.
+  localparam int BURST_ROWS = 8;
+  longint  burst_origin = 0;
+  int      burst_rows   = 0;
+  longint  burst_table [BURST_ROWS][3];
+  bit      burst_open   = 1'b0;
+
+  function automatic bit burst_ready();
+    longint at = cycle - burst_origin;
+    for (int k = 0; k < burst_rows; k++)
+      if (at >= burst_table[k][0] && (at - burst_table[k][0]) % burst_table[k][1] == 0 &&
+          (at - burst_table[k][0]) / burst_table[k][1] < burst_table[k][2])
+        burst_open = 1'b1;
+    return burst_open;
+  endfunction
+
   always @(negedge clk_core) begin
     bit ready;
     case (ready_mode)
@@ -347,6 +368,7 @@
       READY_RANDOM:   ready = ($urandom_range(99) < ready_percent);
       READY_DROPS:    ready = ready_dropped ? 1'b1 : ($urandom_range(99) >= 100 - ready_percent) ? 1'b1 : 1'b0;
       READY_ONE_IN_N: ready = (cycle % ready_period == 0);
+      READY_BURSTS:   ready = burst_ready();
       default:        ready = 1'b1;
     endcase
     ready_dropped = !ready;
@@ -385,6 +407,7 @@
         stalled_beat.keep = m_axis_tkeep;
         stalled_beat.last = m_axis_tlast;
         stalled_beat.user = m_axis_tuser;
+        if (m_axis_tvalid === 1'b1 && ready && m_axis_tlast === 1'b1) burst_open = 1'b0;
         if (m_axis_tvalid === 1'b1 && ready) begin
           held_beat.data       = m_axis_tdata;
           held_beat.keep       = m_axis_tkeep;
@@ -756,6 +779,7 @@
     measure_latency(length);
     track_window(length);
     compare_expected();
+    compare_case();
 
     previous_frame = last_frame;
     previous_real  = last_real;
@@ -847,8 +871,59 @@
     if (expected_seen >= expected_count) expected_done = 1'b1;
   endfunction
 
+  // Test cases lie beside the bench, in ../tests/cases from its own folder
+  function automatic string cases_dir();
+    string file = `__FILE__;
+    for (int i = file.len() - 1; i >= 0; i--)
+      if (file.getc(i) == "/") return {file.substr(0, i), "../tests/cases/"};
+    return "../tests/cases/";
+  endfunction
+
+  // Windows of a model case: every beat of a run of frames, from the first
+  // frame with the window's number that ends after the window opens
+  localparam int CASE_WINDOWS = 8;
+  bit      case_on       = 1'b0;
+  int      case_windows  = 0;
+  int      case_window   = 0;
+  longint  case_open_at  [CASE_WINDOWS];
+  int      case_frame    [CASE_WINDOWS];
+  int      case_beats    [CASE_WINDOWS];
+  int      case_base     [CASE_WINDOWS];
+  bit      case_armed    = 1'b0;
+  int      case_seen     = 0;
+
+  function automatic void compare_case();
+    int window = case_window;
+    if (!case_on || window >= case_windows) return;
+    if (!case_armed) begin
+      if (cycle - burst_origin < case_open_at[window] || frame_beats[0].data[7:0] != case_frame[window][7:0]) return;
+      case_armed = 1'b1;
+      case_seen  = 0;
+      note($sformatf("model window %0d opens at frame %0d", window, last_frame));
+    end
+    for (int i = 0; i < frame_beats.size(); i++) begin
+      logic [43:0] want = expected_beats[1 + case_base[window] + case_seen];
+      logic [43:0] seen = beat_word(frame_beats[i]);
+      if (case_seen >= case_beats[window]) begin
+        fail($sformatf("model window %0d ends inside frame %0d", window, last_frame));
+        break;
+      end
+      if (seen[40:0] !== want[40:0]) begin
+        fail($sformatf("model window %0d beat %0d (frame %0d): seen %h, expected %h", window, case_seen,
+                       last_frame, seen[40:0], want[40:0]));
+        case_on = 1'b0;
+        return;
+      end
+      case_seen++;
+    end
+    if (case_seen >= case_beats[window]) begin
+      case_window++;
+      case_armed = 1'b0;
+    end
+  endfunction
+
   task automatic load_expected(string name);
-    string path = {"tests/cases/", name, ".hex"};
+    string path = {cases_dir(), name, ".hex"};
     int    file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("%s is missing, so the beats cannot be compared with the reference model", path));
@@ -875,7 +950,7 @@
     chain_armed   = 1'b0;
     window_open   = 1'b0;
     for (int c = 0; c < CARRIERS; c++) begin
-      gen_position[c]  = gen_skew[c];
+      gen_position[c]  = gen_skew[c] + longint'(gen_first_frame) * length;
       gen_countdown[c] = gen_phase[c] + 1;
       gen_run[c]       = running[c];
       gen_mute[c]      = 1'b0;
@@ -956,7 +1031,7 @@
   // Takes L, first frame, frame count and skews from tests/cases/NAME.json. A
   // skew there delays a carrier, and the most delayed carrier starts on a UW.
   task automatic load_scenario(string name);
-    string path = {"tests/cases/", name, ".json"};
+    string path = {cases_dir(), name, ".json"};
     string text = read_text(path);
     int    skews[$];
     int    latest = 0;
@@ -1000,7 +1075,7 @@
   longint  phase_rows [PHASE_ROWS][5];
 
   task automatic load_phase_case(string name);
-    string       path = {"tests/cases/", name, ".json"};
+    string       path = {cases_dir(), name, ".json"};
     string       text = read_text(path);
     int          skews[$];
     int          phases[$];
@@ -1025,7 +1100,7 @@
       gen_phase[c] = phases[c];
     end
 
-    path = {"tests/cases/", name, ".hex"};
+    path = {cases_dir(), name, ".hex"};
     if (read_text(path) == "") begin
       fail($sformatf("%s is missing, so the edges cannot be compared with the reference model", path));
       return;
@@ -1341,6 +1416,150 @@
                    frames, full_frames, degraded_frames, cut_frames, reset_cut_frames, transfers, longest_run));
   endtask
 
+  // --------------------------------------------------------------- model case
+  // A case of the reference model from a fresh core: streams, ready bursts,
+  // fades and enable changes from tests/cases/NAME.json, at cycles counted
+  // from the streams' start. NAME.hex holds the beats of each window, then
+  // the windows, then the drop and slip counts read at the case's end.
+  task automatic model_case(string name);
+    string       text = read_text({cases_dir(), name, ".json"});
+    int          length;
+    int          first;
+    int          enable;
+    int          skews[$];
+    int          bursts[$];
+    int          fades[$];
+    int          changes[$];
+    int          thresholds[$];
+    int          latest = 0;
+    int          total;
+    int          at;
+    longint      case_end;
+    int          slips[CARRIERS];
+    int          drops[CARRIERS];
+    bit          cuts_before = cuts_allowed;
+    if (text == "") begin
+      fail($sformatf("case %s is missing", name));
+      return;
+    end
+    length = json_number(text, "frame_length");
+    first  = json_number(text, "start_frame");
+    enable = json_number(text, "enable");
+    json_array(text, "skew", skews);
+    json_array(text, "ready_bursts", bursts);
+    json_array(text, "fades", fades);
+    json_array(text, "enable_changes", changes);
+    json_array(text, "threshold", thresholds);
+    foreach (thresholds[c])
+      if (thresholds[c] != THRESHOLD_DEFAULT[7:0]) fail($sformatf("case %s: the bench runs the default thresholds only", name));
+    if (json_number(text, "carriers") != CARRIERS || skews.size() != CARRIERS || length < 64 || first < 0 ||
+        enable < 0 || bursts.size() % 3 != 0 || bursts.size() > 3 * BURST_ROWS || fades.size() % 3 != 0 ||
+        changes.size() % 2 != 0) begin
+      fail($sformatf("case %s does not give carriers, frame_length, start_frame, enable, a skew per carrier, and whole rows", name));
+      return;
+    end
+
+    // expected beats, windows, counts
+    for (int i = 0; i < MAX_EXPECTED; i++) expected_beats[i] = {3'b111, 41'h0};
+    $readmemh({cases_dir(), name, ".hex"}, expected_beats);
+    total = int'(expected_beats[0]);
+    at    = 1 + total;
+    case_windows = int'(expected_beats[at]);
+    if (expected_beats[0][43:41] != 0 || total >= MAX_EXPECTED - 32 || case_windows < 1 || case_windows > CASE_WINDOWS ||
+        expected_beats[at + case_windows + 2 * CARRIERS + 1][43:41] != 0) begin
+      fail($sformatf("case %s: the expected file does not hold beats, windows and counts", name));
+      return;
+    end
+    for (int k = 0; k < case_windows; k++) begin
+      logic [43:0] row = expected_beats[at + 1 + k];
+      case_open_at[k] = longint'(row[43:24]);
+      case_frame[k]   = int'(row[23:16]);
+      case_beats[k]   = int'(row[15:0]);
+      case_base[k]    = k == 0 ? 0 : case_base[k - 1] + case_beats[k - 1];
+    end
+    at += 1 + case_windows;
+    case_end = longint'(expected_beats[at + 2 * CARRIERS]);
+    note($sformatf("model case %s: L = %0d from frame %0d, %0d windows, %0d beats, counts at cycle %0d",
+                   name, length, first, case_windows, total, case_end));
+
+    // quiet lanes and a fresh core
+    ready_mode = READY_HIGH;
+    apb_write(ADDR_ENABLE, 32'h0);
+    restart_streams(gen_length, '0);
+    wait_lock('0, 8 * frame_cycles(gen_length), "streams stopped");
+    pulse_core_reset(1.0);
+    wait_cycles(20);
+    apb_write(ADDR_FRAME_LEN, 32'(length));
+    sb_length     = length;
+    sb_length_alt = 0;
+    apb_write(ADDR_THRESHOLD0, THRESHOLD_DEFAULT);
+    apb_write(ADDR_THRESHOLD1, THRESHOLD_DEFAULT);
+    apb_write(ADDR_ENABLE, 32'(enable));
+    wait_config_idle();
+    clear_counts();
+
+    // streams and ready
+    foreach (skews[c]) if (skews[c] > latest) latest = skews[c];
+    for (int c = 0; c < CARRIERS; c++) begin
+      gen_skew[c]  = latest - skews[c];
+      gen_phase[c] = 0;
+    end
+    burst_rows = bursts.size() / 3;
+    for (int k = 0; k < burst_rows; k++)
+      for (int i = 0; i < 3; i++) burst_table[k][i] = bursts[3 * k + i];
+    burst_open    = 1'b0;
+    cuts_allowed  = 1'b1;
+    cut_carriers  = '1;
+    strict_stream = 1'b0;
+    case_window   = 0;
+    case_armed    = 1'b0;
+    case_on       = 1'b1;
+    gen_first_frame = first;
+    restart_streams(length, ALL_CARRIERS);
+    burst_origin = cycle;
+    ready_mode   = burst_rows > 0 ? READY_BURSTS : READY_HIGH;
+
+    // Fades start at a stream position, enable changes at a cycle
+    fork
+      for (int k = 0; k < fades.size(); k += 3) begin
+        int     carrier = fades[k];
+        longint target  = longint'(fades[k + 1]) + gen_skew[carrier] + longint'(first) * length;
+        while (gen_position[carrier] < target) @(posedge clk_core);
+        if (gen_position[carrier] != target) fail($sformatf("case %s: fade of carrier %0d missed its start", name, carrier));
+        gen_fade[carrier] = fades[k + 2] - fades[k + 1];
+      end
+      for (int k = 0; k < changes.size(); k += 2) begin
+        while (cycle - burst_origin < changes[k]) @(posedge clk_core);
+        apb_write(ADDR_ENABLE, 32'(changes[k + 1]));
+      end
+    join
+    while (cycle - burst_origin < case_end) @(posedge clk_core);
+
+    // every window seen, counts as the model's
+    if (case_on && case_window < case_windows)
+      fail($sformatf("case %s: model window %0d never completed (%0d of %0d beats)", name, case_window,
+                     case_seen, case_beats[case_window]));
+    read_counts(slips, drops);
+    for (int c = 0; c < CARRIERS; c++) begin
+      int want_drops = int'(expected_beats[at + c]);
+      int want_slips = int'(expected_beats[at + CARRIERS + c]);
+      if (drops[c] != want_drops || slips[c] != want_slips)
+        fail($sformatf("case %s: carrier %0d counts %0d drops and %0d slips, the model %0d and %0d", name, c,
+                       drops[c], slips[c], want_drops, want_slips));
+    end
+    begin
+      string list = "";
+      for (int c = 0; c < CARRIERS; c++) list = {list, $sformatf(" %0d/%0d", drops[c], slips[c])};
+      note($sformatf("model case %s: %0d windows compared, drops/slips%s", name, case_window, list));
+    end
+
+    case_on         = 1'b0;
+    ready_mode      = READY_HIGH;
+    cuts_allowed    = cuts_before;
+    strict_stream   = 1'b0;
+    gen_first_frame = 0;
+  endtask
+
   // ==========================================================================
   // Tests
   // ==========================================================================
@@ -1452,6 +1671,9 @@
     note($sformatf("after the stall %0d beats in a row", longest_run));
     wait_full(3, 6 * frame_cycles(256), "after the stall");
     expect_no_counts();
+
+    // a trickle in bursts that reaches the write-stage rule
+    model_case("trickle_rule");
     print_summary();
   endtask
 
@@ -1788,6 +2010,9 @@
     apb_write(ADDR_ENABLE, 32'(ALL_CARRIERS & ~CARRIERS'('h0F)));
     expect_frame_end(2 * frame_cycles(80), "carriers 4 and 5 enabled during a frame");
     wait_full(2, 8 * frame_cycles(80), "carriers 4 and 5");
+
+    // two carriers disabled through a full wrap of the frame numbers
+    model_case("wrap_disabled");
     print_summary();
     if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
   endtask
@@ -1859,6 +2084,9 @@
     wait_full(2, 16 * frame_cycles(64), "L = 64");
     for (int k = 0; k < 20; k++) handshake_core_reset(k, 1'b0);
     for (int k = 0; k < 20; k += 3) handshake_core_reset(k, 1'b1);
+
+    // start-up, a fade and a resynchronization with high frame numbers
+    model_case("high_numbers");
     print_summary();
   endtask
 
@@ -2262,6 +2490,9 @@
     group_stall(70);
     group_stall(180);
     trickle_stall();
+
+    // a carrier that locks in a trickle with its head far ahead
+    model_case("late_lock");
     print_summary();
   endtask
 
@@ -2578,7 +2809,7 @@
   // ==========================================================================
   initial begin
     real limit_ns;
-    limit_ns = 2.0e6;
+    limit_ns = 3.0e6;
     void'($value$plusargs("test=%s", test_name));
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("verbose_beats=%d", verbose_beats));

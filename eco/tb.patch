diff -ruN a/tb/output_checker.sv b/tb/output_checker.sv
--- a/tb/output_checker.sv
+++ b/tb/output_checker.sv
@@ -87,17 +87,17 @@
   // ==========================================================================
 
   logic [95:0]  detection_line [MAX_DETECTIONS + 1];
-  logic [167:0] msg3_line      [MAX_MSG3 + 1];
+  logic [231:0] msg3_line      [MAX_MSG3 + 1];
   logic [31:0]  mask_line      [MAX_BEATS + 1];
   logic [47:0]  dmrs_phi       [30];
   int detection_count = 0;
   int msg3_count = 0;
 
-  task automatic load(input string name);
-    $readmemh({"tests/cases/", name, "_detections.hex"}, detection_line);
-    $readmemh({"tests/cases/", name, "_msg3.hex"}, msg3_line);
-    $readmemh({"tests/cases/", name, "_bits.hex"}, mask_line);
-    $readmemh("tests/cases/dmrs_phi.hex", dmrs_phi);
+  task automatic load(input string folder, input string name);
+    $readmemh({folder, name, "_detections.hex"}, detection_line);
+    $readmemh({folder, name, "_msg3.hex"}, msg3_line);
+    $readmemh({folder, name, "_bits.hex"}, mask_line);
+    $readmemh({folder, "dmrs_phi.hex"}, dmrs_phi);
     detection_count = int'(detection_line[0][31:0]);
     msg3_count = int'(msg3_line[0][31:0]);
     if (detection_count > MAX_DETECTIONS || msg3_count > MAX_MSG3 || mask_line[0] > MAX_BEATS) begin
@@ -149,6 +149,27 @@
     return int'(msg3_line[m + 1][3:0]);
   endfunction
 
+  // Rate limit and shift that the context copies, and the settled rate to check
+  function automatic int msg3_rate_limit(input int m);
+    return int'(msg3_line[m + 1][230:216]);
+  endfunction
+
+  function automatic int msg3_rate_shift(input int m);
+    return int'(msg3_line[m + 1][211:208]);
+  endfunction
+
+  function automatic bit msg3_rate_check(input int m);
+    return msg3_line[m + 1][200];
+  endfunction
+
+  function automatic int msg3_rate_expected(input int m);
+    return int'($signed(msg3_line[m + 1][199:184]));
+  endfunction
+
+  function automatic int msg3_rate_tolerance(input int m);
+    return int'(msg3_line[m + 1][183:168]);
+  endfunction
+
   // ==========================================================================
   // Expectations
   // ==========================================================================
@@ -232,9 +253,17 @@
   int          capture_msg3  [4];
   bit          capture_begun [4];
 
-  // Each hypothesis holds the frequency word, the pilot phase of the next slot
-  // and the channel estimate of the last slot, {fw, theta, H1 Q, H1 I, H0 Q, H0 I}
-  logic [95:0] hypotheses    [MAX_MSG3][$];
+  // Each hypothesis holds the loop state for the next slot and the channel
+  // estimate of the last slot
+  typedef struct packed {
+    logic [23:0]     frequency;
+    logic [23:0]     theta;
+    logic [15:0]     rate;
+    logic [2:0][7:0] quadratic;
+    logic [63:0]     channel;
+  } hypothesis_t;
+
+  hypothesis_t hypotheses    [MAX_MSG3][$];
   int          ref_slots     [MAX_MSG3];
   logic [15:0] ref_tw        [MAX_MSG3];
   bit          ref_rescored  [MAX_MSG3];
@@ -438,9 +467,11 @@
 
   // The 144 LLRs of one slot for a given frequency word, compared with the received beats
   function automatic int slot_mismatches(input int m, input int slot, input logic [15:0] theta_p,
-                                         input logic [15:0] fw, input int channel [2][2], input bit report);
+                                         input logic [15:0] fw, input logic [2:0][7:0] quadratic,
+                                         input int channel [2][2], input bit report);
     localparam int SYMBOLS [6] = '{0, 1, 2, 4, 5, 6};
     logic [15:0] phase;
+    logic [15:0] second;
     int sine;
     int cosine;
     int shift;
@@ -458,7 +489,8 @@
     count = 0;
     for (int k = 0; k < 6; k++) begin
       for (int t = 0; t < 12; t++) begin
-        phase = theta_p + fw * 16'(SYMBOLS[k] - 3) + ref_tw[m] * 16'(t);
+        second = 16'($signed(quadratic[SYMBOLS[k] > 3 ? SYMBOLS[k] - 4 : 2 - SYMBOLS[k]]));
+        phase = theta_p + fw * 16'(SYMBOLS[k] - 3) + second + ref_tw[m] * 16'(t);
         sine = sine_table[phase[15:6]];
         cosine = cosine_table[phase[15:6]];
         z_i[t] = 0;
@@ -492,10 +524,14 @@
 
   function automatic void reference_start(input int m, input int detection);
     logic [31:0] scaled;
+    hypothesis_t start;
     scaled = 32'($signed(det_freq[detection]) * 3344) >>> 16;
     ref_slots[m] = 0;
     hypotheses[m].delete();
-    hypotheses[m].push_back({scaled[15:0], 16'(3 * scaled[15:0]), 64'h0});
+    start = '0;
+    start.frequency = {scaled[15:0], 8'h0};
+    start.theta = {16'(3 * scaled[15:0]), 8'h0};
+    hypotheses[m].push_back(start);
     ref_tw[m] = det_ta[detection] << 2;
     ref_rescored[m] = 0;
     ref_rescore[m] = '0;
@@ -552,6 +588,40 @@
     end
   endfunction
 
+  // Correction, rate and the prediction of the next slot for one frequency word
+  function automatic hypothesis_t advance(input int m, input hypothesis_t now, input logic [15:0] word,
+                                          input int channel [2][2], input bit last);
+    hypothesis_t next;
+    logic [15:0] delta;
+    logic [23:0] corrected;
+    longint step;
+    longint sum;
+    longint limit;
+    longint product;
+    int shift;
+    next = now;
+    delta = word - now.frequency[23:8];
+    corrected = {word, now.frequency[7:0]};
+    shift = msg3_rate_shift(m) > 8 ? 8 : msg3_rate_shift(m);
+    limit = msg3_rate_limit(m);
+    step = (longint'($signed(delta)) * 256) >>> shift;
+    sum = longint'($signed(now.rate)) + step;
+    if (sum > limit) sum = limit;
+    if (sum < -limit) sum = -limit;
+    next.rate = 16'(sum);
+    next.frequency = corrected;
+    if (!last) begin
+      next.theta = now.theta + 24'(7 * longint'(corrected)) + 24'((7 * sum) >>> 1);
+      next.frequency = corrected + 24'(sum);
+      product = sum * 2341;
+      next.quadratic[0] = 8'((product + 4194304) >>> 23);
+      next.quadratic[1] = 8'((4 * product + 4194304) >>> 23);
+      next.quadratic[2] = 8'((9 * product + 4194304) >>> 23);
+    end
+    next.channel = {16'(channel[1][1]), 16'(channel[1][0]), 16'(channel[0][1]), 16'(channel[0][0])};
+    return next;
+  endfunction
+
   function automatic void reference_slot(input int m, input int detection);
     int slot;
     int channel [2][2];
@@ -559,22 +629,24 @@
     logic [15:0] fw;
     logic [15:0] theta;
     logic [15:0] words [$];
-    logic [95:0] next [$];
-    logic [95:0] entry;
+    hypothesis_t next [$];
+    hypothesis_t entry;
+    bit last;
     bit seen;
     int base;
     slot = ref_slots[m];
     base = slot_sequence(m, slot);
+    last = slot == msg3_slots(m) - 1;
     if (captured[m].size() < SLOT_WORDS * (slot + 1)) begin
       fail($sformatf("Msg3 %0d slot %0d has LLRs but its tones were not seen at the port", m, slot + 1));
       return;
     end
     foreach (hypotheses[m][h]) begin
-      fw = hypotheses[m][h][95:80];
-      theta = hypotheses[m][h][79:64];
+      fw = hypotheses[m][h].frequency[23:8];
+      theta = hypotheses[m][h].theta[23:8];
       for (int a = 0; a < 2; a++) begin
-        previous[a][0] = int'($signed(hypotheses[m][h][32 * a +: 16]));
-        previous[a][1] = int'($signed(hypotheses[m][h][32 * a + 16 +: 16]));
+        previous[a][0] = int'($signed(hypotheses[m][h].channel[32 * a +: 16]));
+        previous[a][1] = int'($signed(hypotheses[m][h].channel[32 * a + 16 +: 16]));
       end
       channel_estimate(m, slot, base, theta, ref_tw[m], channel);
       if (slot == 0) begin
@@ -585,9 +657,9 @@
         frequency_words(m, fw, channel, previous, words);
       end
       foreach (words[k]) begin
-        if (next.size() < 64 && slot_mismatches(m, slot, theta, words[k], channel, 0) == 0) begin
-          entry = {words[k], theta + 16'(7 * words[k]), 16'(channel[1][1]), 16'(channel[1][0]),
-                   16'(channel[0][1]), 16'(channel[0][0])};
+        if (next.size() < 64 &&
+            slot_mismatches(m, slot, theta, words[k], hypotheses[m][h].quadratic, channel, 0) == 0) begin
+          entry = advance(m, hypotheses[m][h], words[k], channel, last);
           seen = 0;
           foreach (next[j]) if (next[j] == entry) seen = 1;
           if (!seen) next.push_back(entry);
@@ -595,11 +667,11 @@
       end
     end
     if (next.size() == 0) begin
-      fw = hypotheses[m][0][95:80];
-      theta = hypotheses[m][0][79:64];
+      fw = hypotheses[m][0].frequency[23:8];
+      theta = hypotheses[m][0].theta[23:8];
       for (int a = 0; a < 2; a++) begin
-        previous[a][0] = int'($signed(hypotheses[m][0][32 * a +: 16]));
-        previous[a][1] = int'($signed(hypotheses[m][0][32 * a + 16 +: 16]));
+        previous[a][0] = int'($signed(hypotheses[m][0].channel[32 * a +: 16]));
+        previous[a][1] = int'($signed(hypotheses[m][0].channel[32 * a + 16 +: 16]));
       end
       channel_estimate(m, slot, base, theta, ref_tw[m], channel);
       if (slot == 0) begin
@@ -610,26 +682,49 @@
       end
       fail($sformatf("Msg3 %0d (carrier %0d) slot %0d: no frequency word within the arctangent's error gives the received LLRs (%0d words tried from %0d hypotheses, %0d of 144 differ at %04h)",
                      m, det_carrier(detection), slot + 1, words.size(), hypotheses[m].size(),
-                     slot_mismatches(m, slot, theta, words[0], channel, 1), words[0]));
-      next.push_back({words[0], theta + 16'(7 * words[0]), 16'(channel[1][1]), 16'(channel[1][0]),
-                      16'(channel[0][1]), 16'(channel[0][0])});
+                     slot_mismatches(m, slot, theta, words[0], hypotheses[m][0].quadratic, channel, 1), words[0]));
+      next.push_back(advance(m, hypotheses[m][0], words[0], channel, last));
     end
     exact_slots++;
     hypotheses[m] = next;
     ref_slots[m] = slot + 1;
   endfunction
 
+  // The rate after the last slot, for every hypothesis that the LLRs allow
+  function automatic void rate_settled(input int m);
+    int lowest;
+    int highest;
+    int expected;
+    int tolerance;
+    int value;
+    lowest = 32767;
+    highest = -32768;
+    expected = msg3_rate_expected(m);
+    tolerance = msg3_rate_tolerance(m);
+    foreach (hypotheses[m][h]) begin
+      value = int'($signed(hypotheses[m][h].rate));
+      if (value < lowest) lowest = value;
+      if (value > highest) highest = value;
+    end
+    $display("Msg3 %0d rate after %0d slots: %0d to %0d over %0d hypotheses, planned %0d within %0d", m,
+             msg3_slots(m), lowest, highest, hypotheses[m].size(), expected, tolerance);
+    if (lowest < expected - tolerance || highest > expected + tolerance) begin
+      fail($sformatf("Msg3 %0d rate %0d to %0d after its last slot, planned %0d within %0d", m, lowest, highest,
+                     expected, tolerance));
+    end
+  endfunction
+
   // Re-score of a Msg3 rejected after its first pilot
   function automatic bit reference_rejected(input int m, input int detection);
     int channel [2][2];
     if (captured[m].size() < SLOT_WORDS) return 0;
-    channel_estimate(m, 0, slot_sequence(m, 0), hypotheses[m][0][79:64], ref_tw[m], channel);
+    channel_estimate(m, 0, slot_sequence(m, 0), hypotheses[m][0].theta[23:8], ref_tw[m], channel);
     reference_rescore(m, detection, channel);
     return 1;
   endfunction
 
   function automatic bit final_word_possible(input int m, input logic [15:0] word);
-    foreach (hypotheses[m][h]) if (hypotheses[m][h][95:80] == word) return 1;
+    foreach (hypotheses[m][h]) if (hypotheses[m][h].frequency[23:8] == word) return 1;
     return 0;
   endfunction
 
@@ -943,7 +1038,10 @@
     end
     if (m.beats_done && ref_slots[m.index] == msg3_slots(m.index) && !final_word_possible(m.index, word[31:16])) begin
       fail($sformatf("Msg3 end report of tag %02h frequency word %04h, which no slot's LLRs allow (%04h first)",
-                     m.tag, word[31:16], hypotheses[m.index][0][95:80]));
+                     m.tag, word[31:16], hypotheses[m.index][0].frequency[23:8]));
+    end
+    if (code == 0 && m.beats_done && ref_slots[m.index] == msg3_slots(m.index) && msg3_rate_check(m.index)) begin
+      rate_settled(m.index);
     end
     msg3_done[m.index] = 1;
     table_state[m.tag[3:0]] = FREE;
@@ -1107,6 +1205,19 @@
     end
   end
 
+  // Defaults for a new case
+  function automatic void restart();
+    llr_mode = 0;
+    rpt_mode = 0;
+    llr_hold = 0;
+    rpt_hold = 0;
+    loop_check = 0;
+    expiry_ticks = 8;
+    for (int m = 0; m < MAX_MSG3; m++) undefined_from[m] = 1 << 30;
+    tone_wait_bound = 0;
+    tone_wait_longest = 0;
+  endfunction
+
   always @(posedge clk_ring) begin
     if (!rst_ring_n && ring_low_before && ring_out_valid) fail("ring_out_valid high during ring reset");
     if (rst_ring_n && armed && $isunknown(ring_out_valid)) fail("unknown ring_out_valid");
diff -ruN a/tb/rach_tb.sv b/tb/rach_tb.sv
--- a/tb/rach_tb.sv
+++ b/tb/rach_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [7:0] REG_ID       = 8'h00;
   localparam logic [7:0] REG_CTRL     = 8'h01;
   localparam logic [7:0] REG_THRESH   = 8'h02;
+  localparam logic [7:0] REG_RATE     = 8'h06;
   localparam logic [7:0] REG_COMMIT   = 8'h08;
   localparam logic [7:0] REG_STATUS   = 8'h09;
   localparam logic [7:0] REG_PASS_MAX = 8'h0A;
@@ -81,10 +82,17 @@
   real ring_phase;
   int  seed = 0;
   string test;
+  string second_test;
+  string run_name;
+  string cases;
 
+  // The case folder is relative to the folder that the bench runs from
   initial begin
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (!$value$plusargs("then=%s", second_test)) second_test = "";
+    run_name = second_test == "" ? test : {test, " then ", second_test};
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/";
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.474;
     void'($urandom(seed));
     ring_phase = 3.137 + 1.91 * (seed % 7);
@@ -234,7 +242,7 @@
 
   task automatic finish_run();
     if (total_errors() == 0) begin
-      $display("run %s seed %0d: %0d core cycles, %0d tone beats, %0d LLR beats, %0d detections", test, seed,
+      $display("run %s seed %0d: %0d core cycles, %0d tone beats, %0d LLR beats, %0d detections", run_name, seed,
                cycle, tones.accepted, scoreboard.llr_beats_total, scoreboard.detection_reports);
       $display("BENCH PASS");
     end else begin
@@ -251,15 +259,20 @@
     end
   end
 
+  function automatic real case_limit(input string name);
+    case (name)
+      "hops":          return 6.0;
+      "reset_traffic": return 4.0;
+      "pilots":        return 2.0;
+      default:         return 3.0;
+    endcase
+  endfunction
+
   initial begin
     real limit;
     if (!$value$plusargs("watchdog_ms=%f", limit)) begin
-      case (test)
-        "hops":          limit = 6.0;
-        "reset_traffic": limit = 4.0;
-        "pilots":        limit = 2.0;
-        default:         limit = 3.0;
-      endcase
+      limit = case_limit(test);
+      if (second_test != "") limit += case_limit(second_test);
     end
     #(limit * 1.0e6);
     fail($sformatf("watchdog expired after %0.1f ms, in phase %0d at script line %0d", limit, last_phase,
@@ -395,24 +408,27 @@
   logic [31:0] staging_written [32];
   logic [31:0] config_snapshot [4][32];
 
-  localparam int READBACK_REGISTERS = 9;
-  localparam logic [7:0] READBACK_ADDRESS [READBACK_REGISTERS] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05,
+  localparam int READBACK_REGISTERS = 10;
+  localparam logic [7:0] READBACK_ADDRESS [READBACK_REGISTERS] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06,
                                                                   8'h10, 8'h11, 8'h12, 8'h13};
   localparam logic [31:0] READBACK_MASK [READBACK_REGISTERS] = '{32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_0FFF,
-                                                                32'hFFFF_0F0F, 32'h0000_000F, 32'h9F1F_01FF,
-                                                                32'h9F1F_01FF, 32'h9F1F_01FF, 32'h9F1F_01FF};
+                                                                32'hFFFF_0F0F, 32'h0000_000F, 32'h000F_7FFF,
+                                                                32'h9F1F_01FF, 32'h9F1F_01FF, 32'h9F1F_01FF,
+                                                                32'h9F1F_01FF};
 
-  initial begin
+  // Every case starts from a power-on, so the register copies start from the
+  // reset values. RATE_LIMIT is set, since cases may never write it.
+  task automatic load_case(input string name);
     for (int r = 0; r < 32; r++) begin
       staging_written[r] = '0;
       for (int k = 0; k < 4; k++) config_snapshot[k][r] = '0;
     end
-  end
-
-  task automatic load_case(input string name);
-    $readmemh({"tests/cases/", name, "_script.hex"}, script);
-    tones.load(name);
-    scoreboard.load(name);
+    staging_written[REG_RATE] = 32'h0003_0000;
+    $readmemh({cases, name, "_script.hex"}, script);
+    tones.load(cases, name);
+    scoreboard.load(cases, name);
+    scoreboard.restart();
+    phase_start.delete();
     phase_start.push_back(0);
     for (int pc = 0; pc < MAX_OPS; pc++) begin
       if (script[pc][95:88] == OP_STOP) break;
@@ -1202,19 +1218,103 @@
     play_phase(3);
   endtask
 
+  // Runs a phase whose Msg3 a reset cuts after its first LLR beats (kind 0
+  // core, 1 ring, 2 both). A core reset ends the phase, a ring reset alone
+  // lets it finish.
+  task automatic reset_in_msg3(input int phase, input int kind);
+    bit cut;
+    bit finished;
+    int beats_seen;
+    int run;
+    cut = 0;
+    finished = 0;
+    beats_seen = scoreboard.llr_beats_total;
+    run = start_phase(phase);
+    fork
+      begin
+        fork
+          wait_phase(run);
+          wait (cut);
+        join_any
+        disable fork;
+        finished = phase_done[run];
+        stop_phase(run);
+      end
+      begin
+        while (scoreboard.llr_beats_total < beats_seen + 40) @(posedge clk_core);
+        repeat ($urandom_range(300)) @(posedge clk_core);
+        random_offset();
+        if (kind != 1) begin
+          cut = 1;
+          core_reset_assert();
+        end
+        if (kind != 0) rst_ring_n = 1'b0;
+        if (kind != 0) begin
+          #(RESET_MINIMUM);
+          rst_core_n = 1'b1;
+          rst_ring_n = 1'b1;
+        end
+      end
+    join
+    if (kind == 1 && !finished) fail("Msg3 under the ring reset did not finish");
+    if (kind != 1 && finished) fail("Msg3 ended before the reset");
+  endtask
+
+  task automatic test_rate_reset();
+    int run;
+    int count;
+    longint taken [$];
+
+    play_phase(0);
+
+    // core reset alone in a Msg3, with two placements waiting at the closed
+    // command port, the second presented in the cycle after the first is taken
+    reset_in_msg3(1, 0);
+    repeat (3) @(posedge clk_core);
+    run = start_phase(2);
+    #(RESET_MINIMUM);
+    rst_core_n = 1'b1;
+    for (count = 1; count <= 200 && taken.size() < 2; count++) begin
+      @(negedge clk_core);
+      if (cmd_valid && cmd_ready) taken.push_back(count);
+      @(posedge clk_core);
+    end
+    if (taken.size() < 2) begin
+      fail("placements waiting through the core reset were not taken");
+    end else begin
+      $display("placements after the core reset taken at core edges %0d and %0d", taken[0], taken[1]);
+      if (taken[0] < OPEN_FIRST || taken[0] > OPEN_LAST) begin
+        fail($sformatf("first placement after the core reset taken at core edge %0d, specified %0d to %0d", taken[0],
+                       OPEN_FIRST, OPEN_LAST));
+      end
+    end
+    while (!phase_done[run]) @(posedge clk_core);
+
+    // ring reset alone in a Msg3, then the refreshed staging
+    reset_in_msg3(3, 1);
+    wait_refreshed();
+    play_phase(4);
+
+    // both resets in a Msg3, then the reset values
+    reset_in_msg3(5, 2);
+    wait_core_ready();
+    play_phase(6);
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
 
-  initial begin
-    ring.gap_percent = (test == "workload") ? 20 : 0;
-    load_case(test);
+  task automatic play_case(input string name);
+    ring.gap_percent = (name == "workload") ? 20 : 0;
+    load_case(name);
     power_on();
-    case (test)
+    case (name)
       "reset_traffic":  test_reset_traffic();
       "reset_short":    test_reset_short();
       "reset_commit":   test_reset_commit();
       "reset_defaults": test_reset_defaults();
+      "rate_reset":     test_rate_reset();
       default:          test_script_only();
     endcase
 
@@ -1226,6 +1326,17 @@
       if (scoreboard.end_queue[c].size() != 0) fail($sformatf("Msg3 of carrier %0d still open at the end", c));
     end
     if (!tones.idle() || !commands.idle()) fail("drivers still busy at the end");
+  endtask
+
+  // A second case (+then) follows the first after a fresh power-on, so that
+  // a run can take two cases
+  initial begin
+    play_case(test);
+    if (second_test != "") begin
+      $display("case %s ended, case %s follows", test, second_test);
+      test = second_test;
+      play_case(test);
+    end
     finish_run();
   end
 
diff -ruN a/tb/tone_source.sv b/tb/tone_source.sv
--- a/tb/tone_source.sv
+++ b/tb/tone_source.sv
@@ -41,9 +41,9 @@
 
   always @(negedge clk) ready_before_edge = tone_tready;
 
-  task automatic load(input string name);
-    $readmemh({"tests/cases/", name, "_tones.hex"}, beats);
-    $readmemh({"tests/cases/", name, "_segments.hex"}, segments);
+  task automatic load(input string folder, input string name);
+    $readmemh({folder, name, "_tones.hex"}, beats);
+    $readmemh({folder, name, "_segments.hex"}, segments);
     beat_count = int'(beats[0][31:0]);
     segment_count = int'(segments[0][31:0]);
     if (beat_count > MAX_BEATS || segment_count > MAX_SEGMENTS) begin

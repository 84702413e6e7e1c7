diff -ruN a/rtl/phase_gen.sv b/rtl/phase_gen.sv
--- a/rtl/phase_gen.sv
+++ b/rtl/phase_gen.sv
@@ -22,6 +22,7 @@
   input  logic [15:0]        loop_base,
   input  logic [191:0]       slot_theta,
   input  logic [191:0]       slot_fw,
+  input  logic [287:0]       slot_quadratic,
   input  logic [63:0]        ctx_tw,
 
   output logic               rot_valid,
@@ -33,7 +34,7 @@
   output logic signed [11:0] rot_sin
 );
 
-  localparam int ROWS = 8;
+  localparam int ROWS = 9;
 
   logic clk_gated;
 
@@ -86,16 +87,15 @@
     return {rows[1], rows[0]};
   endfunction
 
-  // Bits 1:0 of the carry row are always zero, so the sum row's bits 1:0
-  // reach no bit of the phase and neither row keeps them
-  logic [1:0][15:2] phase_terms;
+  logic [1:0][15:0] phase_terms;
 
   always_ff @(posedge clk_gated) begin
     logic [ROWS-1:0][15:0] rows;
-    logic [1:0][15:0]      terms;
     logic [15:0]           theta;
     logic [15:0]           frequency;
     logic [15:0]           ramp;
+    logic [23:0]           terms;
+    logic [7:0]            quadratic;
     logic signed [3:0]     distance;
     logic                  behind;
     logic                  single;
@@ -105,10 +105,12 @@
     theta     = '0;
     frequency = '0;
     ramp      = '0;
+    terms     = '0;
     for (int k = 0; k < 12; k++) begin
       theta     = theta | (slot_theta[16*k +: 16] & {16{tone_select[k]}});
       frequency = frequency | (slot_fw[16*k +: 16] & {16{tone_select[k]}});
       ramp      = ramp | (ctx_tw[16*(k / 3) +: 16] & {16{tone_select[k]}});
+      terms     = terms | (slot_quadratic[24*k +: 24] & {24{tone_select[k]}});
     end
 
     // Symbol distance to the pilot, -3 to 3
@@ -117,6 +119,14 @@
     single   = distance[0];
     double   = (distance == 4'sd2) || (distance == -4'sd2) || (distance == 4'sd3) || (distance == -4'sd3);
 
+    // Second-order term of the rate, Q(|distance|)
+    case ({double, single})
+      2'b01:   quadratic = terms[7:0];
+      2'b10:   quadratic = terms[15:8];
+      2'b11:   quadratic = terms[23:16];
+      default: quadratic = 8'd0;
+    endcase
+
     rows[0] = theta;
     rows[1] = single ? (behind ? ~frequency : frequency) : 16'd0;
     rows[2] = double ? (behind ? ~(frequency << 1) : (frequency << 1)) : 16'd0;
@@ -125,6 +135,7 @@
     rows[5] = tone_index[2] ? ramp << 2 : 16'd0;
     rows[6] = tone_index[3] ? ramp << 3 : 16'd0;
     rows[7] = behind ? 16'(single) + 16'(double) : 16'd0;
+    rows[8] = 16'(signed'(quadratic));
 
     if (tone_fast) begin
       rows    = '0;
@@ -132,9 +143,7 @@
       rows[1] = ~loop_delta;
       rows[2] = ~(loop_delta << 1);
     end
-    terms = compress(rows);
-    phase_terms[0] <= terms[0][15:2];
-    phase_terms[1] <= terms[1][15:2];
+    phase_terms <= compress(rows);
   end
 
   // ---------------------------------------------------------------------------
@@ -148,8 +157,8 @@
   logic [15:0] half_sum;
   logic [15:0] phase_sum;
 
-  assign half_sum           = {phase_terms[0] ^ phase_terms[1], 2'b00};
-  assign carry_generate[0]  = {phase_terms[0] & phase_terms[1], 2'b00};
+  assign half_sum           = phase_terms[0] ^ phase_terms[1];
+  assign carry_generate[0]  = phase_terms[0] & phase_terms[1];
   assign carry_propagate[0] = half_sum;
 
   for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
diff -ruN a/rtl/rach_msg3.sv b/rtl/rach_msg3.sv
--- a/rtl/rach_msg3.sv
+++ b/rtl/rach_msg3.sv
@@ -45,6 +45,8 @@
   input  logic [3:0][4:0] cfg_dmrs_base,
   input  logic [3:0][4:0] cfg_dmrs_delta,
   input  logic [3:0]      cfg_group_hop,
+  input  logic [14:0] cfg_rate_limit,
+  input  logic [3:0]  cfg_rate_shift,
   input  logic        stats_clear,
   input  logic        core_open,
   output logic [15:0] loop_max,
@@ -234,6 +236,7 @@
   logic [15:0]  loop_base;
   logic [191:0] slot_theta;
   logic [191:0] slot_fw;
+  logic [287:0] slot_quadratic;
 
   logic               dr_valid;
   logic [1:0]         dr_carrier;
@@ -268,6 +271,8 @@
     .ctx_fw             (ctx_fw),
     .cfg_loop_shift     (cfg_loop_shift),
     .cfg_pilot_thresh   (cfg_pilot_thresh),
+    .cfg_rate_limit     (cfg_rate_limit),
+    .cfg_rate_shift     (cfg_rate_shift),
     .stats_clear        (stats_clear),
     .loop_max           (loop_max),
     .m3_valid           (m3_valid),
@@ -304,6 +309,7 @@
     .loop_base          (loop_base),
     .slot_theta         (slot_theta),
     .slot_fw            (slot_fw),
+    .slot_quadratic     (slot_quadratic),
     .dr_valid           (dr_valid),
     .dr_carrier         (dr_carrier),
     .dr_slot            (dr_slot),
@@ -451,31 +457,32 @@
   logic signed [11:0] rot_sin;
 
   phase_gen phase_generator (
-    .clk          (clk_core),
-    .rst_n        (rst_n),
-    .scan_en      (scan_en),
-    .clock_enable (demod_active),
-    .tone_valid   (tone_valid),
-    .tone_carrier (tone_carrier),
-    .tone_symbol  (tone_symbol),
-    .tone_index   (tone_index),
-    .tone_slot    (tone_slot),
-    .tone_select  (tone_select),
-    .tone_fast    (tone_fast),
-    .tone_first   (tone_first),
-    .tone_last    (tone_last),
-    .loop_delta   (loop_delta),
-    .loop_base    (loop_base),
-    .slot_theta   (slot_theta),
-    .slot_fw      (slot_fw),
-    .ctx_tw       (ctx_tw),
-    .rot_valid    (rot_valid),
-    .rot_carrier  (rot_carrier),
-    .rot_slot     (rot_slot),
-    .rot_first    (rot_first),
-    .rot_last     (rot_last),
-    .rot_cos      (rot_cos),
-    .rot_sin      (rot_sin)
+    .clk            (clk_core),
+    .rst_n          (rst_n),
+    .scan_en        (scan_en),
+    .clock_enable   (demod_active),
+    .tone_valid     (tone_valid),
+    .tone_carrier   (tone_carrier),
+    .tone_symbol    (tone_symbol),
+    .tone_index     (tone_index),
+    .tone_slot      (tone_slot),
+    .tone_select    (tone_select),
+    .tone_fast      (tone_fast),
+    .tone_first     (tone_first),
+    .tone_last      (tone_last),
+    .loop_delta     (loop_delta),
+    .loop_base      (loop_base),
+    .slot_theta     (slot_theta),
+    .slot_fw        (slot_fw),
+    .slot_quadratic (slot_quadratic),
+    .ctx_tw         (ctx_tw),
+    .rot_valid      (rot_valid),
+    .rot_carrier    (rot_carrier),
+    .rot_slot       (rot_slot),
+    .rot_first      (rot_first),
+    .rot_last       (rot_last),
+    .rot_cos        (rot_cos),
+    .rot_sin        (rot_sin)
   );
 
   derotator rotation (
diff -ruN a/rtl/rach_top.sv b/rtl/rach_top.sv
--- a/rtl/rach_top.sv
+++ b/rtl/rach_top.sv
@@ -111,8 +111,8 @@
   logic         refresh_defaults;
   logic         mirror_write;
   logic         commit_request;
-  logic [156:0] committed_word;
-  logic [236:0] snapshot_word;
+  logic [175:0] committed_word;
+  logic [255:0] snapshot_word;
   logic         active_load;
   logic         snapshot_take;
   logic         core_open;
@@ -139,7 +139,7 @@
     .mirror_write     (mirror_write),
     .commit_request   (commit_request),
     .committed_word   (committed_word),
-    .snapshot_word    (snapshot_word[235:0])
+    .snapshot_word    (snapshot_word[254:0])
   );
 
   cfg_cross crossing (
@@ -148,7 +148,7 @@
     .clk_core         (clk_core),
     .core_rst_n       (core_rst_n),
     .commit_request   (commit_request),
-    .snapshot_loaded  (snapshot_word[236]),
+    .snapshot_loaded  (snapshot_word[255]),
     .committed_write  (committed_write),
     .reload_write     (reload_write),
     .refresh_active   (refresh_active),
@@ -173,6 +173,8 @@
   logic [3:0][4:0] cfg_dmrs_base;
   logic [3:0][4:0] cfg_dmrs_delta;
   logic [3:0]  cfg_group_hop;
+  logic [14:0] cfg_rate_limit;
+  logic [3:0]  cfg_rate_shift;
   logic        stats_clear;
   logic        pass_done;
   logic        pass_busy;
@@ -199,6 +201,8 @@
     .cfg_dmrs_base    (cfg_dmrs_base),
     .cfg_dmrs_delta   (cfg_dmrs_delta),
     .cfg_group_hop    (cfg_group_hop),
+    .cfg_rate_limit   (cfg_rate_limit),
+    .cfg_rate_shift   (cfg_rate_shift),
     .stats_clear      (stats_clear),
     .pass_done        (pass_done),
     .pass_busy        (pass_busy),
@@ -452,6 +456,8 @@
     .cfg_dmrs_base      (cfg_dmrs_base),
     .cfg_dmrs_delta     (cfg_dmrs_delta),
     .cfg_group_hop      (cfg_group_hop),
+    .cfg_rate_limit     (cfg_rate_limit),
+    .cfg_rate_shift     (cfg_rate_shift),
     .stats_clear        (stats_clear),
     .core_open          (core_open),
     .loop_max           (loop_max),
diff -ruN a/rtl/refine.sv b/rtl/refine.sv
--- a/rtl/refine.sv
+++ b/rtl/refine.sv
@@ -24,6 +24,8 @@
 
   input  logic [3:0]   cfg_loop_shift,
   input  logic [15:0]  cfg_pilot_thresh,
+  input  logic [14:0]  cfg_rate_limit,
+  input  logic [3:0]   cfg_rate_shift,
   input  logic         stats_clear,
   output logic [15:0]  loop_max,
 
@@ -65,6 +67,7 @@
   output logic [15:0]  loop_base,
   output logic [191:0] slot_theta,
   output logic [191:0] slot_fw,
+  output logic [287:0] slot_quadratic,
 
   input  logic         dr_valid,
   input  logic [1:0]   dr_carrier,
@@ -86,9 +89,8 @@
   // ---------------------------------------------------------------------------
 
   // Sklansky adders, written out so that each carry takes log2 levels. They
-  // serve the loop filter, the frequency word, the next pilot phase and the
-  // next first-tone base.
-  localparam int ADDERS = 4;
+  // serve the loop filter and the frequency word.
+  localparam int ADDERS = 2;
   logic [ADDERS-1:0][15:0] add_a;
   logic [ADDERS-1:0][15:0] add_b;
   logic [ADDERS-1:0][15:0] add_sum;
@@ -147,6 +149,15 @@
   logic [2:0][15:0]  table_theta  [4];
   logic [2:0][15:0]  table_fw     [4];
 
+  // Rate state, loaded at placement
+  logic [7:0]        frequency_fraction [4];
+  logic [7:0]        theta_fraction     [4];
+  logic [15:0]       rate               [4];
+  logic [14:0]       rate_limit         [4];
+  logic [3:0]        rate_shift         [4];
+  logic [2:0][7:0]   quadratic          [4];
+  logic [2:0][23:0]  table_quadratic    [4];
+
   for (genvar c = 0; c < 4; c++) begin : export_context
     assign ctx_busy[c]               = (state[c] != IDLE) || end_pending[c];
     assign ctx_armed[c]              = state[c] == ARMED;
@@ -159,6 +170,7 @@
     assign ctx_fw[16*c +: 16]        = frequency[c];
     assign slot_theta[48*c +: 48]    = table_theta[c];
     assign slot_fw[48*c +: 48]       = table_fw[c];
+    assign slot_quadratic[72*c +: 72] = table_quadratic[c];
   end
 
   // ---------------------------------------------------------------------------
@@ -255,55 +267,146 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Frequency word and next pilot phase
+  // Frequency word
   // ---------------------------------------------------------------------------
 
-  logic        update_valid;
-  logic [1:0]  update_carrier;
-  logic        update_last;
-  logic [15:0] update_fw;
-  logic [15:0] update_theta;
-
   always_comb begin
     add_a[1] = frequency[loop_carrier];
     add_b[1] = loop_delta;
   end
 
+  // ---------------------------------------------------------------------------
+  // Rate pipeline
+  // ---------------------------------------------------------------------------
+
+  // Runs beside the loop from its own copy of delta, and writes only what
+  // the carrier's next slot reads.
+  logic [15:0] rate_delta;
+
+  always_ff @(posedge clk) begin
+    rate_delta <= filtered;
+  end
+
+  // Rate step, (256 delta) >>> rs with the shift stopping at 8
+  logic        step_valid;
+  logic [1:0]  step_carrier;
+  logic        step_last;
+  logic [23:0] step;
+  logic [3:0]  step_shift;
+
+  assign step_shift = (rate_shift[loop_carrier] > 4'd8) ? 4'd8 : rate_shift[loop_carrier];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      step_valid <= 1'b0;
+    end else begin
+      step_valid <= loop_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    step_carrier <= loop_carrier;
+    step_last    <= loop_last;
+    step         <= 24'(signed'({rate_delta, 8'd0}) >>> step_shift);
+  end
+
+  // Rate sum and clamp to the context's limit
+  logic        advance_valid;
+  logic [1:0]  advance_carrier;
+  logic [15:0] clamped;
+
+  always_comb begin
+    logic signed [24:0] rate_sum;
+    logic signed [24:0] limit;
+
+    rate_sum = 25'(signed'(rate[step_carrier])) + 25'(signed'(step));
+    limit    = 25'(rate_limit[step_carrier]);
+    if (rate_sum > limit) begin
+      clamped = 16'(limit);
+    end else if (rate_sum < -limit) begin
+      clamped = 16'(-limit);
+    end else begin
+      clamped = 16'(rate_sum);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      advance_valid <= 1'b0;
+    end else begin
+      advance_valid <= step_valid && !step_last;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    advance_carrier <= step_carrier;
+  end
+
+  // F + rho and P + 7 F' + (7 rho) >>> 1, with 8 fraction bits
+  logic [23:0] corrected;
+  logic [23:0] next_frequency;
+  logic [23:0] next_theta;
+  logic [23:0] drift;
+
+  assign corrected      = {frequency[advance_carrier], frequency_fraction[advance_carrier]};
+  assign drift          = 24'(signed'(rate[advance_carrier]) * 7 >>> 1);
+  assign next_frequency = corrected + 24'(signed'(rate[advance_carrier]));
+  assign next_theta     = {theta[advance_carrier], theta_fraction[advance_carrier]} + (corrected << 3) - corrected + drift;
+
+  logic        product_valid;
+  logic [1:0]  product_carrier;
+  logic [27:0] product;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      update_valid <= 1'b0;
+      product_valid <= 1'b0;
     end else begin
-      update_valid <= loop_valid;
+      product_valid <= advance_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    update_carrier <= loop_carrier;
-    update_last    <= loop_last;
-    update_fw      <= add_sum[1];
-    update_theta   <= theta[loop_carrier];
+    product_carrier <= advance_carrier;
+    product         <= 28'(signed'(rate[advance_carrier]) * 28'sd2341);
   end
 
-  // theta + 7 fw' and theta + 4 fw' + 2, the first-tone base of the next slot
+  // Q(k) = (k^2 x 2341 rho + 2^22) >>> 23 for k = 1 to 3
+  logic [2:0][7:0] next_quadratic;
+
   always_comb begin
-    logic [15:0] row_a;
-    logic [15:0] row_b;
-    logic [15:0] row_c;
-    logic [15:0] sum_first;
-    logic [15:0] carry_first;
-
-    row_a = update_theta;
-    row_b = update_fw << 3;
-    row_c = ~update_fw;
-    sum_first   = row_a ^ row_b ^ row_c;
-    carry_first = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
-    add_a[2] = sum_first;
-    add_b[2] = carry_first | 16'd1;
+    logic signed [30:0] single;
+    logic signed [30:0] four;
+    logic signed [30:0] nine;
+
+    single = 31'(signed'(product));
+    four   = single <<< 2;
+    nine   = (single <<< 3) + single;
+    next_quadratic[0] = 8'((single + 31'sd4194304) >>> 23);
+    next_quadratic[1] = 8'((four + 31'sd4194304) >>> 23);
+    next_quadratic[2] = 8'((nine + 31'sd4194304) >>> 23);
+  end
+
+  logic        base_valid;
+  logic [1:0]  base_carrier;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      base_valid <= 1'b0;
+    end else begin
+      base_valid <= product_valid;
+    end
+  end
 
-    add_a[3] = update_theta;
-    add_b[3] = (update_fw << 2) | 16'd2;
+  always_ff @(posedge clk) begin
+    base_carrier <= product_carrier;
   end
 
+  // First-tone base of the next slot, P - 3 F + Q(3) + 2 on the integer parts
+  logic [15:0] next_base;
+
+  assign next_base = theta[base_carrier] - (frequency[base_carrier] << 1) - frequency[base_carrier]
+                   + 16'(signed'(quadratic[base_carrier][2])) + 16'd2;
+
   // ---------------------------------------------------------------------------
   // Context state
   // ---------------------------------------------------------------------------
@@ -379,7 +482,8 @@
           slot_index[c] <= (slot_index[c] == 2'd2) ? 2'd0 : slot_index[c] + 2'd1;
         end
 
-        if (update_valid && (update_carrier == 2'(c)) && !update_last) begin
+        // The next pilot's factors wait for the advanced pilot phase
+        if (advance_valid && (advance_carrier == 2'(c))) begin
           pilot_setup[c] <= 1'b1;
         end
 
@@ -412,16 +516,18 @@
 
     always_ff @(posedge clk) begin
       if (ctx_start_valid && (ctx_start_carrier == 2'(c))) begin
-        tag[c]       <= ctx_start_tag;
-        score[c]     <= ctx_start_score;
-        slots[c]     <= ctx_start_slots;
-        frequency[c] <= ctx_start_fw;
-        ramp[c]      <= ctx_start_tw;
+        tag[c]        <= ctx_start_tag;
+        score[c]      <= ctx_start_score;
+        slots[c]      <= ctx_start_slots;
+        ramp[c]       <= ctx_start_tw;
+        rate_limit[c] <= cfg_rate_limit;
+        rate_shift[c] <= cfg_rate_shift;
       end
 
       if (init_valid && (init_carrier == 2'(c))) begin
-        theta[c] <= init_theta;
-        base[c]  <= 16'd2;
+        theta[c]          <= init_theta;
+        theta_fraction[c] <= 8'd0;
+        base[c]           <= 16'd2;
       end
 
       // The re-score replaces the detection score once it is formed
@@ -435,18 +541,41 @@
         end
       end
 
-      if (update_valid && (update_carrier == 2'(c))) begin
-        theta[c] <= add_sum[2];
-        base[c]  <= add_sum[3];
+      if (advance_valid && (advance_carrier == 2'(c))) begin
+        {theta[c], theta_fraction[c]} <= next_theta;
+      end
+
+      if (base_valid && (base_carrier == 2'(c))) begin
+        base[c] <= next_base;
       end
     end
 
-    // Frequency word and the slot tables that the data phase reads
+    // Frequency word, rate and the slot tables that the data phase reads
     always_ff @(posedge clk) begin
+      if (ctx_start_valid && (ctx_start_carrier == 2'(c))) begin
+        frequency[c]          <= ctx_start_fw;
+        frequency_fraction[c] <= 8'd0;
+        rate[c]               <= 16'd0;
+        quadratic[c]          <= '0;
+      end
+
       if (loop_valid && (loop_carrier == 2'(c))) begin
         frequency[c]                  <= add_sum[1];
         table_fw[c][loop_slot]        <= add_sum[1];
         table_theta[c][loop_slot]     <= theta[c];
+        table_quadratic[c][loop_slot] <= quadratic[c];
+      end
+
+      if (step_valid && (step_carrier == 2'(c))) begin
+        rate[c] <= clamped;
+      end
+
+      if (advance_valid && (advance_carrier == 2'(c))) begin
+        {frequency[c], frequency_fraction[c]} <= next_frequency;
+      end
+
+      if (product_valid && (product_carrier == 2'(c))) begin
+        quadratic[c] <= next_quadratic;
       end
     end
   end
diff -ruN a/rtl/reg_core.sv b/rtl/reg_core.sv
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -8,10 +8,10 @@
 
   // Crossing
   input  logic         active_load,
-  input  logic [156:0] committed_word,
+  input  logic [175:0] committed_word,
   input  logic         snapshot_take,
   input  logic         core_open,
-  output logic [236:0] snapshot_word,
+  output logic [255:0] snapshot_word,
 
   // Active configuration
   output logic [3:0]   cfg_enable,
@@ -25,6 +25,8 @@
   output logic [3:0][4:0] cfg_dmrs_base,
   output logic [3:0][4:0] cfg_dmrs_delta,
   output logic [3:0]   cfg_group_hop,
+  output logic [14:0]  cfg_rate_limit,
+  output logic [3:0]   cfg_rate_shift,
   output logic         stats_clear,
 
   // Status sources
@@ -44,6 +46,8 @@
   localparam logic [15:0] DEFAULT_PILOT_THRESH = 16'h0100;
   localparam logic [3:0]  DEFAULT_EXPIRY       = 4'd8;
   localparam logic [79:0] DEFAULT_CELLS        = 80'd0;
+  localparam logic [14:0] DEFAULT_RATE_LIMIT   = 15'd0;
+  localparam logic [3:0]  DEFAULT_RATE_SHIFT   = 4'd3;
 
   // --------------------------------------------------------------------------
   // Active configuration
@@ -62,6 +66,8 @@
       cfg_pilot_thresh <= DEFAULT_PILOT_THRESH;
       cfg_expiry       <= DEFAULT_EXPIRY;
       cfg_cells        <= DEFAULT_CELLS;
+      cfg_rate_limit   <= DEFAULT_RATE_LIMIT;
+      cfg_rate_shift   <= DEFAULT_RATE_SHIFT;
     end else if (active_load) begin
       {cfg_enable,
        cfg_threshold,
@@ -70,7 +76,9 @@
        cfg_demap_shift,
        cfg_pilot_thresh,
        cfg_expiry,
-       cfg_cells} <= committed_word[155:0];
+       cfg_cells,
+       cfg_rate_limit,
+       cfg_rate_shift} <= committed_word[174:0];
     end
   end
 
@@ -87,7 +95,7 @@
     if (!rst_n) begin
       stats_clear <= 1'b0;
     end else begin
-      stats_clear <= active_load & committed_word[156];
+      stats_clear <= active_load & committed_word[175];
     end
   end
 
@@ -174,6 +182,8 @@
         cfg_pilot_thresh,
         cfg_expiry,
         cfg_cells,
+        cfg_rate_limit,
+        cfg_rate_shift,
         detections,
         drops,
         pass_max,
diff -ruN a/rtl/reg_ring.sv b/rtl/reg_ring.sv
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -29,8 +29,8 @@
   output logic         commit_request,
 
   // Held words
-  output logic [156:0] committed_word,
-  input  logic [235:0] snapshot_word
+  output logic [175:0] committed_word,
+  input  logic [254:0] snapshot_word
 );
 
   // Register addresses
@@ -40,6 +40,7 @@
   localparam logic [7:0] ADDRESS_REPS     = 8'h03;
   localparam logic [7:0] ADDRESS_LOOP     = 8'h04;
   localparam logic [7:0] ADDRESS_EXPIRY   = 8'h05;
+  localparam logic [7:0] ADDRESS_RATE     = 8'h06;
   localparam logic [7:0] ADDRESS_COMMIT   = 8'h08;
   localparam logic [7:0] ADDRESS_STATUS   = 8'h09;
   localparam logic [7:0] ADDRESS_PASS_MAX = 8'h0A;
@@ -52,7 +53,7 @@
   localparam logic [7:0] ADDRESS_CELL3    = 8'h13;
 
   localparam logic [31:0] IDENTITY     = 32'h5241_4348;
-  localparam logic [31:0] CAPABILITIES = {16'd0, 8'd16, 4'd4, 4'(LANES)};
+  localparam logic [31:0] CAPABILITIES = {15'd0, 1'b1, 8'd16, 4'd4, 4'(LANES)};
 
   // Reset configuration
   localparam logic [3:0]  DEFAULT_ENABLE       = 4'hF;
@@ -63,8 +64,10 @@
   localparam logic [15:0] DEFAULT_PILOT_THRESH = 16'h0100;
   localparam logic [3:0]  DEFAULT_EXPIRY       = 4'd8;
   localparam logic [79:0] DEFAULT_CELLS        = 80'd0;
+  localparam logic [14:0] DEFAULT_RATE_LIMIT   = 15'd0;
+  localparam logic [3:0]  DEFAULT_RATE_SHIFT   = 4'd3;
 
-  localparam logic [155:0] DEFAULT_CONFIG = {
+  localparam logic [174:0] DEFAULT_CONFIG = {
     DEFAULT_ENABLE,
     DEFAULT_THRESHOLD,
     DEFAULT_REPS,
@@ -72,7 +75,9 @@
     DEFAULT_DEMAP_SHIFT,
     DEFAULT_PILOT_THRESH,
     DEFAULT_EXPIRY,
-    DEFAULT_CELLS
+    DEFAULT_CELLS,
+    DEFAULT_RATE_LIMIT,
+    DEFAULT_RATE_SHIFT
   };
 
   localparam logic [1:0] STATUS_OK          = 2'b00;
@@ -92,13 +97,15 @@
   logic [3:0]  stage_demap_shift;
   logic [15:0] stage_pilot_thresh;
   logic [3:0]  stage_expiry;
+  logic [14:0] stage_rate_limit;
+  logic [3:0]  stage_rate_shift;
 
   // Per carrier {group hop, Delta_ss, DMRS base, cell identity}
   logic [3:0][19:0] stage_cells;
 
-  logic [155:0] stage_config;
-  logic [155:0] snapshot_config;
-  logic [155:0] refresh_config;
+  logic [174:0] stage_config;
+  logic [174:0] snapshot_config;
+  logic [174:0] refresh_config;
 
   assign stage_config = {
     stage_enable,
@@ -108,10 +115,12 @@
     stage_demap_shift,
     stage_pilot_thresh,
     stage_expiry,
-    stage_cells
+    stage_cells,
+    stage_rate_limit,
+    stage_rate_shift
   };
 
-  assign snapshot_config = snapshot_word[235:80];
+  assign snapshot_config = snapshot_word[254:80];
   assign refresh_config  = refresh_active ? snapshot_config : DEFAULT_CONFIG;
 
   logic write_ctrl;
@@ -120,6 +129,7 @@
   logic write_loop;
   logic write_expiry;
   logic write_cell;
+  logic write_rate;
 
   assign write_ctrl     = write_valid & (write_address == ADDRESS_CTRL);
   assign write_thresh   = write_valid & (write_address == ADDRESS_THRESH);
@@ -127,6 +137,7 @@
   assign write_loop     = write_valid & (write_address == ADDRESS_LOOP);
   assign write_expiry   = write_valid & (write_address == ADDRESS_EXPIRY);
   assign write_cell     = write_valid & (write_address[7:2] == ADDRESS_CELL0[7:2]);
+  assign write_rate     = write_valid & (write_address == ADDRESS_RATE);
   assign commit_request = write_valid & (write_address == ADDRESS_COMMIT);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -140,6 +151,8 @@
       stage_pilot_thresh <= DEFAULT_PILOT_THRESH;
       stage_expiry       <= DEFAULT_EXPIRY;
       stage_cells        <= DEFAULT_CELLS;
+      stage_rate_limit   <= DEFAULT_RATE_LIMIT;
+      stage_rate_shift   <= DEFAULT_RATE_SHIFT;
     end else if (refresh_active || refresh_defaults) begin
       {stage_enable,
        stage_threshold,
@@ -148,7 +161,9 @@
        stage_demap_shift,
        stage_pilot_thresh,
        stage_expiry,
-       stage_cells} <= refresh_config;
+       stage_cells,
+       stage_rate_limit,
+       stage_rate_shift} <= refresh_config;
       stage_clear <= 1'b0;
     end else begin
       // The commit takes clear_stats with it, so it acts once
@@ -182,6 +197,11 @@
       if (write_cell) begin
         stage_cells[write_address[1:0]] <= {write_data[31], write_data[28:24], write_data[20:16], write_data[8:0]};
       end
+
+      if (write_rate) begin
+        stage_rate_limit <= write_data[14:0];
+        stage_rate_shift <= write_data[19:16];
+      end
     end
   end
 
@@ -191,7 +211,7 @@
 
   // No reset, so that a ring reset never disturbs a word the core may be
   // capturing. It is written only while the request is low.
-  logic [155:0] committed_config;
+  logic [174:0] committed_config;
   logic        committed_clear;
 
   always_ff @(posedge clk) begin
@@ -275,6 +295,10 @@
         access_read_data = {28'd0, stage_expiry};
       end
 
+      ADDRESS_RATE: begin
+        access_read_data = {12'd0, stage_rate_shift, 1'b0, stage_rate_limit};
+      end
+
       ADDRESS_COMMIT: begin
         address_valid = ~access_read;
         core_register = 1'b1;

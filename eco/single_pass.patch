diff --git a/formal/seq_equal.sv b/formal/seq_equal.sv
index dbaa467..4a45bde 100644
--- a/formal/seq_equal.sv
+++ b/formal/seq_equal.sv
@@ -9,6 +9,7 @@ module seq_equal
   input  logic [1:0][9:0]       rec_holdoff,
   input  logic [1:0][7:0]       rec_lead,
   input  logic [1:0][7:0]       rec_window,
+  input  logic [1:0]            rec_single,
   input  logic                  pass_done,
   input  logic signed [31:0]    sum_a,
   input  logic signed [31:0]    sum_b,
@@ -52,7 +53,7 @@ module seq_equal
   pfit_seq u_original (
     .clk(clk), .rst_n(rst_n),
     .rec_full(rec_full), .rec_pixel(rec_pixel), .rec_thr(rec_thr), .rec_holdoff(rec_holdoff),
-    .rec_lead(rec_lead), .rec_window(rec_window), .rec_release(original.rec_release),
+    .rec_lead(rec_lead), .rec_window(rec_window), .rec_single(rec_single), .rec_release(original.rec_release),
     .pass_start(original.pass_start), .pass_cmd(original.pass_cmd), .pass_done(pass_done),
     .sum_a(sum_a), .sum_b(sum_b), .energy(energy),
     .det_thr(original.det_thr), .det_holdoff(original.det_holdoff), .det_lead(original.det_lead),
@@ -67,7 +68,7 @@ module seq_equal
   pfit_seq_mutant u_mutant (
     .clk(clk), .rst_n(rst_n),
     .rec_full(rec_full), .rec_pixel(rec_pixel), .rec_thr(rec_thr), .rec_holdoff(rec_holdoff),
-    .rec_lead(rec_lead), .rec_window(rec_window), .rec_release(mutant.rec_release),
+    .rec_lead(rec_lead), .rec_window(rec_window), .rec_single(rec_single), .rec_release(mutant.rec_release),
     .pass_start(mutant.pass_start), .pass_cmd(mutant.pass_cmd), .pass_done(pass_done),
     .sum_a(sum_a), .sum_b(sum_b), .energy(energy),
     .det_thr(mutant.det_thr), .det_holdoff(mutant.det_holdoff), .det_lead(mutant.det_lead),
diff --git a/rtl/pfit.sv b/rtl/pfit.sv
index 216e218..37a1233 100644
--- a/rtl/pfit.sv
+++ b/rtl/pfit.sv
@@ -70,6 +70,7 @@ module pfit
   logic [1:0][9:0]       rec_holdoff;
   logic [1:0][7:0]       rec_lead;
   logic [1:0][7:0]       rec_window;
+  logic [1:0]            rec_single;
   logic                  rec_release;
 
   logic                  pass_start;
@@ -151,6 +152,7 @@ module pfit
     .rec_holdoff  (rec_holdoff),
     .rec_lead     (rec_lead),
     .rec_window   (rec_window),
+    .rec_single   (rec_single),
     .rec_release  (rec_release)
   );
 
@@ -261,6 +263,7 @@ module pfit
     .rec_holdoff (rec_holdoff),
     .rec_lead    (rec_lead),
     .rec_window  (rec_window),
+    .rec_single  (rec_single),
     .rec_release (rec_release),
     .pass_start  (pass_start),
     .pass_cmd    (pass_cmd),
diff --git a/rtl/pfit_ingest.sv b/rtl/pfit_ingest.sv
index 4cb0c60..2cc8b45 100644
--- a/rtl/pfit_ingest.sv
+++ b/rtl/pfit_ingest.sv
@@ -32,6 +32,7 @@ module pfit_ingest
   output logic [1:0][9:0]      rec_holdoff,
   output logic [1:0][7:0]      rec_lead,
   output logic [1:0][7:0]      rec_window,
+  output logic [1:0]           rec_single,
   input  logic                 rec_release
 );
 
@@ -68,6 +69,9 @@ module pfit_ingest
   logic        start_ok;
   logic        capture_select;
   logic        capture_meta;
+  logic        first_pulse;
+  logic        sel_single;
+  logic        start_pulse;
 
   // beat registers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -87,9 +91,12 @@ module pfit_ingest
   // record kind at the first beat
   assign first_beat = beat_take && !active;
 
+  // a single-pass record is a pulse record that the sequencer fits once
+  assign first_pulse = (beat_user[7:6] == KIND_PULSE) || (beat_user[7:6] == KIND_SINGLE);
+
   always_comb begin
     first_mode = MODE_DISCARD;
-    if (beat_user[7:6] == KIND_PULSE) begin
+    if (first_pulse) begin
       if ((&phase_valid) && !rec_full[write_buf]) begin
         first_mode = MODE_PULSE;
       end
@@ -121,9 +128,11 @@ module pfit_ingest
 
   assign pulse_room = pending_pulse ? !rec_full[!write_buf] : !rec_full[write_buf];
 
+  assign start_pulse = (s_axis_tuser[7:6] == KIND_PULSE) || (s_axis_tuser[7:6] == KIND_SINGLE);
+
   always_comb begin
     start_ok = 1'b1;
-    if (s_axis_tuser[7:6] == KIND_PULSE) begin
+    if (start_pulse) begin
       start_ok = !(&phase_valid_ahead) || pulse_room;
     end else if (s_axis_tuser[7:6] == KIND_TEMPLATE) begin
       start_ok = (rec_full == 2'b00) && !pending_pulse;
@@ -233,9 +242,12 @@ module pfit_ingest
     end
   end
 
+  // tuser[7] tells a single-pass record from a pulse record once the decode
+  // has taken both as pulse records
   always_ff @(posedge clk) begin
     if (first_beat) begin
       sel_pixel <= beat_user[5:0];
+      sel_single <= beat_user[7];
     end
   end
 
@@ -246,6 +258,7 @@ module pfit_ingest
       rec_holdoff[write_buf] <= sel_holdoff;
       rec_lead[write_buf] <= sel_lead;
       rec_window[write_buf] <= sel_window;
+      rec_single[write_buf] <= sel_single;
     end
   end
 
diff --git a/rtl/pfit_pkg.sv b/rtl/pfit_pkg.sv
index cf3c9c1..e0015d3 100644
--- a/rtl/pfit_pkg.sv
+++ b/rtl/pfit_pkg.sv
@@ -24,6 +24,7 @@ package pfit_pkg;
   // record kinds in s_axis_tuser[7:6]
   localparam logic [1:0] KIND_PULSE = 2'b00;
   localparam logic [1:0] KIND_TEMPLATE = 2'b01;
+  localparam logic [1:0] KIND_SINGLE = 2'b10;
 
   typedef enum logic [1:0] {
     PASS_DETECT,
diff --git a/rtl/pfit_seq.sv b/rtl/pfit_seq.sv
index ae905a6..8d20780 100644
--- a/rtl/pfit_seq.sv
+++ b/rtl/pfit_seq.sv
@@ -10,6 +10,7 @@ module pfit_seq
   input  logic [1:0][9:0]           rec_holdoff,
   input  logic [1:0][7:0]           rec_lead,
   input  logic [1:0][7:0]           rec_window,
+  input  logic [1:0]                rec_single,
   output logic                      rec_release,
 
   output logic                      pass_start,
@@ -275,9 +276,10 @@ module pfit_seq
     end
   end
 
-  // the last subtract pass of the first two iterations re-detects unless the table is full
+  // the last subtract pass of the first two iterations re-detects unless the
+  // table is full or the record is a single-pass one
   assign issue_detect = (step == STEP_DETECT) ||
-                        ((step == STEP_SUB_LAST) && (iteration != 2'd3) && (count != 3'd4));
+                        ((step == STEP_SUB_LAST) && (iteration != 2'd3) && (count != 3'd4) && !rec_single[record_buf]);
   assign pass_complete = !mac_wait && !det_wait;
   assign found_slot = count + found;
   assign event_count = empty ? 3'd1 : count;

diff --git a/design.json b/design.json
index 4fd2151..0fd5dee 100644
--- a/design.json
+++ b/design.json
@@ -59,13 +59,13 @@
       "+test=workload",
       "+test=backpressure",
       "+test=reload",
-      "+test=ring",
-      "+test=core_reset",
+      "+test=ring,single_mixed",
+      "+test=core_reset,single_reset",
       "+test=ring_reset",
       "+test=both_resets",
-      "+test=onsets",
+      "+test=onsets,single_one,single_hidden,single_time",
       "+test=extremes",
-      "+test=malformed",
+      "+test=malformed,single_void",
       "+test=passthrough",
       "+test=amplitude,empty_counts"
     ]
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
diff --git a/model/pfit_model.sv b/model/pfit_model.sv
index 13fe083..1e4962f 100644
--- a/model/pfit_model.sv
+++ b/model/pfit_model.sv
@@ -12,6 +12,7 @@ package pfit_model;
 
   localparam bit [1:0] KIND_PULSE = 2'b00;
   localparam bit [1:0] KIND_TEMPLATE = 2'b01;
+  localparam bit [1:0] KIND_SINGLE = 2'b10;
 
   typedef shortint record_t[SAMPLES];
   typedef bit [7:0] segment_t[SEGMENT];
@@ -86,6 +87,7 @@ package pfit_model;
 
   class pfit_result;
     int pixel;
+    bit single;
     bit empty;
     bit [63:0] words[$];
     int iterations;
@@ -110,9 +112,9 @@ package pfit_model;
 
     function string summary();
       string text;
-      text = $sformatf("pixel %0d iterations %0d found %0d/%0d/%0d pulses %0d dropped %0d/%0d",
-                       pixel, iterations, found[0], found[1], found[2], size, dropped_floor,
-                       dropped_ratio);
+      text = $sformatf("%spixel %0d iterations %0d found %0d/%0d/%0d pulses %0d dropped %0d/%0d",
+                       single ? "single pass, " : "", pixel, iterations, found[0], found[1],
+                       found[2], size, dropped_floor, dropped_ratio);
       for (int j = 0; j < size; j++)
         text = {text, $sformatf(" [%0d.%0d a=%0d]", onset[j], phase[j], amplitude[j])};
       return {text, $sformatf(" E=%0d", energy)};
@@ -190,12 +192,12 @@ package pfit_model;
           foreach (buffer[n]) bank[user[1:0]][n] = buffer[n];
           bank_valid[user[1:0]] = 1;
           outcome = $sformatf("template %0d loaded", user[1:0]);
-        end else if (user[7:6] != KIND_PULSE) begin
+        end else if (user[7:6] != KIND_PULSE && user[7:6] != KIND_SINGLE) begin
           outcome = "unknown kind discarded";
         end else if (!bank_ready()) begin
           outcome = "pulse record discarded, template void";
         end else begin
-          result = fit(buffer, user[5:0], copy_at_start);
+          result = fit(buffer, user[5:0], copy_at_start, user[7:6] == KIND_SINGLE);
           outcome = result.summary();
           fitted = 1;
         end
@@ -361,7 +363,8 @@ package pfit_model;
       return energy;
     endfunction
 
-    function pfit_result fit(const ref record_t x, input int pixel, input segment_t copy);
+    function pfit_result fit(const ref record_t x, input int pixel, input segment_t copy,
+                             input bit single = 0);
       pfit_result res;
       longint thr;
       int holdoff_eff;
@@ -383,6 +386,7 @@ package pfit_model;
 
       res = new();
       res.pixel = pixel;
+      res.single = single;
       edge_triggered = 0;
       edge_excluded = 0;
       late_triggers = 0;
@@ -446,7 +450,7 @@ package pfit_model;
         // residual
         energy = subtract(x, r, res, size, onset, phase, amp);
         old_size = size;
-        if (iteration == ITERATIONS - 1 || size == PULSES) break;
+        if (iteration == ITERATIONS - 1 || size == PULSES || single) break;
 
         // re-detect
         table_onset.delete();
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
diff --git a/tb/README.rst b/tb/README.rst
index 9180315..d19b72f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -97,11 +97,11 @@ Runs
        crossing in the last samples that the pivot floor drops, and all-zero
        templates.
    * - ``+test=malformed``
-     - Short, long, one-beat and unknown-kind records, and short and long
-       template records, each of which voids its phase until it is reloaded.
-       While a phase is void, a well-formed pulse record and a record of
-       unknown kind that carry the phase in ``tuser[1:0]`` are sent, and the
-       pulse record after each must still be discarded.
+     - Short, long, one-beat and unknown-kind (11) records, a single-pass
+       record, and short and long template records, each of which voids its
+       phase until it is reloaded. While a phase is void, a well-formed pulse
+       record and a single-pass record that carry the phase in ``tuser[1:0]``
+       are sent, and the pulse record after each must still be discarded.
    * - ``+test=passthrough``
      - Random raw-trace traffic through six core resets.
    * - ``+test=amplitude``
@@ -146,6 +146,68 @@ occur, since the detect pass takes at most four triggers. The count register
 has no reset, which no port shows, because every detect pass writes it
 before an empty event can leave.
 
+Single-pass records
+-------------------
+
+A record of kind 10 is a single-pass pulse record. It is taken, stored,
+discarded and fitted as a pulse record of kind 00, but it ends after its
+first iteration, so the residual of that iteration gives the energy and no
+re-detect runs. The model fits it with the same code and stops where a full
+table or the last iteration would stop a pulse record. Its tests follow four
+of the runs above in their ``+test`` lists.
+
+Most of these records are pile-ups in which the second pulse lies inside
+the holdoff of the first, so that the detect pass misses it and the re-detect
+of a pulse record finds it. The model is asked before a record is sent, and
+the bench fails if it finds no such record.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - plusargs
+     - what the run checks
+   * - ``+test=onsets,single_one,single_hidden,single_time``
+     - ``onsets`` as above. Then eight single-pass records of one pulse,
+       half of them large at 1/8-sample offsets, each of which must give one
+       event with the record's pixel, found within a quarter sample of the
+       pulse. A single-pass pulse that crosses in the last samples with
+       ``lead`` 0 must be dropped by the pivot floor and give an empty event
+       with a count of 1. Then records of two, three and four pulses with one
+       hidden from the detect pass, each sent as kind 00 and as kind 10 with
+       the same samples and pixel, in both orders. The model must predict
+       other events for the two kinds, and the events at the port must differ
+       in the same way. Last, a sustained stream of 24 single-pass records
+       of one to four pulses. It prints ``FIGURE single_pass_cycles`` and
+       ``FIGURE single_pass_single_pulse_cycles``, the longest fit time of
+       all single-pass records and of those that end with one pulse, counted
+       as in ``workload``. It fails if the single-pulse time exceeds the
+       limit of ``workload``'s single-pulse records (1,024 cycles), if any
+       single-pass time exceeds 14 pass times (3,584 cycles), or if a size
+       from one to four pulses was not measured.
+   * - ``+test=ring,single_mixed``
+     - ``ring`` as above, then a sustained stream of kinds 00, 10 and 11 with
+       short and long single-pass records and a short record of kind 11
+       among them. Every order of kinds 00 and 10 must be seen with the second
+       record taken while the first is fitted. A template reload arrives
+       while one single-pass record is fitted and the next is queued, and the
+       run fails unless it met both.
+   * - ``+test=core_reset,single_reset``
+     - ``core_reset`` as above. Then two core resets while a record is fitted,
+       a single-pass one and a kind 00 one. A single-pass record is offered
+       through each reset, so that it is the first access after it, and must
+       be taken and discarded because the templates are void. A single-pass
+       probe after the reload must give an empty event at the reset core
+       copy, and after the update the same samples as kind 00 and kind 10 must
+       give different events.
+   * - ``+test=malformed,single_void``
+     - ``malformed`` as above. Then short, long and one-beat single-pass
+       records, and short and long template records. While a phase is void,
+       single-pass records, a pulse record with the same samples and a
+       record of kind 11 that carries the phase in ``tuser[1:0]`` are sent.
+       Each must be discarded, and the single-pass records after the reload
+       must be fitted.
+
 Checks in every run
 -------------------
 
@@ -195,8 +257,9 @@ Files and build
    * - ``tb/pfit_tb.sv``
      - top-level testbench
    * - ``tb/pfit_tb_model.sv``
-     - self-check of the model alone (clean, noisy and piled pulses, the solver
-       against a floating-point fit, malformed records, zero templates)
+     - self-check of the model alone (clean, noisy and piled pulses,
+       single-pass records against the full fit, the solver against a
+       floating-point fit, malformed records, zero templates)
    * - ``tb/models/``
      - behavioural models of the SRAM macros
 
diff --git a/tb/pfit_tb.sv b/tb/pfit_tb.sv
index 05d5587..4894546 100644
--- a/tb/pfit_tb.sv
+++ b/tb/pfit_tb.sv
@@ -173,6 +173,9 @@ module pfit_tb;
   longint four_cycles = 0;
   int single_count = 0;
   int four_count = 0;
+  longint single_pass_cycles = 0;
+  longint single_pass_one_cycles = 0;
+  int single_pass_sizes[PULSES + 1];
   bit [63:0] seen_words[$];
 
   // pass-through history of pre-edge inputs
@@ -273,7 +276,8 @@ module pfit_tb;
     e.has_other = 0;
     if (record_alt.exists(b.record)) begin
       pfit_result other;
-      other = model.fit(model.buffer, model.user[5:0], record_alt[b.record]);
+      other = model.fit(model.buffer, model.user[5:0], record_alt[b.record],
+                        model.user[7:6] == KIND_SINGLE);
       e.has_other = 1;
       e.other = other.words;
       e.other_alive = 1;
@@ -333,6 +337,16 @@ module pfit_tb;
                e.other_alive ? "taken" : "not taken");
     end
     last_event_at[e.record] = cycle;
+    if (previous_last_event >= 0 && test == "single_time" && e.result.single) begin
+      longint start;
+      longint spent;
+      start = (e.last_beat > previous_last_event) ? e.last_beat : previous_last_event;
+      spent = cycle - start;
+      single_pass_sizes[e.result.size]++;
+      if (spent > single_pass_cycles) single_pass_cycles = spent;
+      if (!e.result.empty && e.result.size == 1 && spent > single_pass_one_cycles)
+        single_pass_one_cycles = spent;
+    end
     if (previous_last_event >= 0 && test == "workload") begin
       longint start;
       longint spent;
@@ -643,7 +657,7 @@ module pfit_tb;
       beats.push_back(b);
     end
     record_note[id] = note;
-    if (user[7:6] == KIND_PULSE) begin
+    if (user[7:6] == KIND_PULSE || user[7:6] == KIND_SINGLE) begin
       record_pixel[id] = user[5:0];
       if (user[5:0] >= 32) unstarted_high++;
     end
@@ -1544,8 +1558,8 @@ module pfit_tb;
     wait_drained();
   endtask
 
-  // well-formed records of other kinds whose tuser[1:0] names the void phase, each followed by
-  // a pulse record that must still be discarded
+  // well-formed pulse and single-pass records whose tuser[1:0] names the void phase, each
+  // followed by a pulse record that must still be discarded
   function automatic void void_phase_records(int phase, ref int checks[$]);
     record_t x;
     pulse_set pulses;
@@ -1555,7 +1569,7 @@ module pfit_tb;
                       "pulse record of the void phase's low pixel bits"));
     checks.push_back(push_record(x, random_pixel_user(), BEATS, "template still void"));
     void'(push_record(x, {2'b10, 4'(rng.next()), 2'(phase)}, BEATS,
-                      "unknown kind with the void phase in tuser"));
+                      "single pass with the void phase in tuser"));
     checks.push_back(push_record(x, random_pixel_user(), BEATS, "template still void"));
   endfunction
 
@@ -1573,7 +1587,7 @@ module pfit_tb;
     send_random_records(1);
     void'(push_record(x, random_pixel_user(), rng.range(513, 700), "long"));
     send_random_records(1);
-    void'(push_record(x, {2'b10, 6'(rng.next())}, BEATS, "unknown kind"));
+    void'(push_record(x, {2'b10, 6'(rng.next())}, BEATS, "single pass"));
     void'(push_record(x, {2'b11, 6'(rng.next())}, BEATS, "unknown kind"));
     void'(push_record(x, {2'b11, 6'(rng.next())}, rng.range(2, 510), "unknown kind, short"));
     void'(push_record(x, random_pixel_user(), 1, "one beat"));
@@ -1796,6 +1810,387 @@ module pfit_tb;
       if (!reached[c] || !observed[c]) fail($sformatf("empty counts: count %0d not reached", c));
   endtask
 
+  // single-pass records
+
+  typedef bit [63:0] words_t[$];
+
+  function automatic bit same_words(words_t a, words_t b);
+    if (a.size() != b.size()) return 0;
+    foreach (a[i]) if (a[i] !== b[i]) return 0;
+    return 1;
+  endfunction
+
+  // words of the k-th record that gave events in this test, split at the last bit
+  function automatic words_t port_group(int k);
+    words_t words;
+    int index;
+    index = 0;
+    foreach (seen_words[i]) begin
+      if (index == k) words.push_back(seen_words[i]);
+      if (seen_words[i][45]) index++;
+    end
+    return words;
+  endfunction
+
+  // count pulses of a four-pulse pile-up, of which the second is hidden in the holdoff of the
+  // first, so that the full fit finds it on a re-detect and the single-pass fit does not
+  function automatic bit hidden_record(output record_t x, input int pixel, input int count);
+    int holdoff_eff;
+    holdoff_eff = (holdoff(exp_copy) > HOLDOFF_MIN) ? holdoff(exp_copy) : HOLDOFF_MIN;
+    for (int tries = 0; tries < 400; tries++) begin
+      pulse_set full;
+      pulse_set pulses;
+      pfit_result whole;
+      pfit_result once;
+      full = hidden_set(rng, holdoff_eff, 4.0);
+      pulses = new();
+      pulses.noise = full.noise;
+      foreach (full.crossing[i])
+        if (i < 2 || count == 4 || (count == 3 && i == 3))
+          pulses.add(full.crossing[i], full.amplitude[i]);
+      pulses.render(x, rng);
+      whole = scout.fit(x, pixel, exp_copy);
+      once = scout.fit(x, pixel, exp_copy, 1);
+      if (whole.size == count && whole.found[0] < count && pulses.agrees(whole, lead(exp_copy)) &&
+          once.iterations == 1 && !same_words(whole.words, once.words))
+        return 1;
+    end
+    fail($sformatf("bench: no record of %0d pulses with one hidden from the detect pass found",
+                   count));
+    return 0;
+  endfunction
+
+  // count pulses far enough apart that the detect pass finds them all
+  function automatic pulse_set spread_pulses(int count);
+    pulse_set pulses;
+    pulses = new();
+    pulses.noise = 4.0;
+    for (int i = 0; i < count; i++)
+      pulses.add(40.0 + 230.0 * real'(i) + 150.0 * rng.uniform(), 3000.0 + 20000.0 * rng.uniform());
+    return pulses;
+  endfunction
+
+  task automatic run_single_one();
+    record_t x;
+    pulse_set pulses;
+    int ids[$];
+    int id;
+    words_t words;
+    bring_up();
+    evt_mode = 0;
+    for (int i = 0; i < 8; i++) begin
+      pfit_result result;
+      int pixel;
+      pixel = rng.range(0, PIXELS - 1);
+      pulses = (i % 2 == 0) ? large_single() : spread_pulses(1);
+      pulses.render(x, rng);
+      result = scout.fit(x, pixel, exp_copy, 1);
+      if (!pulses.agrees(result, lead_setting))
+        fail($sformatf("bench: one pulse%s not fitted as one: %s", pulses.text(),
+                       result.summary()));
+      ids.push_back(push_record(x, single_user(pixel), BEATS, "single pass, one pulse"));
+    end
+    wait_drained();
+
+    foreach (ids[i]) begin
+      if (!record_result.exists(ids[i]) || !record_result[ids[i]].single ||
+          record_result[ids[i]].iterations != 1 || record_result[ids[i]].size != 1)
+        fail($sformatf("single one: record %0d not fitted once with one pulse", ids[i]));
+      words = port_group(i);
+      if (words.size() != 1 || words[0][44] || words[0][63:58] != record_pixel[ids[i]])
+        fail($sformatf("single one: record %0d gave %0d events at the port", ids[i],
+                       words.size()));
+    end
+    if (seen_words.size() != ids.size())
+      fail($sformatf("single one: %0d events for %0d records", seen_words.size(), ids.size()));
+
+    // a pulse that the pivot floor drops leaves an empty event with a count of 1
+    set_config(make_segment(600, 600, 16, 0, 12));
+    pulses = new();
+    pulses.noise = 2.0;
+    pulses.add(1022.2 + 0.5 * rng.uniform(), 20000.0);
+    pulses.render(x, rng);
+    id = push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
+                     "single pass, crossing in the last samples");
+    wait_drained(0);
+    if (!record_result.exists(id) || !record_result[id].empty || record_result[id].found[0] != 1)
+      fail("bench: the single-pass end pulse was not dropped by the floor");
+    if (seen_words.size() != ids.size() + 1 || !seen_words[$][44] || seen_words[$][57:48] != 1)
+      fail("single one: no empty event with a count of 1 for the dropped pulse");
+  endtask
+
+  // the same samples as a pulse record and as a single-pass record, in both orders
+  task automatic run_single_hidden();
+    record_t x;
+    int full_ids[$];
+    int once_ids[$];
+    bit once_first[$];
+    int groups;
+    bring_up();
+    evt_mode = 0;
+    for (int round = 0; round < 2; round++)
+      for (int count = 2; count <= PULSES; count++) begin
+        int pixel;
+        string note;
+        pixel = rng.range(0, PIXELS - 1);
+        if (!hidden_record(x, pixel, count)) continue;
+        note = $sformatf("%0d pulses, one hidden", count);
+        once_first.push_back((round + count) % 2 == 1);
+        if (once_first[$]) once_ids.push_back(push_record(x, single_user(pixel), BEATS, note));
+        full_ids.push_back(push_record(x, pulse_user(pixel), BEATS, note));
+        if (!once_first[$]) once_ids.push_back(push_record(x, single_user(pixel), BEATS, note));
+      end
+    wait_drained();
+
+    groups = 0;
+    foreach (full_ids[i]) begin
+      pfit_result full;
+      pfit_result once;
+      words_t full_words;
+      words_t once_words;
+      if (!record_result.exists(full_ids[i]) || !record_result.exists(once_ids[i])) begin
+        fail($sformatf("single hidden: records %0d and %0d not both fitted", full_ids[i],
+                       once_ids[i]));
+        continue;
+      end
+      full = record_result[full_ids[i]];
+      once = record_result[once_ids[i]];
+      if (full.single || !once.single || once.iterations != 1 || once.found[1] != 0 ||
+          full.found[1] == 0 || same_words(full.words, once.words))
+        fail($sformatf("single hidden: the model does not tell the kinds apart: %s / %s",
+                       full.summary(), once.summary()));
+      once_words = port_group(groups + (once_first[i] ? 0 : 1));
+      full_words = port_group(groups + (once_first[i] ? 1 : 0));
+      groups += 2;
+      $display("single hidden: %0d events in full, %0d single pass", full_words.size(),
+               once_words.size());
+      if (full_words.size() != full.size || once_words.size() != once.size ||
+          same_words(full_words, once_words))
+        fail($sformatf("single hidden: records %0d and %0d do not differ at the port as predicted",
+                       full_ids[i], once_ids[i]));
+    end
+    if (full_ids.size() < 6) fail("single hidden: too few records");
+  endtask
+
+  // kinds 00, 10 and 11 in one sustained stream, with malformed single-pass records and a
+  // template reload that must wait for the single-pass records before it
+  task automatic run_single_mixed();
+    record_t x;
+    int kinds[$];
+    int fitted[$];
+    bit fitted_single[$];
+    int overlapped[2][2];
+    int reload_id;
+    int reload_fitted;
+    int reload_queued;
+    bring_up();
+    evt_mode = 0;
+    reload_id = -1;
+    kinds = '{0, 1, 1, 0, 0, 2, 1, 3, 0, 1, 4, 1, 5, 1, 2, 1, 6, 1, 0, 3, 1, 1, 0};
+    foreach (kinds[i]) begin
+      int pixel;
+      int id;
+      pixel = rng.range(0, PIXELS - 1);
+      if (i % 3 == 0) begin
+        void'(hidden_record(x, pixel, rng.range(2, PULSES)));
+      end else begin
+        pulse_set pulses;
+        pulses = random_pileup(rng.range(1, PULSES));
+        pulses.render(x, rng);
+      end
+      case (kinds[i])
+        0: id = push_record(x, pulse_user(pixel), BEATS, "kind 00");
+        1: id = push_record(x, single_user(pixel), BEATS, "kind 10");
+        2: id = push_record(x, {2'b11, 6'(pixel)}, BEATS, "kind 11");
+        3: id = push_record(x, {2'b11, 6'(pixel)}, rng.range(2, 510), "kind 11, short");
+        4: id = push_record(x, single_user(pixel), rng.range(2, 510), "kind 10, short");
+        5: id = push_record(x, single_user(pixel), rng.range(513, 700), "kind 10, long");
+        default: begin
+          int phase;
+          phase = rng.range(0, PHASES - 1);
+          make_template(templates[phase], phase, lead_setting, 12000.0);
+          reload_id = push_record(templates[phase], template_user(rng, phase), BEATS,
+                                  $sformatf("template %0d reloaded", phase));
+          scout_templates();
+        end
+      endcase
+      if (kinds[i] <= 1) begin
+        fitted.push_back(id);
+        fitted_single.push_back(kinds[i] == 1);
+        if (reload_id < 0) begin
+          reload_queued = id;
+          reload_fitted = (fitted.size() > 1) ? fitted[fitted.size() - 2] : -1;
+        end
+      end
+    end
+    wait_drained();
+
+    // ingest must take each record while the one before it is fitted, for every pair of kinds
+    foreach (overlapped[a, b]) overlapped[a][b] = 0;
+    for (int i = 1; i < fitted.size(); i++)
+      if (first_accept.exists(fitted[i]) && last_event_at.exists(fitted[i - 1]) &&
+          first_accept[fitted[i]] < last_event_at[fitted[i - 1]])
+        overlapped[fitted_single[i - 1]][fitted_single[i]]++;
+    $display("single mixed: overlaps 00-00 %0d, 00-10 %0d, 10-00 %0d, 10-10 %0d",
+             overlapped[0][0], overlapped[0][1], overlapped[1][0], overlapped[1][1]);
+    foreach (overlapped[a, b])
+      if (overlapped[a][b] == 0)
+        fail($sformatf("single mixed: no record of kind %s taken while one of kind %s was fitted",
+                       b ? "10" : "00", a ? "10" : "00"));
+    if (!(reload_fitted >= 0 && first_shown.exists(reload_id) &&
+          last_event_at.exists(reload_fitted) && first_accept.exists(reload_queued) &&
+          first_shown[reload_id] < last_event_at[reload_fitted] &&
+          first_accept[reload_queued] < last_event_at[reload_fitted]))
+      fail("single mixed: the template did not meet a fitted and a queued single-pass record");
+    foreach (fitted[i])
+      if (!record_result.exists(fitted[i]) || record_result[fitted[i]].single != fitted_single[i])
+        fail($sformatf("single mixed: record %0d not fitted as its kind", fitted[i]));
+  endtask
+
+  // a single-pass record offered through a core reset is the first access after it
+  task automatic run_single_reset();
+    record_t x;
+    bring_up();
+    evt_mode = 0;
+    for (int round = 0; round < 2; round++) begin
+      int pixel;
+      int busy;
+      int first;
+      int probe;
+      int full;
+      int once;
+      longint released;
+      pixel = rng.range(0, PIXELS - 1);
+      void'(hidden_record(x, pixel, rng.range(2, PULSES)));
+      busy = push_record(x, (round == 0) ? single_user(pixel) : pulse_user(pixel), BEATS,
+                         "fitted when the reset comes");
+      while (!last_accept.exists(busy)) @(posedge clk);
+      repeat (rng.range(20, 300)) @(posedge clk);
+      if (last_event_at.exists(busy)) fail("bench: record fitted before the core reset");
+      fork
+        core_reset(rng.range(4, 9), 1);
+        begin
+          @(negedge rst_n);
+          #(period_ns / 8.0 * 1ns);
+          probe_record(x);
+          first = push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
+                              "single pass, first access after reset, templates void");
+          push_templates(template_scale, lead_setting);
+          probe_record(x);
+          probe = push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
+                              "single pass, core copy at reset values");
+        end
+      join
+      released = cycle;
+      wait_drained(0);
+      if (!first_shown.exists(first) || first_shown[first] > released ||
+          !last_accept.exists(first) || record_result.exists(first))
+        fail($sformatf("single reset: record %0d not offered in reset, taken and discarded",
+                       first));
+      else
+        $display("single reset: first beat offered through the reset, taken %0d cycles after it",
+                 first_accept[first] - released);
+      expect_empty(probe, 1);
+
+      // both kinds of the same samples after the update
+      ring_update_exact();
+      pixel = rng.range(0, PIXELS - 1);
+      void'(hidden_record(x, pixel, rng.range(2, PULSES)));
+      full = push_record(x, pulse_user(pixel), BEATS, "after the reset, full fit");
+      once = push_record(x, single_user(pixel), BEATS, "after the reset, single pass");
+      wait_drained(0);
+      if (!record_result.exists(full) || !record_result.exists(once) ||
+          same_words(record_result[full].words, record_result[once].words))
+        fail("single reset: the kinds do not differ after the reset");
+    end
+    wait_drained();
+  endtask
+
+  // malformed single-pass records, and those sent while a phase is void, are discarded
+  task automatic run_single_void();
+    record_t x;
+    pulse_set pulses;
+    int fitted[$];
+    int discarded[$];
+    bring_up();
+    evt_mode = 0;
+    pulses = random_pileup(2);
+    pulses.render(x, rng);
+    fitted.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS, "single pass"));
+    discarded.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), rng.range(2, 510),
+                                    "single pass, short"));
+    discarded.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), rng.range(513, 700),
+                                    "single pass, long"));
+    discarded.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), 1,
+                                    "single pass, one beat"));
+    fitted.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
+                                 "single pass after malformed ones"));
+
+    for (int round = 0; round < 2; round++) begin
+      int phase;
+      phase = rng.range(0, PHASES - 1);
+      void'(push_record(templates[phase], template_user(rng, phase),
+                        (round == 0) ? rng.range(2, 510) : rng.range(513, 600),
+                        (round == 0) ? "short template" : "long template"));
+      pulses = random_pileup(rng.range(1, PULSES));
+      pulses.render(x, rng);
+      discarded.push_back(push_record(x, single_user(4 * rng.range(0, 15) + phase), BEATS,
+                                      "single pass, template void"));
+      discarded.push_back(push_record(x, pulse_user(rng.range(0, PIXELS - 1)), BEATS,
+                                      "same samples, pulse record, template void"));
+      void'(push_record(x, {2'b11, 4'(rng.next()), 2'(phase)}, BEATS,
+                        "unknown kind with the void phase in tuser"));
+      discarded.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
+                                      "single pass, template still void"));
+      void'(push_record(templates[phase], template_user(rng, phase), BEATS, "template reloaded"));
+      fitted.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
+                                   "single pass after the reload"));
+    end
+    wait_drained();
+    foreach (discarded[i])
+      if (record_result.exists(discarded[i]) || !last_accept.exists(discarded[i]))
+        fail($sformatf("bench: record %0d was not taken and discarded", discarded[i]));
+    foreach (fitted[i])
+      if (!record_result.exists(fitted[i]) || !record_result[fitted[i]].single)
+        fail($sformatf("bench: record %0d was not fitted as a single-pass record", fitted[i]));
+  endtask
+
+  // fit time of single-pass records in a sustained stream, counted as in the workload run
+  task automatic run_single_time();
+    record_t x;
+    int holdoff_eff;
+    bring_up();
+    evt_mode = 0;
+    foreach (single_pass_sizes[i]) single_pass_sizes[i] = 0;
+    holdoff_eff = (holdoff(exp_copy) > HOLDOFF_MIN) ? holdoff(exp_copy) : HOLDOFF_MIN;
+    for (int i = 0; i < 24; i++) begin
+      pulse_set pulses;
+      case (i % 6)
+        0: pulses = large_single();
+        5: pulses = (i % 12 == 5) ? hidden_set(rng, holdoff_eff, 4.0) :
+                                    random_pileup(rng.range(1, PULSES));
+        default: pulses = spread_pulses(i % 6);
+      endcase
+      pulses.render(x, rng);
+      void'(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS, "single pass, timed"));
+    end
+    wait_drained();
+
+    $display("FIGURE single_pass_cycles %0d", single_pass_cycles);
+    $display("FIGURE single_pass_single_pulse_cycles %0d", single_pass_one_cycles);
+    $display("single time: records of 1 to 4 pulses measured %0d, %0d, %0d, %0d",
+             single_pass_sizes[1], single_pass_sizes[2], single_pass_sizes[3],
+             single_pass_sizes[4]);
+    for (int size = 1; size <= PULSES; size++)
+      if (single_pass_sizes[size] == 0)
+        fail($sformatf("single time: no single-pass record of %0d pulses was measured", size));
+    if (single_pass_one_cycles > 1024)
+      fail($sformatf("single-pass fit of one pulse took %0d cycles, limit 1024",
+                     single_pass_one_cycles));
+    if (single_pass_cycles > 3584)
+      fail($sformatf("single-pass fit took %0d cycles, limit 3584", single_pass_cycles));
+  endtask
+
   initial begin
     int unsigned mix;
     string tests[$];
@@ -1848,6 +2243,12 @@ module pfit_tb;
         "passthrough": run_passthrough();
         "amplitude": run_amplitude();
         "empty_counts": run_empty_counts();
+        "single_one": run_single_one();
+        "single_hidden": run_single_hidden();
+        "single_mixed": run_single_mixed();
+        "single_reset": run_single_reset();
+        "single_void": run_single_void();
+        "single_time": run_single_time();
         default: fail($sformatf("unknown test %s", test));
       endcase
     end
diff --git a/tb/pfit_tb_model.sv b/tb/pfit_tb_model.sv
index a5af7bf..cae91db 100644
--- a/tb/pfit_tb_model.sv
+++ b/tb/pfit_tb_model.sv
@@ -145,6 +145,45 @@ module pfit_tb_model;
     if (hits < 10) fail("too few records found over three iterations");
   endtask
 
+  // a single-pass record stops before the re-detect, so it matches the full fit of a record
+  // that ends after its first iteration
+  task automatic single_pass();
+    pulse_set pulses;
+    pfit_result full;
+    int differ;
+    differ = 0;
+    set_copy(800, 120, lead_setting + 12);
+    for (int i = 0; i < 60; i++) begin
+      pulses = new();
+      pulses.noise = 4.0;
+      case (i % 3)
+        0: pulses.add(100.0 + 800.0 * rng.uniform(), 3000.0 + 20000.0 * rng.uniform());
+        1: for (int k = 0; k < 4; k++)
+             pulses.add(60.0 + 240.0 * real'(k) + 100.0 * rng.uniform(),
+                        3000.0 + 12000.0 * rng.uniform());
+        default: pulses = hidden_set(rng, 120, 4.0);
+      endcase
+      pulses.render(record, rng);
+      void'(send(record, pulse_user(i % 64), BEATS));
+      full = model.result;
+      void'(send(record, single_user(i % 64), BEATS));
+      if (!model.result.single || model.result.iterations != 1 || model.result.found[1] != 0 ||
+          model.result.size > model.result.found[0])
+        fail($sformatf("single pass went on: %s", model.outcome));
+      if (full.iterations == 1) begin
+        if (model.result.words != full.words)
+          fail($sformatf("single pass differs where the re-detect adds nothing: %s / %s",
+                         full.summary(), model.outcome));
+      end else if (model.result.words == full.words) begin
+        fail($sformatf("single pass equals the full fit after a re-detect: %s", model.outcome));
+      end else begin
+        differ++;
+      end
+    end
+    $display("model: %0d single-pass records differ from the full fit", differ);
+    if (differ < 10) fail("too few single-pass records with a pulse hidden from the detect pass");
+  endtask
+
   // the fixed-point solver against a floating-point solve
   task automatic solver_accuracy();
     pulse_set pulses;
@@ -217,11 +256,14 @@ module pfit_tb_model;
     set_copy(150, 24, 14);
     if (send(record, pulse_user(0), 300)) fail("short record fitted");
     if (send(record, pulse_user(0), 600)) fail("long record fitted");
-    if (send(record, 8'h80, BEATS)) fail("unknown kind fitted");
+    if (send(record, 8'hc0, BEATS)) fail("unknown kind fitted");
+    if (!send(record, single_user(0), BEATS)) fail("single-pass record not fitted");
+    if (send(record, single_user(0), 300)) fail("short single-pass record fitted");
     if (!send(record, pulse_user(0), BEATS)) fail("good record after malformed ones not fitted");
     make_template(shape_template, 2, lead_setting, scale);
     void'(send(shape_template, template_user(rng, 2), 511));
     if (send(record, pulse_user(0), BEATS)) fail("record fitted with a void phase");
+    if (send(record, single_user(0), BEATS)) fail("single-pass record fitted with a void phase");
     void'(send(shape_template, template_user(rng, 2), BEATS));
     if (!send(record, pulse_user(0), BEATS)) fail("record not fitted after reload");
     model.reset();
@@ -301,6 +343,7 @@ module pfit_tb_model;
     noisy_pulse();
     piled_pulses();
     hidden_pulses();
+    single_pass();
     solver_accuracy();
     large_offset_pulses();
     coincident_pulses();
diff --git a/tb/pfit_tb_pkg.sv b/tb/pfit_tb_pkg.sv
index 5b2aa13..aa3ae60 100644
--- a/tb/pfit_tb_pkg.sv
+++ b/tb/pfit_tb_pkg.sv
@@ -183,6 +183,10 @@ package pfit_tb_pkg;
     return {KIND_PULSE, pixel[5:0]};
   endfunction
 
+  function automatic bit [7:0] single_user(int pixel);
+    return {KIND_SINGLE, pixel[5:0]};
+  endfunction
+
   function automatic bit [7:0] template_user(random_stream rng, int phase);
     return {KIND_TEMPLATE, 4'(rng.next()), phase[1:0]};
   endfunction

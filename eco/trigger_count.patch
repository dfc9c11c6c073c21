diff --git a/design.json b/design.json
index 02bf8df..4fd2151 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=extremes",
       "+test=malformed",
       "+test=passthrough",
-      "+test=amplitude"
+      "+test=amplitude,empty_counts"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/pfit_model.sv b/model/pfit_model.sv
index fadd5a1..13fe083 100644
--- a/model/pfit_model.sv
+++ b/model/pfit_model.sv
@@ -468,9 +468,11 @@ package pfit_model;
       res.edge_excluded = edge_excluded;
       res.late_triggers = late_triggers;
       res.energy = (size == 0) ? energy_x : energy;
+      // a table empties only in its first iteration, so the detect pass's triggers are the
+      // pulses dropped, and the empty event carries their count in the onset field
       if (size == 0) begin
         res.empty = 1;
-        res.words.push_back(event_word(pixel, 0, 0, 1, 1, 0, energy_x));
+        res.words.push_back(event_word(pixel, res.found[0], 0, 1, 1, 0, energy_x));
       end else begin
         for (int j = 0; j < size; j++) begin
           res.onset[j] = onset[j];
diff --git a/rtl/pfit_seq.sv b/rtl/pfit_seq.sv
index aa47695..ae905a6 100644
--- a/rtl/pfit_seq.sv
+++ b/rtl/pfit_seq.sv
@@ -98,6 +98,7 @@ module pfit_seq
   logic [3:0]               keep;
 
   logic [40:10]             record_energy;
+  logic [2:0]               trigger_count;
   logic [40:10]             residual_energy;
   logic                     energy_known;
   logic                     empty;
@@ -606,6 +607,7 @@ module pfit_seq
     if ((state == S_PASS) && pass_complete) begin
       if (step == STEP_DETECT) begin
         record_energy <= energy[40:10];
+        trigger_count <= found;
       end
       if (((step == STEP_SUB_LAST) && pass_energy) || (step == STEP_ENERGY)) begin
         residual_energy <= energy[40:10];
@@ -623,8 +625,10 @@ module pfit_seq
       push_word[45] <= (event_index == event_count - 3'd1);
       push_word[44] <= empty;
       push_word[23:0] <= energy_field;
+      // an empty event counts the triggers of the detect pass, all dropped
       if (empty) begin
-        push_word[57:46] <= '0;
+        push_word[57:48] <= {7'd0, trigger_count};
+        push_word[47:46] <= '0;
         push_word[43:24] <= '0;
       end else begin
         push_word[57:48] <= onset[event_index[1:0]];
diff --git a/tb/pfit_tb.sv b/tb/pfit_tb.sv
index cf54ab5..05d5587 100644
--- a/tb/pfit_tb.sv
+++ b/tb/pfit_tb.sv
@@ -53,6 +53,7 @@ module pfit_tb;
   );
 
   // run options
+  string test_list = "workload";
   string test = "workload";
   int unsigned seed = 1;
   real period_ns = 12.5;
@@ -62,6 +63,7 @@ module pfit_tb;
 
   // bench state
   int errors = 0;
+  bit brought_up = 0;
   bit finishing = 0;
   longint cycle = 0;
   longint ring_cycle = 0;
@@ -760,10 +762,16 @@ module pfit_tb;
 
   // common start
   task automatic bring_up(bit load_templates = 1);
-    power_up_resets(6);
-    ring_idle(4);
-    ring_load(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
-    ring_update_exact();
+    // a later test of a list keeps the power-up of the first
+    if (brought_up) begin
+      set_config(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
+    end else begin
+      power_up_resets(6);
+      ring_idle(4);
+      ring_load(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
+      ring_update_exact();
+      brought_up = 1;
+    end
     if (load_templates) push_templates(template_scale, lead_setting);
     scout_templates();
   endtask
@@ -1649,11 +1657,161 @@ module pfit_tb;
     end
   endtask
 
+  // empty events and the detect pass's trigger count
+
+  int counted_id[$];
+  int counted_want[$];
+
+  // want is the trigger count of an empty event, or -1 for a record that must keep a pulse
+  function automatic void push_counted(input record_t x, input bit [7:0] user, input int want,
+                                       input string note);
+    counted_id.push_back(push_record(x, user, BEATS, note));
+    counted_want.push_back(want);
+  endfunction
+
+  // pulses crossing in the last 90 samples, far enough apart that each one triggers
+  function automatic pulse_set end_pulses(int count);
+    pulse_set pulses;
+    pulses = new();
+    pulses.noise = 3.0;
+    for (int i = count - 1; i >= 0; i--)
+      pulses.add(1019.0 - 21.0 * real'(i) + 0.8 * rng.uniform(), 5000.0 + 10000.0 * rng.uniform());
+    return pulses;
+  endfunction
+
+  task automatic run_empty_counts();
+    record_t x;
+    pulse_set pulses;
+    int pixel;
+    bit reached[5];
+    bit observed[5];
+    int end_lead;
+    bring_up();
+    evt_mode = 0;
+    counted_id.delete();
+    counted_want.delete();
+
+    // no trigger: noise alone, and a pulse under the threshold
+    pulses = new();
+    pulses.noise = 4.0;
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), 0, "noise only");
+    pixel = rng.range(0, PIXELS - 1);
+    pulses.add(300.0 + 400.0 * rng.uniform(), 0.6 * real'(threshold(exp_copy, pixel)) / filter_peak);
+    pulses.render(x, rng);
+    push_counted(x, pulse_user(pixel), 0, "pulse under the threshold");
+    pulses = new();
+    pulses.noise = 4.0;
+    pulses.add(300.0 + 400.0 * rng.uniform(), 8000.0);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), -1, "one pulse");
+
+    // lead 0 and the shortest holdoff, so that a pulse crossing in the last samples meets only
+    // the leading zeros of its template
+    set_config(make_segment(600, 600, 16, 0, 12));
+    pulses = new();
+    pulses.noise = 2.0;
+    pulses.add(1022.2 + 0.5 * rng.uniform(), 20000.0);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), 1, "crossing in the last samples");
+    pulses.add(1000.0 + rng.uniform(), 8000.0);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), -1, "end pulse dropped, earlier pulse kept");
+
+    // triggers are at least 17 samples apart, so two or more pulses at the end need templates
+    // whose leading zeros are longer than the last 90 samples
+    end_lead = 120;
+    push_templates(template_scale, end_lead);
+    scout_templates();
+    pulses = end_pulses(3);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), 3, "three pulses at the end");
+    pulses = new();
+    pulses.noise = 3.0;
+    pulses.add(400.0 + 100.0 * rng.uniform(), 8000.0);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), -1, "one pulse, long template lead");
+    pulses = end_pulses(4);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), 4, "four pulses at the end");
+    pulses = new();
+    pulses.noise = 4.0;
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), 0, "noise only");
+    pulses = end_pulses(2);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), 2, "two pulses at the end");
+    pulses = end_pulses(5);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), 4, "five pulses at the end, four allowed");
+    pulses = end_pulses(1);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), 1, "one pulse at the end");
+    pulses = end_pulses(2);
+    pulses.add(200.0 + 100.0 * rng.uniform(), 6000.0);
+    pulses.add(500.0 + 100.0 * rng.uniform(), 6000.0);
+    pulses.render(x, rng);
+    push_counted(x, random_pixel_user(), -1, "two pulses at the end, two kept");
+    wait_drained(0);
+
+    push_templates(template_scale, lead_setting);
+    scout_templates();
+    set_config(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
+    send_random_records(2);
+    wait_drained();
+
+    // each case must have given the count it was built for
+    foreach (reached[c]) reached[c] = 0;
+    foreach (counted_id[i]) begin
+      int id;
+      int want;
+      pfit_result result;
+      id = counted_id[i];
+      want = counted_want[i];
+      if (!record_result.exists(id)) begin
+        fail($sformatf("empty counts: record %0d (%s) was not fitted", id, record_note[id]));
+        continue;
+      end
+      result = record_result[id];
+      if (want < 0) begin
+        if (result.empty)
+          fail($sformatf("empty counts: record %0d (%s) is empty: %s", id, record_note[id],
+                         result.summary()));
+      end else if (!result.empty || result.found[0] != want || result.dropped_floor != want) begin
+        fail($sformatf("empty counts: record %0d (%s) should be empty with %0d dropped: %s", id,
+                       record_note[id], want, result.summary()));
+      end else begin
+        reached[want] = 1;
+        $display("empty counts: record %0d (%s) count %0d", id, record_note[id], want);
+      end
+    end
+    foreach (observed[c]) observed[c] = 0;
+    foreach (seen_words[i])
+      if (seen_words[i][44]) begin
+        if (seen_words[i][57:48] > 4 || seen_words[i][47:46] != 0 || seen_words[i][43:24] != 0)
+          fail($sformatf("empty counts: empty event %s", event_text(seen_words[i])));
+        else observed[seen_words[i][57:48]] = 1;
+      end
+    foreach (reached[c])
+      if (!reached[c] || !observed[c]) fail($sformatf("empty counts: count %0d not reached", c));
+  endtask
+
   initial begin
     int unsigned mix;
-    void'($value$plusargs("test=%s", test));
+    string tests[$];
+    int from;
+    void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+
+    // a list of tests runs them in order in one simulation, with the stimulus of the first
+    from = 0;
+    for (int i = 0; i <= test_list.len(); i++)
+      if (i == test_list.len() || test_list[i] == ",") begin
+        tests.push_back(test_list.substr(from, i - 1));
+        from = i + 1;
+      end
+    test = tests[0];
     mix = seed;
     foreach (test[i]) mix = mix * 31 + test[i];
     rng = new(mix);
@@ -1668,26 +1826,31 @@ module pfit_tb;
     exp_copy = copy_reset();
     foreach (shadow_known[i]) shadow_known[i] = 0;
     $display("pfit_tb: test %s seed %0d clk %.3f ns ring_clk %.3f ns offset %.3f ns lead %0d",
-             test, seed, period_ns, ring_period_ns, ring_offset_ns, lead_setting);
+             test_list, seed, period_ns, ring_period_ns, ring_offset_ns, lead_setting);
     fork
       run_core_clock();
       run_ring_clock();
     join_none
-    case (test)
-      "workload": run_workload();
-      "backpressure": run_backpressure();
-      "reload": run_reload();
-      "ring": run_ring();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "both_resets": run_both_resets();
-      "onsets": run_onsets();
-      "extremes": run_extremes();
-      "malformed": run_malformed();
-      "passthrough": run_passthrough();
-      "amplitude": run_amplitude();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+    foreach (tests[i]) begin
+      test = tests[i];
+      seen_words.delete();
+      case (test)
+        "workload": run_workload();
+        "backpressure": run_backpressure();
+        "reload": run_reload();
+        "ring": run_ring();
+        "core_reset": run_core_reset();
+        "ring_reset": run_ring_reset();
+        "both_resets": run_both_resets();
+        "onsets": run_onsets();
+        "extremes": run_extremes();
+        "malformed": run_malformed();
+        "passthrough": run_passthrough();
+        "amplitude": run_amplitude();
+        "empty_counts": run_empty_counts();
+        default: fail($sformatf("unknown test %s", test));
+      endcase
+    end
     $display("pfit_tb: %0d cycles, %0d records fitted, %0d events, %0d core resets", cycle,
              records_fitted, events_seen, core_resets);
     $display("FIGURE cycles %0d", cycle);
diff --git a/tb/pfit_tb_model.sv b/tb/pfit_tb_model.sv
index a3b81b8..a5af7bf 100644
--- a/tb/pfit_tb_model.sv
+++ b/tb/pfit_tb_model.sv
@@ -230,6 +230,18 @@ module pfit_tb_model;
     $display("model: malformed records checked");
   endtask
 
+  // an empty event carries the detect pass's trigger count, with phase and amplitude zero
+  function automatic void expect_empty_word(string label, int count);
+    bit [63:0] word;
+    if (!model.result.empty || model.result.words.size() != 1) begin
+      fail($sformatf("%s: not one empty event: %s", label, model.outcome));
+      return;
+    end
+    word = model.result.words[0];
+    if (word[57:48] != count || word[47:46] != 0 || word[43:24] != 0 || !word[45] || !word[44])
+      fail($sformatf("%s: empty event %s, expected count %0d", label, event_text(word), count));
+  endfunction
+
   task automatic zero_template();
     pulse_set pulses;
     record_t zero;
@@ -243,6 +255,20 @@ module pfit_tb_model;
     $display("model: zero template %s", model.outcome);
     if (!model.result.empty || model.result.dropped_floor != 1)
       fail("zero template did not drop the pulse");
+    expect_empty_word("zero template", 1);
+
+    // every pulse drops, and the detect pass stops at four
+    for (int count = 0; count <= 5; count++) begin
+      pulses = new();
+      pulses.noise = 3.0;
+      for (int i = 0; i < count; i++) pulses.add(100.0 + 180.0 * real'(i) + 0.3, 4000.0);
+      pulses.render(record, rng);
+      void'(send(record, pulse_user(count), BEATS));
+      $display("model: %0d pulses, zero templates %s", count, model.outcome);
+      expect_empty_word($sformatf("%0d pulses, zero templates", count), (count > 4) ? 4 : count);
+      if (model.result.dropped_floor != ((count > 4) ? 4 : count))
+        fail($sformatf("%0d pulses, zero templates: %s", count, model.outcome));
+    end
     load_templates(scale);
   endtask
 
@@ -257,6 +283,7 @@ module pfit_tb_model;
     $display("model: pulse at the record end %s", model.outcome);
     if (!model.result.empty || model.result.dropped_floor != 1)
       fail("pulse at the record end not dropped by the pivot floor");
+    expect_empty_word("pulse at the record end", 1);
   endtask
 
   initial begin

module pfit_tb_model;
  import pfit_model::*;
  import pfit_tb_pkg::*;

  pfit_ref model;
  random_stream rng;
  segment_t copy;
  record_t record;
  record_t shape_template;
  int errors = 0;
  int lead_setting = 6;
  real scale = 16000.0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endfunction

  // feeds a record to the model beat by beat
  function automatic bit send(ref record_t x, input bit [7:0] user, input int length);
    bit fitted;
    fitted = 0;
    for (int b = 0; b < length; b++)
      fitted = model.take_beat({x[(2 * b + 1) % SAMPLES], x[(2 * b) % SAMPLES]}, b == length - 1,
                               (b == 0) ? user : 8'h00, copy);
    return fitted;
  endfunction

  function automatic void load_templates(real template_scale);
    for (int p = 0; p < PHASES; p++) begin
      make_template(shape_template, p, lead_setting, template_scale);
      void'(send(shape_template, template_user(rng, p), BEATS));
    end
  endfunction

  function automatic void set_copy(int thr, int holdoff_setting, int window_setting);
    for (int p = 0; p < PIXELS; p++) begin
      copy[2 * p] = thr[7:0];
      copy[2 * p + 1] = thr[15:8];
    end
    copy[128] = holdoff_setting[7:0];
    copy[129] = {6'b0, holdoff_setting[9:8]};
    copy[130] = lead_setting[7:0];
    copy[131] = window_setting[7:0];
  endfunction

  // expected onset and phase of a clean pulse crossing at t
  function automatic void expect_timing(real t, output int onset, output int phase);
    int quarters;
    quarters = $rtoi(t * 4.0 + 0.5);
    onset = quarters / 4 - lead_setting;
    phase = quarters % 4;
  endfunction

  task automatic single_pulses();
    pulse_set pulses;
    int onset;
    int phase;
    real ratio;
    int covered[8][4];
    foreach (covered[i, j]) covered[i][j] = 0;
    for (int i = 0; i < 96; i++) begin
      real t;
      real height;
      t = real'(64 + 8 * i + i % 8 + lead_setting) + real'((i / 8) % 4) / 4.0 + 0.06;
      height = 600.0 + 300.0 * real'(i);
      pulses = new();
      pulses.add(t, height);
      pulses.render(record, rng);
      if (!send(record, pulse_user(i % 64), BEATS)) begin
        fail($sformatf("clean pulse at %.2f gave no fit: %s", t, model.outcome));
        continue;
      end
      expect_timing(t, onset, phase);
      ratio = real'(model.result.amplitude[0]) / 65536.0 / (height / scale);
      if (model.result.size != 1) fail($sformatf("clean pulse at %.2f: %s", t, model.outcome));
      else if (model.result.onset[0] != onset || model.result.phase[0] != phase)
        fail($sformatf("clean pulse at %.2f: onset %0d phase %0d, expected %0d %0d", t,
                       model.result.onset[0], model.result.phase[0], onset, phase));
      else if (ratio < 0.99 || ratio > 1.01)
        fail($sformatf("clean pulse at %.2f height %.0f: amplitude ratio %.4f", t, height, ratio));
      else covered[onset % 8][phase]++;
    end
    foreach (covered[i, j])
      if (covered[i][j] == 0) fail($sformatf("no clean pulse at onset mod 8 = %0d phase %0d", i, j));
    $display("model: clean single pulses checked");
  endtask

  task automatic noisy_pulse();
    pulse_set pulses;
    real ratio;
    real noise_energy;
    pulses = new();
    pulses.noise = 6.0;
    pulses.add(300.5, 9000.0);
    pulses.render(record, rng);
    void'(send(record, pulse_user(5), BEATS));
    ratio = real'(model.result.amplitude[0]) / 65536.0 / (9000.0 / scale);
    noise_energy = 1024.0 * 36.0;
    $display("model: noisy pulse %s ratio %.4f energy %0d (noise %.0f)", model.outcome, ratio,
             model.result.energy, noise_energy);
    if (model.result.size != 1 || ratio < 0.98 || ratio > 1.02)
      fail($sformatf("noisy pulse: %s", model.outcome));
    if (real'(model.result.energy) < 0.5 * noise_energy ||
        real'(model.result.energy) > 3.0 * noise_energy)
      fail($sformatf("noisy pulse residual energy %0d against noise %.0f", model.result.energy,
                     noise_energy));
  endtask

  task automatic piled_pulses();
    pulse_set pulses;
    real ratio;
    pulses = new();
    pulses.noise = 3.0;
    pulses.add(200.3, 5000.0);
    pulses.add(260.8, 7000.0);
    pulses.add(700.1, 3000.0);
    pulses.render(record, rng);
    void'(send(record, pulse_user(9), BEATS));
    $display("model: three pulses %s", model.outcome);
    if (model.result.size != 3) fail("three separated pulses not found");
    else begin
      ratio = real'(model.result.amplitude[1]) / 65536.0 / (7000.0 / scale);
      if (ratio < 0.97 || ratio > 1.03) fail($sformatf("piled pulse ratio %.4f", ratio));
    end
  endtask

  // pulses inside the holdoff of another are found by the re-detect
  task automatic hidden_pulses();
    pulse_set pulses;
    int hits;
    int tries;
    hits = 0;
    tries = 0;
    set_copy(800, 120, lead_setting + 12);
    for (int i = 0; i < 200 && hits < 10; i++) begin
      pulses = hidden_set(rng, 120, 4.0);
      pulses.render(record, rng);
      tries++;
      void'(send(record, pulse_user(i % 64), BEATS));
      if (model.result.found[0] == 2 && model.result.found[1] == 1 && model.result.found[2] == 1 &&
          model.result.size == 4 && pulses.agrees(model.result, lead_setting)) hits++;
    end
    $display("model: %0d records of four pulses over three iterations in %0d tries", hits, tries);
    if (hits < 10) fail("too few records found over three iterations");
  endtask

  // a single-pass record stops before the re-detect, so it matches the full fit of a record
  // that ends after its first iteration
  task automatic single_pass();
    pulse_set pulses;
    pfit_result full;
    int differ;
    differ = 0;
    set_copy(800, 120, lead_setting + 12);
    for (int i = 0; i < 60; i++) begin
      pulses = new();
      pulses.noise = 4.0;
      case (i % 3)
        0: pulses.add(100.0 + 800.0 * rng.uniform(), 3000.0 + 20000.0 * rng.uniform());
        1: for (int k = 0; k < 4; k++)
             pulses.add(60.0 + 240.0 * real'(k) + 100.0 * rng.uniform(),
                        3000.0 + 12000.0 * rng.uniform());
        default: pulses = hidden_set(rng, 120, 4.0);
      endcase
      pulses.render(record, rng);
      void'(send(record, pulse_user(i % 64), BEATS));
      full = model.result;
      void'(send(record, single_user(i % 64), BEATS));
      if (!model.result.single || model.result.iterations != 1 || model.result.found[1] != 0 ||
          model.result.size > model.result.found[0])
        fail($sformatf("single pass went on: %s", model.outcome));
      if (full.iterations == 1) begin
        if (model.result.words != full.words)
          fail($sformatf("single pass differs where the re-detect adds nothing: %s / %s",
                         full.summary(), model.outcome));
      end else if (model.result.words == full.words) begin
        fail($sformatf("single pass equals the full fit after a re-detect: %s", model.outcome));
      end else begin
        differ++;
      end
    end
    $display("model: %0d single-pass records differ from the full fit", differ);
    if (differ < 10) fail("too few single-pass records with a pulse hidden from the detect pass");
  endtask

  // the fixed-point solver against a floating-point solve
  task automatic solver_accuracy();
    pulse_set pulses;
    real worst;
    worst = 0.0;
    set_copy(150, 20, 20);
    for (int i = 0; i < 40; i++) begin
      pulses = new();
      for (int k = 0; k < 3; k++)
        pulses.add(60.0 + 300.0 * real'(k) + 100.0 * rng.uniform(), 1000.0 + 20000.0 * rng.uniform());
      pulses.render(record, rng);
      void'(send(record, pulse_user(1), BEATS));
      if (model.result.size != 3) begin
        fail($sformatf("three pulses: %s", model.outcome));
        continue;
      end
      for (int k = 0; k < 3; k++) begin
        real error;
        error = real'(model.result.amplitude[k]) / 65536.0 * scale - pulses.amplitude[k];
        if (error < 0.0) error = -error;
        error = error / pulses.amplitude[k];
        if (error > worst) worst = error;
      end
    end
    $display("model: worst amplitude error of clean three-pulse fits %.4f", worst);
    if (worst > 0.03) fail("three-pulse amplitudes off by more than 3%");
  endtask

  task automatic large_offset_pulses();
    pulse_set pulses;
    set_copy(150, 24, lead_setting + 8);
    for (int i = 0; i < 16; i++) begin
      pulses = new();
      pulses.add(200.0 + real'(i) * 37.0 + real'(2 * (i % 4) + 1) / 8.0, 30000.0);
      pulses.render(record, rng);
      void'(send(record, pulse_user(2), BEATS));
      if (model.result.size != 1 || model.result.iterations != 1 ||
          model.result.found[1] != 0)
        fail($sformatf("large pulse at 1/8 offset: %s", model.outcome));
    end
    $display("model: large pulses at 1/8-sample offsets give one event each");
  endtask

  task automatic coincident_pulses();
    pulse_set pulses;
    int hits;
    hits = 0;
    set_copy(150, 16, 0);
    for (int i = 0; i < 400 && hits == 0; i++) begin
      pulses = new();
      pulses.add(300.0 + rng.uniform(), 400.0 + 400.0 * rng.uniform());
      pulses.add(pulses.crossing[0] + 10.0 + 6.0 * rng.uniform(), 5000.0 + 20000.0 * rng.uniform());
      pulses.render(record, rng);
      void'(send(record, pulse_user(3), BEATS));
      if (model.result.coincident) begin
        hits++;
        $display("model: coincident pulses %s", model.outcome);
        if (model.result.dropped_floor + model.result.dropped_ratio == 0)
          fail("coincident pulses kept");
      end
    end
    if (hits == 0) fail("no record with two pulses at one onset and phase");
  endtask

  task automatic malformed_records();
    pulse_set pulses;
    pulses = new();
    pulses.add(400.0, 5000.0);
    pulses.render(record, rng);
    set_copy(150, 24, 14);
    if (send(record, pulse_user(0), 300)) fail("short record fitted");
    if (send(record, pulse_user(0), 600)) fail("long record fitted");
    if (send(record, 8'hc0, BEATS)) fail("unknown kind fitted");
    if (!send(record, single_user(0), BEATS)) fail("single-pass record not fitted");
    if (send(record, single_user(0), 300)) fail("short single-pass record fitted");
    if (!send(record, pulse_user(0), BEATS)) fail("good record after malformed ones not fitted");
    make_template(shape_template, 2, lead_setting, scale);
    void'(send(shape_template, template_user(rng, 2), 511));
    if (send(record, pulse_user(0), BEATS)) fail("record fitted with a void phase");
    if (send(record, single_user(0), BEATS)) fail("single-pass record fitted with a void phase");
    void'(send(shape_template, template_user(rng, 2), BEATS));
    if (!send(record, pulse_user(0), BEATS)) fail("record not fitted after reload");
    model.reset();
    if (send(record, pulse_user(0), BEATS)) fail("record fitted after reset");
    load_templates(scale);
    $display("model: malformed records checked");
  endtask

  // an empty event carries the detect pass's trigger count, with phase and amplitude zero
  function automatic void expect_empty_word(string label, int count);
    bit [63:0] word;
    if (!model.result.empty || model.result.words.size() != 1) begin
      fail($sformatf("%s: not one empty event: %s", label, model.outcome));
      return;
    end
    word = model.result.words[0];
    if (word[57:48] != count || word[47:46] != 0 || word[43:24] != 0 || !word[45] || !word[44])
      fail($sformatf("%s: empty event %s, expected count %0d", label, event_text(word), count));
  endfunction

  task automatic zero_template();
    pulse_set pulses;
    record_t zero;
    foreach (zero[k]) zero[k] = 0;
    pulses = new();
    pulses.add(400.2, 5000.0);
    pulses.render(record, rng);
    set_copy(150, 24, 14);
    for (int p = 0; p < PHASES; p++) void'(send(zero, template_user(rng, p), BEATS));
    void'(send(record, pulse_user(7), BEATS));
    $display("model: zero template %s", model.outcome);
    if (!model.result.empty || model.result.dropped_floor != 1)
      fail("zero template did not drop the pulse");
    expect_empty_word("zero template", 1);

    // every pulse drops, and the detect pass stops at four
    for (int count = 0; count <= 5; count++) begin
      pulses = new();
      pulses.noise = 3.0;
      for (int i = 0; i < count; i++) pulses.add(100.0 + 180.0 * real'(i) + 0.3, 4000.0);
      pulses.render(record, rng);
      void'(send(record, pulse_user(count), BEATS));
      $display("model: %0d pulses, zero templates %s", count, model.outcome);
      expect_empty_word($sformatf("%0d pulses, zero templates", count), (count > 4) ? 4 : count);
      if (model.result.dropped_floor != ((count > 4) ? 4 : count))
        fail($sformatf("%0d pulses, zero templates: %s", count, model.outcome));
    end
    load_templates(scale);
  endtask

  task automatic end_pulse();
    pulse_set pulses;
    pulses = new();
    pulses.add(1022.4, 20000.0);
    pulses.render(record, rng);
    set_copy(150, 24, 14);
    copy[130] = 0;
    void'(send(record, pulse_user(8), BEATS));
    $display("model: pulse at the record end %s", model.outcome);
    if (!model.result.empty || model.result.dropped_floor != 1)
      fail("pulse at the record end not dropped by the pivot floor");
    expect_empty_word("pulse at the record end", 1);
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    shape_init();
    $display("model: shape half-peak crossing %.3f samples after start, filter peak %.4f",
             half_time, filter_peak);
    model = new();
    load_templates(scale);
    set_copy(150, 24, lead_setting + 8);
    single_pulses();
    noisy_pulse();
    piled_pulses();
    hidden_pulses();
    single_pass();
    solver_accuracy();
    large_offset_pulses();
    coincident_pulses();
    malformed_records();
    zero_template();
    end_pulse();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

module pfit_tb;
  import pfit_model::*;
  import pfit_tb_pkg::*;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tready;
  logic [63:0] evt_data;
  logic evt_valid;
  logic evt_ready = 1'b0;
  logic [95:0] trace_in_data = '0;
  logic trace_in_valid = 1'b0;
  logic [95:0] trace_out_data;
  logic trace_out_valid;
  logic [7:0] ring_din = '0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [7:0] ring_dout;
  logic [7:0] scan_out;

  pfit dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .trace_in_data(trace_in_data),
    .trace_in_valid(trace_in_valid),
    .trace_out_data(trace_out_data),
    .trace_out_valid(trace_out_valid),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run options
  string test_list = "workload";
  string test = "workload";
  int unsigned seed = 1;
  real period_ns = 12.5;
  real ring_period_ns = 50.0;
  real ring_offset_ns = 0.0;
  longint cycle_limit = 400000;

  // bench state
  int errors = 0;
  bit brought_up = 0;
  bit finishing = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  realtime last_ring_edge = 0;
  int lead_setting = 6;
  real template_scale = 16000.0;
  record_t templates[PHASES];
  pfit_ref model;
  pfit_ref scout;
  random_stream rng;
  random_stream idle_rng;
  random_stream ring_rng;

  function automatic void fail(string message);
    $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    errors++;
    if (errors >= 12 && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_offset_ns * 1ns);
    forever begin
      #(ring_period_ns / 2.0 * 1ns);
      ring_clk = ~ring_clk;
    end
  endtask

  // core reset bookkeeping

  bit reset_seen = 0;
  bit reset_acted = 0;
  bit judging = 0;
  longint core_edges_after = 0;
  longint core_resets = 0;

  // stream driver

  beat_t beats[$];
  bit presenting = 0;
  beat_t shown;
  int shown_edges = 0;
  bit stream_hold = 0;
  bit low_pixels_only = 0;
  bit stream_gaps = 0;
  real gap_chance = 0.0;
  int gap_left = 0;
  int records_queued = 0;
  longint stream_progress = 0;
  int record_pixel[int];
  string record_note[int];
  longint first_shown[int];
  longint first_accept[int];
  longint last_accept[int];
  longint last_event_at[int];
  pfit_result record_result[int];
  int unstarted_high = 0;

  // event scoreboard

  class expectation;
    int record;
    bit [63:0] words[$];
    bit [63:0] other[$];
    bit has_other;
    int group;
    bit main_alive;
    bit other_alive;
    bit restricted;
    int seen;
    longint last_beat;
    pfit_result result;
  endclass

  expectation expected[$];
  segment_t exp_copy;
  segment_t alt_copy;
  bit alt_active = 0;
  int alt_group = 0;
  int group_choice[int];
  segment_t record_alt[int];
  int record_group[int];
  longint event_progress = 0;
  longint previous_last_event = -1;
  longint events_seen = 0;
  longint records_fitted = 0;
  bit stall_pending = 0;
  bit [63:0] stall_data;
  int evt_mode = 0;
  real ready_chance = 1.0;
  int ready_phase_left = 0;

  // figures
  longint single_cycles = 0;
  longint four_cycles = 0;
  int single_count = 0;
  int four_count = 0;
  longint single_pass_cycles = 0;
  longint single_pass_one_cycles = 0;
  int single_pass_sizes[PULSES + 1];
  bit [63:0] seen_words[$];

  // pass-through history of pre-edge inputs
  logic [95:0] trace_data_history[2];
  logic trace_valid_history[2];
  int trace_history_count = 0;
  real trace_valid_chance = 0.5;

  // ring shadow
  segment_t shadow;
  bit shadow_known[SEGMENT];
  longint ring_edges_after = 0;
  segment_t pending_copy;
  bit pending_valid = 0;
  realtime update_time = 0;
  longint last_update_ring_cycle = -100;
  event update_taken;

  // next values of the core-side inputs, applied a quarter period after the edge
  logic [31:0] next_tdata = '0;
  logic next_tvalid = 1'b0;
  logic next_tlast = 1'b0;
  logic [7:0] next_tuser = '0;
  logic next_evt_ready = 1'b0;
  logic [95:0] next_trace_data = '0;
  logic next_trace_valid = 1'b0;

  // core clock domain, sampled at the edge and driven a quarter period later

  always @(posedge clk) begin
    cycle++;
    core_edge_reset();
    core_edge_outputs();
    core_edge_stream();
    core_edge_events();
    core_edge_trace();
    core_edge_watchdog();
    #(period_ns / 4.0 * 1ns);
    s_axis_tdata = next_tdata;
    s_axis_tvalid = next_tvalid;
    s_axis_tlast = next_tlast;
    s_axis_tuser = next_tuser;
    evt_ready = next_evt_ready;
    trace_in_data = next_trace_data;
    trace_in_valid = next_trace_valid;
  end

  // outputs are judged from the second edge of the first reset on, because an edge in reset
  // is what clears a random start in simulation
  function automatic void core_edge_reset();
    judging = reset_acted;
    if (rst_n !== 1'b1 && reset_seen) reset_acted = 1;
    if (rst_n !== 1'b1) core_edges_after = 0;
    else if (core_edges_after < 64'd1_000_000_000) core_edges_after++;
  endfunction

  function automatic void core_edge_outputs();
    if (!judging) return;
    if (core_edges_after <= 2) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b in reset or %0d edges after it", s_axis_tready,
                       core_edges_after));
      if (evt_valid !== 1'b0)
        fail($sformatf("evt_valid is %b in reset or %0d edges after it", evt_valid,
                       core_edges_after));
    end else if ($isunknown({s_axis_tready, evt_valid, trace_out_valid})) begin
      fail($sformatf("unknown control output: tready %b evt_valid %b trace_out_valid %b",
                     s_axis_tready, evt_valid, trace_out_valid));
    end
  endfunction

  function automatic void accept_beat(beat_t b);
    bit fitted;
    expectation e;
    if (b.first) begin
      first_accept[b.record] = cycle;
      if (record_pixel.exists(b.record) && record_pixel[b.record] >= 32) unstarted_high--;
      if (alt_active) begin
        record_alt[b.record] = alt_copy;
        record_group[b.record] = alt_group;
      end
    end
    if (b.last) last_accept[b.record] = cycle;
    fitted = model.take_beat(b.data, b.last, b.user, exp_copy);
    if (b.last && test != "workload")
      $display("[cycle %0d] record %0d %s: %s", cycle, b.record,
               record_note.exists(b.record) ? record_note[b.record] : "", model.outcome);
    if (!fitted) return;
    records_fitted++;
    record_result[b.record] = model.result;
    e = new();
    e.record = b.record;
    e.words = model.result.words;
    e.result = model.result;
    e.last_beat = cycle;
    e.seen = 0;
    e.main_alive = 1;
    e.has_other = 0;
    if (record_alt.exists(b.record)) begin
      pfit_result other;
      other = model.fit(model.buffer, model.user[5:0], record_alt[b.record],
                        model.user[7:6] == KIND_SINGLE);
      e.has_other = 1;
      e.other = other.words;
      e.other_alive = 1;
      e.group = record_group[b.record];
    end
    expected.push_back(e);
  endfunction

  function automatic void drop_current_record();
    if (presenting && !shown.first) presenting = 0;
    if (!presenting)
      while (beats.size() > 0 && !beats[0].first) void'(beats.pop_front());
  endfunction

  function automatic void core_edge_stream();
    bit handshake;
    handshake = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    if (handshake) begin
      if (shown.first && shown_edges == 0)
        fail($sformatf("record %0d: first beat taken in the first cycle it was offered",
                       shown.record));
      if (core_edges_after <= 2) fail("beat taken during core reset");
      accept_beat(shown);
      presenting = 0;
      stream_progress = cycle;
    end else if (presenting && s_axis_tvalid === 1'b1) begin
      shown_edges++;
    end
    if (!presenting) begin
      if (beats.size() == 0) stream_progress = cycle;
      if (gap_left > 0) begin
        gap_left--;
      end else if (beats.size() > 0 && !(beats[0].first && stream_hold)) begin
        if (stream_gaps && idle_rng.chance(gap_chance)) begin
          int kind;
          kind = idle_rng.range(0, 99);
          gap_left = (kind < 70) ? idle_rng.range(0, 2) :
                     (kind < 95) ? idle_rng.range(3, 20) : idle_rng.range(100, 400);
        end else begin
          shown = beats.pop_front();
          presenting = 1;
          shown_edges = 0;
          if (shown.first && !first_shown.exists(shown.record)) first_shown[shown.record] = cycle;
        end
      end
    end
    next_tvalid = presenting;
    next_tdata = presenting ? shown.data : idle_rng.next();
    next_tlast = presenting ? shown.last : idle_rng.next() % 2;
    next_tuser = presenting ? shown.user : idle_rng.next() % 256;
  endfunction

  function automatic void finish_expectation(expectation e);
    if (e.has_other && e.main_alive != e.other_alive && !group_choice.exists(e.group)) begin
      group_choice[e.group] = e.other_alive ? 1 : 0;
      $display("[cycle %0d] record %0d shows update %0d %s", cycle, e.record, e.group,
               e.other_alive ? "taken" : "not taken");
    end
    last_event_at[e.record] = cycle;
    if (previous_last_event >= 0 && test == "single_time" && e.result.single) begin
      longint start;
      longint spent;
      start = (e.last_beat > previous_last_event) ? e.last_beat : previous_last_event;
      spent = cycle - start;
      single_pass_sizes[e.result.size]++;
      if (spent > single_pass_cycles) single_pass_cycles = spent;
      if (!e.result.empty && e.result.size == 1 && spent > single_pass_one_cycles)
        single_pass_one_cycles = spent;
    end
    if (previous_last_event >= 0 && test == "workload") begin
      longint start;
      longint spent;
      start = (e.last_beat > previous_last_event) ? e.last_beat : previous_last_event;
      spent = cycle - start;
      if (!e.result.empty && e.result.size == 1) begin
        single_count++;
        if (spent > single_cycles) single_cycles = spent;
      end
      if (e.result.size == 4 && e.result.found[0] == 2 && e.result.found[1] == 1 &&
          e.result.found[2] == 1) begin
        four_count++;
        if (spent > four_cycles) four_cycles = spent;
      end
    end
    previous_last_event = cycle;
  endfunction

  function automatic void take_event(bit [63:0] word);
    expectation e;
    events_seen++;
    event_progress = cycle;
    seen_words.push_back(word);
    if (expected.size() == 0) begin
      fail($sformatf("extra event %h (%s)", word, event_text(word)));
      return;
    end
    e = expected[0];
    if (!e.has_other) begin
      if (word !== e.words[e.seen])
        fail($sformatf("record %0d event %0d: expected %h (%s), got %h (%s)", e.record, e.seen,
                       e.words[e.seen], event_text(e.words[e.seen]), word, event_text(word)));
      e.seen++;
      if (e.seen == e.words.size()) begin
        finish_expectation(e);
        void'(expected.pop_front());
      end
    end else begin
      // once a probe has shown the outcome of the update, later probes must agree with it
      if (e.seen == 0 && group_choice.exists(e.group)) begin
        e.main_alive = group_choice[e.group] == 0;
        e.other_alive = group_choice[e.group] == 1;
        e.restricted = 1;
      end
      e.main_alive = e.main_alive && e.seen < e.words.size() && word === e.words[e.seen];
      e.other_alive = e.other_alive && e.seen < e.other.size() && word === e.other[e.seen];
      if (!e.main_alive && !e.other_alive) begin
        if (e.restricted)
          fail($sformatf("record %0d event %0d: got %h (%s), expected %h (%s) because an earlier probe saw update %0d %s",
                         e.record, e.seen, word, event_text(word),
                         (group_choice[e.group] == 1) ? e.other[e.seen] : e.words[e.seen],
                         event_text((group_choice[e.group] == 1) ? e.other[e.seen] : e.words[e.seen]),
                         e.group, (group_choice[e.group] == 1) ? "taken" : "not taken"));
        else
          fail($sformatf("record %0d event %0d: got %h (%s), expected %h (%s) or %h (%s)",
                         e.record, e.seen, word, event_text(word),
                         (e.seen < e.words.size()) ? e.words[e.seen] : 64'h0,
                         (e.seen < e.words.size()) ? event_text(e.words[e.seen]) : "none",
                         (e.seen < e.other.size()) ? e.other[e.seen] : 64'h0,
                         (e.seen < e.other.size()) ? event_text(e.other[e.seen]) : "none"));
      end
      e.seen++;
      if (word[45] === 1'b1 || (!e.main_alive && !e.other_alive)) begin
        finish_expectation(e);
        void'(expected.pop_front());
      end
    end
  endfunction

  function automatic void core_edge_events();
    if (judging && core_edges_after > 2) begin
      if (stall_pending && (evt_valid !== 1'b1 || evt_data !== stall_data))
        fail($sformatf("event word changed before it was taken: %h then valid %b data %h",
                       stall_data, evt_valid, evt_data));
      if (evt_valid === 1'b1 && evt_ready === 1'b1) take_event(evt_data);
      stall_pending = evt_valid === 1'b1 && evt_ready !== 1'b1;
      stall_data = evt_data;
    end else begin
      stall_pending = 0;
    end
    if (expected.size() == 0) event_progress = cycle;
    case (evt_mode)
      0: next_evt_ready = 1'b1;
      default: begin
        if (ready_phase_left == 0) begin
          int kind;
          kind = idle_rng.range(0, 9);
          ready_chance = (kind < 3) ? 0.9 : (kind < 6) ? 0.5 : (kind < 8) ? 0.1 : 0.0;
          ready_phase_left = (ready_chance == 0.0) ? idle_rng.range(50, 1500) : idle_rng.range(20, 600);
        end
        ready_phase_left--;
        next_evt_ready = idle_rng.chance(ready_chance);
      end
    endcase
  endfunction

  function automatic void core_edge_trace();
    logic [95:0] expect_data;
    logic expect_valid;
    if (trace_history_count >= 2) begin
      expect_data = trace_data_history[1];
      expect_valid = trace_valid_history[1];
      if (trace_out_data !== expect_data)
        fail($sformatf("trace_out_data %h, expected %h from two cycles earlier", trace_out_data,
                       expect_data));
      // the reset ends at the second edge after rst_n rises, and valid stays low two cycles more
      if (judging && core_edges_after <= 4) begin
        if (trace_out_valid !== 1'b0)
          fail($sformatf("trace_out_valid is %b in reset or %0d edges after it", trace_out_valid,
                         core_edges_after));
      end else if (judging && trace_out_valid !== expect_valid) begin
        fail($sformatf("trace_out_valid %b, expected %b from two cycles earlier",
                       trace_out_valid, expect_valid));
      end
    end
    trace_data_history[1] = trace_data_history[0];
    trace_valid_history[1] = trace_valid_history[0];
    trace_data_history[0] = trace_in_data;
    trace_valid_history[0] = trace_in_valid;
    if (trace_history_count < 2) trace_history_count++;
    next_trace_data = {idle_rng.next(), idle_rng.next(), idle_rng.next()};
    next_trace_valid = idle_rng.chance(trace_valid_chance);
  endfunction

  function automatic void core_edge_watchdog();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finishing = 1;
      $display("BENCH FAIL watchdog");
      $finish;
    end
  endfunction

  // ring clock domain

  always @(posedge ring_clk) begin
    bit taken;
    ring_cycle++;
    last_ring_edge = $realtime;
    if (ring_rst_n !== 1'b1) ring_edges_after = 0;
    else if (ring_edges_after < 64'd1_000_000_000) ring_edges_after++;
    taken = ring_edges_after >= 3;
    if (shadow_known[SEGMENT - 1] && ring_dout !== shadow[SEGMENT - 1])
      fail($sformatf("ring_dout %h, expected %h", ring_dout, shadow[SEGMENT - 1]));
    if (taken && ring_shift === 1'b1) begin
      for (int i = SEGMENT - 1; i > 0; i--) begin
        shadow[i] = shadow[i - 1];
        shadow_known[i] = shadow_known[i - 1];
      end
      shadow[0] = ring_din;
      shadow_known[0] = !$isunknown(ring_din);
    end
    if (taken && ring_update === 1'b1) begin
      pending_copy = shadow;
      pending_valid = 1;
      update_time = $realtime;
      last_update_ring_cycle = ring_cycle;
      ->update_taken;
    end
  end

  task automatic ring_step(bit shift, bit [7:0] data, bit update);
    @(posedge ring_clk);
    #(ring_period_ns / 4.0 * 1ns);
    ring_shift = shift;
    ring_din = shift ? data : 8'(ring_rng.next());
    ring_update = update;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) ring_step(0, 0, 0);
  endtask

  // shifts a whole image, the byte for address 131 first
  task automatic ring_load(segment_t image, bit update_on_last = 0, bit hold_on_last = 0);
    for (int i = SEGMENT - 1; i >= 0; i--) begin
      if (i == 0 && hold_on_last) hold_stream_wait();
      ring_step(1, image[i], i == 0 && update_on_last);
    end
    ring_step(0, 0, 0);
  endtask

  task automatic wait_update_spacing();
    while (ring_cycle < last_update_ring_cycle + 18 || ring_edges_after < 4) ring_step(0, 0, 0);
  endtask

  // an exact update, with no record starting between the update and the end of the hold time
  task automatic ring_update_exact();
    wait_update_spacing();
    while (core_edges_after < 12) @(posedge clk);
    hold_stream_wait();
    pending_valid = 0;
    ring_step(0, 0, 1);
    ring_step(0, 0, 0);
    ring_idle(8);
    if (!pending_valid) fail("bench: ring_update was not sampled");
    exp_copy = pending_copy;
    stream_hold = 0;
  endtask

  // resets

  function automatic void on_core_reset();
    reset_seen = 1;
    core_resets++;
    expected.delete();
    model.reset();
    exp_copy = copy_reset();
    alt_active = 0;
    stall_pending = 0;
    previous_last_event = -1;
    drop_current_record();
  endfunction

  // moves a release away from ring edges so that both domains see it in a known cycle
  task automatic away_from_ring_edge();
    realtime next_edge;
    next_edge = last_ring_edge + ring_period_ns * 1ns;
    while ($realtime > next_edge) next_edge += ring_period_ns * 1ns;
    if (next_edge - $realtime < 1.5ns || $realtime - last_ring_edge < 1.5ns)
      #(period_ns / 8.0 * 1ns);
  endtask

  // flush drops every queued record, so that the caller chooses the first access after the reset
  task automatic core_reset(int cycles, bit flush);
    @(posedge clk);
    #(period_ns / 2.0 * 1ns);
    rst_n = 1'b0;
    on_core_reset();
    if (flush) begin
      presenting = 0;
      beats.delete();
    end
    repeat (cycles) @(posedge clk);
    #(period_ns / 2.0 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(ring_period_ns / 2.0 * 1ns);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns / 2.0 * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic away_from_clock_edge();
    real now;
    real half;
    real phase;
    now = $realtime / 1ns;
    half = period_ns / 2.0;
    phase = now - $floor(now / half) * half;
    if (phase < 1.0 || phase > half - 1.0) #(2.0ns);
  endtask

  // both resets from power-up, released together a quarter ring period after the given
  // number of ring edges
  task automatic power_up_resets(int ring_cycles);
    // a change at time zero is not seen as an edge, so the resets fall just after it
    #(1.0ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    on_core_reset();
    repeat (ring_cycles) @(posedge ring_clk);
    #(ring_period_ns / 4.0 * 1ns);
    away_from_clock_edge();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // both low together for the given number of ring cycles, released at one moment
  task automatic both_resets(int ring_cycles);
    @(posedge clk);
    #(period_ns / 2.0 * 1ns);
    away_from_ring_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    on_core_reset();
    repeat (ring_cycles) @(posedge ring_clk);
    @(posedge clk);
    #(period_ns / 2.0 * 1ns);
    away_from_ring_edge();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // stream queue

  task automatic hold_stream_wait();
    stream_hold = 1;
    while (presenting || (beats.size() > 0 && !beats[0].first)) @(posedge clk);
    @(posedge clk);
  endtask

  function automatic int push_record(input record_t x, input bit [7:0] user,
                                     input int length = BEATS, input string note = "");
    beat_t b;
    int id;
    id = records_queued++;
    for (int i = 0; i < length; i++) begin
      b.data = {x[(2 * i + 1) % SAMPLES], x[(2 * i) % SAMPLES]};
      b.last = i == length - 1;
      b.user = (i == 0) ? user : 8'(rng.next());
      b.first = i == 0;
      b.record = id;
      beats.push_back(b);
    end
    record_note[id] = note;
    if (user[7:6] == KIND_PULSE || user[7:6] == KIND_SINGLE) begin
      record_pixel[id] = user[5:0];
      if (user[5:0] >= 32) unstarted_high++;
    end
    return id;
  endfunction

  function automatic void push_templates(real scale, int lead_value);
    for (int p = 0; p < PHASES; p++) begin
      make_template(templates[p], p, lead_value, scale);
      void'(push_record(templates[p], template_user(rng, p), BEATS, $sformatf("template %0d", p)));
    end
  endfunction

  function automatic void scout_templates();
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < SAMPLES; k++) scout.bank[p][k] = templates[p][k];
      scout.bank_valid[p] = 1;
    end
  endfunction

  // waits until every queued beat is taken and every expected event has come. A stream or an
  // event queue that stops for 30000 cycles fails the run and is cleared.
  task automatic wait_drained(int quiet = 300);
    while (beats.size() > 0 || presenting || expected.size() > 0 || model.in_record) begin
      @(posedge clk);
      if (expected.size() > 0 && cycle - event_progress > 30000) begin
        fail($sformatf("missing events: record %0d has had no event for 30000 cycles, %0d records wait",
                       expected[0].record, expected.size()));
        expected.delete();
      end
      if (cycle - stream_progress > 30000) begin
        fail($sformatf("no beat taken for 30000 cycles, %0d beats wait", beats.size()));
        presenting = 0;
        beats.delete();
        model.in_record = 0;
      end
    end
    repeat (quiet) @(posedge clk);
  endtask

  // stimulus

  function automatic segment_t make_segment(int thr_low, int thr_high, int holdoff_value,
                                            int lead_value, int window_value,
                                            random_stream source = null);
    segment_t image;
    if (source == null) source = rng;
    for (int p = 0; p < PIXELS; p++) begin
      int thr;
      thr = source.range(thr_low, thr_high);
      image[2 * p] = thr[7:0];
      image[2 * p + 1] = thr[15:8];
    end
    image[128] = holdoff_value[7:0];
    image[129] = {6'(source.next()), holdoff_value[9:8]};
    image[130] = lead_value[7:0];
    image[131] = window_value[7:0];
    return image;
  endfunction

  function automatic void set_threshold(ref segment_t image, input int pixel, input int thr);
    image[2 * pixel] = thr[7:0];
    image[2 * pixel + 1] = thr[15:8];
  endfunction

  // some pulses sit near the threshold, where the peak follows the trigger closely, and some
  // cross in the last samples of the record
  function automatic pulse_set random_pileup(int count, real low = 1500.0, real high = 20000.0);
    pulse_set pulses;
    pulses = new();
    pulses.noise = 4.0;
    while (pulses.crossing.size() < count) begin
      real at;
      real height;
      bit clear;
      at = rng.chance(0.15) ? 1008.0 + 15.0 * rng.uniform() : 20.0 + 980.0 * rng.uniform();
      height = rng.chance(0.25) ? 800.0 + 800.0 * rng.uniform() : low + (high - low) * rng.uniform();
      clear = 1;
      foreach (pulses.crossing[i])
        if (at - pulses.crossing[i] < 10.0 && pulses.crossing[i] - at < 10.0) clear = 0;
      if (clear) pulses.add(at, height);
    end
    return pulses;
  endfunction

  function automatic pulse_set large_single();
    pulse_set pulses;
    pulses = new();
    pulses.noise = 4.0;
    pulses.add(real'(rng.range(40, 900)) + real'(2 * rng.range(0, 3) + 1) / 8.0,
               25000.0 + 7000.0 * rng.uniform());
    return pulses;
  endfunction

  // searches pile-ups with the model for four pulses found 2, then 1, then 1
  function automatic bit hidden_four(output record_t x, input int pixel, input segment_t copy);
    int holdoff_eff;
    holdoff_eff = (holdoff(copy) > HOLDOFF_MIN) ? holdoff(copy) : HOLDOFF_MIN;
    for (int tries = 0; tries < 400; tries++) begin
      pulse_set pulses;
      pfit_result result;
      pulses = hidden_set(rng, holdoff_eff, 4.0);
      pulses.render(x, rng);
      result = scout.fit(x, pixel, copy);
      if (result.size == 4 && result.found[0] == 2 && result.found[1] == 1 &&
          result.found[2] == 1 && pulses.agrees(result, lead(copy)))
        return 1;
    end
    fail("bench: no record of four pulses over three iterations found");
    return 0;
  endfunction

  function automatic bit [7:0] random_pixel_user();
    return pulse_user(rng.range(0, PIXELS - 1));
  endfunction

  // common start
  task automatic bring_up(bit load_templates = 1);
    // a later test of a list keeps the power-up of the first
    if (brought_up) begin
      set_config(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
    end else begin
      power_up_resets(6);
      ring_idle(4);
      ring_load(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
      ring_update_exact();
      brought_up = 1;
    end
    if (load_templates) push_templates(template_scale, lead_setting);
    scout_templates();
  endtask

  task automatic send_random_records(int count, int max_pulses = 4);
    record_t x;
    for (int i = 0; i < count; i++) begin
      pulse_set pulses;
      pulses = random_pileup(rng.range(1, max_pulses));
      pulses.render(x, rng);
      void'(push_record(x, random_pixel_user(), BEATS, "random"));
    end
  endtask

  // runs

  task automatic run_workload();
    record_t x;
    int order[$];
    int ids[$];
    int overlapped;
    longint shortest;
    bring_up(0);
    evt_mode = 0;
    for (int i = 0; i < 6; i++) begin
      order.push_back(0);
      order.push_back(1);
      order.push_back(2);
    end
    order.shuffle();

    // the whole stream is queued at once, so tvalid never falls
    push_templates(template_scale, lead_setting);
    scout_templates();
    foreach (order[i]) begin
      int pixel;
      pulse_set pulses;
      pixel = rng.range(0, PIXELS - 1);
      case (order[i])
        0: begin
          pulses = random_pileup(rng.range(1, 4));
          pulses.render(x, rng);
          ids.push_back(push_record(x, pulse_user(pixel), BEATS, "random"));
        end
        1: begin
          pulses = large_single();
          pulses.render(x, rng);
          ids.push_back(push_record(x, pulse_user(pixel), BEATS, "large single"));
        end
        default: begin
          if (hidden_four(x, pixel, exp_copy))
            ids.push_back(push_record(x, pulse_user(pixel), BEATS, "four over three iterations"));
        end
      endcase
    end
    wait_drained();

    // ingest fills one buffer while the fitter works on the other
    overlapped = 0;
    shortest = 1 << 30;
    for (int i = 1; i < ids.size(); i++) begin
      if (first_accept[ids[i]] < last_event_at[ids[i - 1]]) overlapped++;
      if (last_accept[ids[i]] - first_accept[ids[i]] < shortest)
        shortest = last_accept[ids[i]] - first_accept[ids[i]];
    end
    $display("workload: %0d of %0d records taken while the previous one was fitted, fastest record %0d cycles",
             overlapped, ids.size() - 1, shortest + 1);
    if (2 * overlapped < ids.size() - 1)
      fail("workload: ingest does not take records while the previous one is fitted");
    if (shortest + 1 > BEATS) fail("workload: no record was taken without a wait inside it");

    $display("FIGURE lanes 4");
    $display("FIGURE single_pulse_cycles %0d", single_cycles);
    $display("FIGURE four_pulse_cycles %0d", four_cycles);
    $display("workload: %0d single-pulse records, %0d four-pulse records", single_count,
             four_count);
    if (single_count == 0) fail("workload: no single-pulse record was measured");
    if (four_count == 0) fail("workload: no four-pulse record was measured");
    if (single_cycles > 1024)
      fail($sformatf("single-pulse fit took %0d cycles, limit 1024", single_cycles));
    if (four_cycles > 8192)
      fail($sformatf("four-pulse fit took %0d cycles, limit 8192", four_cycles));
  endtask

  task automatic run_backpressure();
    record_t x;
    bring_up();
    stream_gaps = 1;
    gap_chance = 0.3;
    evt_mode = 1;
    for (int i = 0; i < 14; i++) begin
      pulse_set pulses;
      int pixel;
      pixel = rng.range(0, PIXELS - 1);
      if (i % 5 == 4) begin
        if (hidden_four(x, pixel, exp_copy))
          void'(push_record(x, pulse_user(pixel), BEATS, "four over three iterations"));
      end else begin
        pulses = random_pileup(rng.range(1, 4));
        pulses.render(x, rng);
        void'(push_record(x, pulse_user(pixel), BEATS, "random"));
      end
    end
    wait_drained();
  endtask

  // a template record arrives while one record is fitted and the next is queued
  task automatic run_reload();
    record_t x;
    real scales[3];
    scales[0] = 11000.0;
    scales[1] = 14000.0;
    scales[2] = 9000.0;
    bring_up();
    evt_mode = 0;
    for (int round = 0; round < 3; round++) begin
      int phases[$];
      int pixel;
      int fitted;
      int queued;
      int first_load;
      pulse_set pulses;
      wait_drained(0);
      pixel = rng.range(0, PIXELS - 1);
      void'(hidden_four(x, pixel, exp_copy));
      fitted = push_record(x, pulse_user(pixel), BEATS, "fitted during the reload");
      pulses = random_pileup(3);
      pulses.render(x, rng);
      queued = push_record(x, random_pixel_user(), BEATS, "queued during the reload");
      case (round)
        0: phases.push_back(rng.range(0, 3));
        1: phases = '{2, 0, 3, 1};
        default: phases = '{1, 3};
      endcase
      first_load = -1;
      foreach (phases[i]) begin
        int id;
        make_template(templates[phases[i]], phases[i], lead_setting, scales[round]);
        id = push_record(templates[phases[i]], template_user(rng, phases[i]), BEATS,
                         $sformatf("template %0d reloaded", phases[i]));
        if (first_load < 0) first_load = id;
      end
      scout_templates();
      for (int i = 0; i < 3; i++) begin
        pulses = random_pileup(4);
        pulses.render(x, rng);
        void'(push_record(x, random_pixel_user(), BEATS, "after the reload"));
      end
      wait_drained(0);
      if (!(first_shown.exists(first_load) && last_event_at.exists(fitted) &&
            first_accept.exists(queued) && first_shown[first_load] < last_event_at[fitted] &&
            first_accept[queued] < last_event_at[fitted]))
        fail($sformatf("reload round %0d: the template did not meet a fitted and a queued record",
                       round));
    end
    wait_drained();
  endtask

  // updates in mid-traffic, each exact: either the stream waits at a record boundary, or the
  // update changes only thresholds of pixels 32 to 63 while records use pixels 0 to 31
  task automatic run_ring();
    bit stop;
    int updates;
    stop = 0;
    updates = 0;
    bring_up();
    evt_mode = 0;
    fork
      begin
        record_t x;
        while (!stop) begin
          if (beats.size() < BEATS) begin
            pulse_set pulses;
            int pixel;
            pixel = low_pixels_only ? rng.range(0, 31) : rng.range(0, PIXELS - 1);
            pulses = random_pileup(rng.range(1, 3));
            pulses.render(x, rng);
            void'(push_record(x, pulse_user(pixel), BEATS, "random"));
          end
          @(posedge clk);
        end
      end
      begin
        for (int i = 0; i < 6; i++) begin
          segment_t image;
          if (i % 2 == 0) begin
            image = make_segment(400, 1500, ring_rng.range(16, 160), lead_setting,
                                 lead_setting + ring_rng.range(4, 20), ring_rng);
            if (i == 4) begin
              // update in the same cycle as the last shift
              ring_load(image, 1, 1);
              ring_idle(8);
              if (!pending_valid) fail("bench: ring_update was not sampled");
              exp_copy = pending_copy;
              stream_hold = 0;
            end else begin
              ring_load(image);
              ring_update_exact();
            end
          end else begin
            image = exp_copy;
            for (int p = 32; p < PIXELS; p++) set_threshold(image, p, ring_rng.range(400, 1500));
            ring_load(image);
            low_pixels_only = 1;
            while (unstarted_high > 0) @(posedge clk);
            wait_update_spacing();
            pending_valid = 0;
            ring_step(0, 0, 1);
            ring_idle(9);
            if (!pending_valid) fail("bench: ring_update was not sampled");
            exp_copy = pending_copy;
            low_pixels_only = 0;
          end
          updates++;
          repeat (ring_rng.range(200, 1500)) @(posedge clk);
        end
        stop = 1;
      end
    join
    wait_drained();
    if (updates != 6) fail("ring: not every update was made");
  endtask

  // probe records: three pulses, two of them inside a short holdoff of each other
  function automatic void probe_record(ref record_t x);
    pulse_set pulses;
    pulses = new();
    pulses.noise = 3.0;
    pulses.add(200.0 + 100.0 * rng.uniform(), 2500.0 + 1000.0 * rng.uniform());
    pulses.add(pulses.crossing[0] + 30.0 + 20.0 * rng.uniform(), 2000.0 + 1000.0 * rng.uniform());
    pulses.add(700.0 + 100.0 * rng.uniform(), 5000.0 + 5000.0 * rng.uniform());
    pulses.render(x, rng);
  endfunction

  // after a core reset, shift a new image, reload, probe the reset copy, then update and probe
  task automatic core_reset_probe(string label);
    record_t x;
    segment_t image;
    int pixel;
    int probe;
    image = make_segment(500, 800, rng.range(40, 120), lead_setting, lead_setting + 12);
    pixel = rng.range(0, PIXELS - 1);
    push_templates(template_scale, lead_setting);
    probe_record(x);
    probe = push_record(x, pulse_user(pixel), BEATS, {label, ", core copy at reset values"});
    ring_load(image);
    while (!first_accept.exists(probe)) @(posedge clk);
    ring_update_exact();
    probe_record(x);
    void'(push_record(x, pulse_user(pixel), BEATS, {label, ", after the repeated update"}));
    wait_drained(0);
    expect_empty(probe, 1);
  endtask

  // checks that the stimulus did what it meant
  function automatic void expect_empty(int id, bit empty);
    if (!record_result.exists(id))
      fail($sformatf("bench: record %0d was not fitted", id));
    else if (record_result[id].empty != empty)
      fail($sformatf("bench: record %0d expected %s: %s", id, empty ? "empty" : "pulses",
                     record_result[id].summary()));
  endfunction

  // a mid-traffic core reset, with the given records offered during the reset
  task automatic core_reset_in_traffic(string first_kind);
    record_t x;
    int probe;
    int void_records[$];
    send_random_records(3);
    while (expected.size() == 0) @(posedge clk);
    repeat (rng.range(20, 300)) @(posedge clk);
    fork
      core_reset(rng.range(4, 9), 1);
      begin
        @(negedge rst_n);
        #(period_ns / 8.0 * 1ns);
        if (first_kind == "template") begin
          push_templates(template_scale, lead_setting);
        end else begin
          probe_record(x);
          void_records.push_back(push_record(x, random_pixel_user(), BEATS,
                                             "first access after reset, templates void"));
          probe_record(x);
          void_records.push_back(push_record(x, random_pixel_user(), BEATS, "templates void"));
          push_templates(template_scale, lead_setting);
        end
        probe_record(x);
        probe = push_record(x, random_pixel_user(), BEATS, "core copy at reset values");
      end
    join
    wait_drained(0);
    expect_empty(probe, 1);
    foreach (void_records[i])
      if (record_result.exists(void_records[i]) || !last_accept.exists(void_records[i]))
        fail($sformatf("bench: record %0d was not taken and discarded", void_records[i]));
    ring_update_exact();
    send_random_records(2);
    wait_drained(0);
  endtask

  // an update raised while rst_n is low, then its repeat as early as the controller's rules allow:
  // at the first ring edge 8 clk cycles after rst_n rises and 16 ring cycles after the first update
  task automatic core_reset_early_repeat();
    record_t x;
    segment_t image;
    int pixel;
    int probe;
    realtime released;
    image = make_segment(500, 800, rng.range(40, 120), lead_setting, lead_setting + 12);
    pixel = rng.range(0, PIXELS - 1);
    ring_load(image);
    wait_update_spacing();
    fork
      begin
        core_reset(int'($ceil(18.0 * ring_period_ns / period_ns)), 0);
        released = $realtime;
      end
      begin
        @(negedge rst_n);
        ring_step(0, 0, 1);
        ring_step(0, 0, 0);
        if (rst_n !== 1'b0) fail("bench: update was not raised inside the reset");
      end
    join
    forever begin
      @(posedge ring_clk);
      #(ring_period_ns / 4.0 * 1ns);
      if (last_ring_edge + ring_period_ns * 1ns >= released + 8.0 * period_ns * 1ns &&
          ring_cycle + 1 >= last_update_ring_cycle + 17)
        break;
    end
    pending_valid = 0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(ring_period_ns / 4.0 * 1ns);
    ring_update = 1'b0;
    ring_idle(8);
    if (!pending_valid) fail("bench: ring_update was not sampled");
    exp_copy = pending_copy;
    push_templates(template_scale, lead_setting);
    probe_record(x);
    probe = push_record(x, pulse_user(pixel), BEATS, "update repeated 8 cycles after a core reset");
    wait_drained(0);
    expect_empty(probe, 0);
  endtask

  task automatic run_core_reset();
    bring_up();
    evt_mode = 0;
    core_reset_in_traffic("pulse");
    core_reset_in_traffic("template");

    // a core reset in each core cycle of the update window
    for (int k = 0; k < 20; k++) begin
      wait_update_spacing();
      pending_valid = 0;
      fork
        begin
          ring_step(0, 0, 1);
          ring_idle(9);
        end
        begin
          @(update_taken);
          repeat (k) @(posedge clk);
          #(period_ns / 2.0 * 1ns);
          rst_n = 1'b0;
          on_core_reset();
          repeat (4) @(posedge clk);
          #(period_ns / 2.0 * 1ns);
          rst_n = 1'b1;
        end
      join
      core_reset_probe($sformatf("core reset %0d cycles into the update", k));
    end

    // an update raised while rst_n is low
    wait_update_spacing();
    fork
      core_reset(16, 0);
      begin
        @(negedge rst_n);
        ring_step(0, 0, 1);
        ring_step(0, 0, 0);
        if (rst_n !== 1'b0) fail("bench: update was not raised inside the reset");
      end
    join
    ring_idle(8);
    core_reset_probe("update raised in reset");

    // an update raised a few cycles after rst_n rises
    // ring_update is sampled at the ring edge a tenth of a ring period after rst_n rises
    wait_update_spacing();
    @(posedge ring_clk);
    #(ring_period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    on_core_reset();
    repeat (2) @(posedge ring_clk);
    #(ring_period_ns * 0.8 * 1ns);
    ring_update = 1'b1;
    #(ring_period_ns * 0.1 * 1ns);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(ring_period_ns * 0.25 * 1ns);
    ring_update = 1'b0;
    ring_idle(8);
    core_reset_probe("update raised just after reset");
    wait_drained(0);
    core_reset_early_repeat();
    wait_drained();
  endtask

  // two probes of pixels far apart, whose outcome differs between the old and the new copy
  function automatic segment_t ring_probe_image(segment_t old, int low_pixel, int high_pixel);
    segment_t image;
    image = make_segment(500, 900, rng.range(20, 150), lead_setting,
                         lead_setting + rng.range(6, 18));
    set_threshold(image, low_pixel, (threshold(old, low_pixel) > 20000) ? 700 : 30000);
    set_threshold(image, high_pixel, (threshold(old, high_pixel) > 20000) ? 700 : 30000);
    return image;
  endfunction

  task automatic run_ring_reset();
    record_t x;
    segment_t image;
    segment_t old;
    int pixel;
    int probe;
    bring_up();
    evt_mode = 0;

    // mid-traffic ring reset, after which the segment still holds its data
    send_random_records(4);
    pixel = rng.range(0, PIXELS - 1);
    image = make_segment(500, 900, 60, lead_setting, lead_setting + 10);
    set_threshold(image, pixel, 30000);
    ring_load(image);
    repeat (rng.range(100, 600)) @(posedge clk);
    ring_reset(rng.range(4, 6));
    ring_idle(3);
    wait_drained(0);
    ring_update_exact();
    probe_record(x);
    probe = push_record(x, pulse_user(pixel), BEATS, "segment kept through the ring reset");
    send_random_records(2);
    wait_drained(0);
    expect_empty(probe, 1);

    // a ring reset in each core cycle of the update window, whose outcome is the whole update
    // or none of it, and the update repeated
    for (int k = 0; k < 20; k++) begin
      int low_pixel;
      int high_pixel;
      bit certain;
      realtime fall;
      low_pixel = rng.range(0, 7);
      high_pixel = rng.range(56, 63);
      old = exp_copy;
      image = ring_probe_image(old, low_pixel, high_pixel);
      ring_load(image);
      wait_update_spacing();
      pending_valid = 0;
      fork
        begin
          ring_step(0, 0, 1);
          ring_step(0, 0, 0);
        end
        begin
          @(update_taken);
          repeat (k) @(posedge clk);
          #(period_ns / 2.0 * 1ns);
          ring_rst_n = 1'b0;
          fall = $realtime;
          repeat (4) @(posedge ring_clk);
          #(ring_period_ns / 2.0 * 1ns);
          ring_rst_n = 1'b1;
        end
      join
      ring_idle(4);
      certain = fall - update_time >= 4.0 * ring_period_ns * 1ns;
      if (certain) begin
        exp_copy = image;
      end else begin
        alt_active = 1;
        alt_group = k + 1;
        alt_copy = image;
      end
      probe_record(x);
      void'(push_record(x, pulse_user(low_pixel), BEATS,
                        $sformatf("ring reset %0d cycles into the update, low probe", k)));
      probe_record(x);
      void'(push_record(x, pulse_user(high_pixel), BEATS,
                        $sformatf("ring reset %0d cycles into the update, high probe", k)));
      wait_drained(0);
      alt_active = 0;
      if (!certain) begin
        if (!group_choice.exists(k + 1))
          fail($sformatf("ring reset %0d cycles into the update: probes did not tell", k));
        else if (group_choice[k + 1] == 1) exp_copy = image;
      end
      ring_update_exact();
      probe_record(x);
      void'(push_record(x, random_pixel_user(), BEATS, "after the repeated update"));
      wait_drained(0);
    end

    // shifts from inside the reset on, the first taken at the third edge after release
    image = make_segment(500, 900, 80, lead_setting, lead_setting + 12);
    fork
      ring_reset(4);
      begin
        // values set after edge e are sampled at edge e + 1
        @(negedge ring_rst_n);
        while (1) begin
          @(posedge ring_clk);
          #(ring_period_ns / 4.0 * 1ns);
          if (ring_rst_n === 1'b1 && ring_edges_after >= 2 + SEGMENT) break;
          ring_shift = 1'b1;
          if (ring_rst_n === 1'b1 && ring_edges_after >= 2)
            ring_din = image[SEGMENT - 1 - (ring_edges_after - 2)];
          else
            ring_din = 8'(ring_rng.next());
        end
        ring_shift = 1'b0;
      end
    join
    ring_idle(2);
    foreach (image[i])
      if (shadow[i] !== image[i]) begin
        fail("bench: shadow does not hold the shifted image");
        break;
      end
    ring_update_exact();
    send_random_records(2);
    wait_drained(0);

    // updates inside the reset and at the first two edges after it are ignored
    old = exp_copy;
    pixel = rng.range(0, PIXELS - 1);
    set_threshold(exp_copy, pixel, 700);
    image = exp_copy;
    ring_load(image);
    ring_update_exact();
    image = make_segment(500, 900, 30, lead_setting, lead_setting + 8);
    set_threshold(image, pixel, 30000);
    ring_load(image);
    wait_update_spacing();
    hold_stream_wait();
    fork
      ring_reset(4);
      begin
        @(negedge ring_rst_n);
        while (1) begin
          @(posedge ring_clk);
          #(ring_period_ns / 4.0 * 1ns);
          if (ring_rst_n === 1'b1 && ring_edges_after >= 2) break;
          ring_update = 1'b1;
        end
        ring_update = 1'b0;
      end
    join
    ring_idle(10);
    stream_hold = 0;
    probe_record(x);
    probe = push_record(x, pulse_user(pixel), BEATS, "updates in and just after the reset ignored");
    wait_drained(0);
    expect_empty(probe, 0);
    ring_update_exact();
    probe_record(x);
    probe = push_record(x, pulse_user(pixel), BEATS, "after the repeated update");
    send_random_records(2);
    wait_drained();
    expect_empty(probe, 1);
  endtask

  task automatic run_both_resets();
    power_up_resets(4);
    ring_idle(4);
    ring_load(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
    ring_update_exact();
    push_templates(template_scale, lead_setting);
    scout_templates();
    evt_mode = 0;
    for (int round = 0; round < 2; round++) begin
      send_random_records(4);
      while (expected.size() == 0) @(posedge clk);
      repeat (rng.range(20, 400)) @(posedge clk);
      fork
        both_resets(4);
        begin
          @(negedge rst_n);
          #(period_ns / 8.0 * 1ns);
          presenting = 0;
          beats.delete();
          push_templates(template_scale, lead_setting);
        end
      join
      ring_idle(4);
      wait_drained(0);
      ring_update_exact();
    end
    send_random_records(3);
    wait_drained();
  endtask

  // onsets over every residue mod 8 at every phase, four pulses a record
  task automatic run_onsets();
    record_t x;
    bit predicted[8][4];
    bit observed[8][4];
    int combos[$];
    int records;
    bring_up();
    evt_mode = 0;
    foreach (predicted[r, q]) predicted[r][q] = 0;
    for (int i = 0; i < 32; i++) combos.push_back(i);
    combos.shuffle();
    records = 0;
    while (records < 16) begin
      pulse_set pulses;
      pfit_result result;
      int pixel;
      int missing[$];
      foreach (predicted[r, q]) if (!predicted[r][q]) missing.push_back(8 * q + r);
      if (missing.size() == 0) break;
      if (records < 8) begin
        missing.delete();
        for (int i = 0; i < 4; i++) missing.push_back(combos[4 * records + i]);
      end
      pulses = new();
      pulses.noise = 3.0;
      for (int i = 0; i < 4; i++) begin
        int combo;
        int at;
        combo = missing[i % missing.size()];
        at = 40 + 240 * i;
        at = at - at % 8 + combo % 8;
        pulses.add(real'(at + lead_setting) + real'(combo / 8) / 4.0 + 0.02,
                   2000.0 + 20000.0 * rng.uniform());
      end
      pulses.render(x, rng);
      pixel = rng.range(0, PIXELS - 1);
      result = scout.fit(x, pixel, exp_copy);
      for (int j = 0; j < result.size; j++) predicted[result.onset[j] % 8][result.phase[j]] = 1;
      void'(push_record(x, pulse_user(pixel), BEATS, "onset sweep"));
      records++;
    end
    wait_drained();
    foreach (observed[r, q]) observed[r][q] = 0;
    foreach (seen_words[i])
      if (!seen_words[i][44]) observed[seen_words[i][57:48] % 8][seen_words[i][47:46]] = 1;
    foreach (observed[r, q])
      if (!observed[r][q]) fail($sformatf("onsets: no event at onset mod 8 = %0d phase %0d", r, q));
  endtask

  // crowded pulses of both signs until the model saturates a residual write
  function automatic bit saturating(output record_t x, input int pixel, input bit first_only);
    for (int tries = 0; tries < 1000; tries++) begin
      pulse_set pulses;
      pfit_result result;
      pulses = new();
      pulses.noise = 4.0;
      for (int k = 0; k < 4; k++)
        pulses.add(50.0 + 300.0 * rng.uniform(),
                   (rng.chance(0.3) ? -1.0 : 1.0) * (5000.0 + 30000.0 * rng.uniform()));
      pulses.render(x, rng);
      result = scout.fit(x, pixel, exp_copy);
      if (first_only ? result.saturated_first_only > 0 : result.saturated_final > 0) return 1;
    end
    fail("bench: no saturating record found");
    return 0;
  endfunction

  task automatic set_config(segment_t image);
    wait_drained(0);
    ring_load(image);
    ring_update_exact();
  endtask

  task automatic run_extremes();
    record_t x;
    record_t zero;
    pulse_set pulses;
    pfit_result result;
    int pixel;
    bit found;
    bring_up();
    evt_mode = 0;

    // full scale, clipped pile-up, and a crossing before the lead (onset 0)
    pulses = new();
    pulses.noise = 4.0;
    pulses.add(300.0 + rng.uniform(), 45000.0);
    pulses.render(x, rng);
    void'(push_record(x, random_pixel_user(), BEATS, "clipped single"));
    pulses = new();
    pulses.noise = 4.0;
    pulses.add(400.0 + rng.uniform(), 20000.0 + 5000.0 * rng.uniform());
    pulses.add(pulses.crossing[0] + 12.0 + 8.0 * rng.uniform(), 20000.0 + 5000.0 * rng.uniform());
    pulses.add(pulses.crossing[1] + 40.0 + 20.0 * rng.uniform(), 20000.0);
    pulses.render(x, rng);
    void'(push_record(x, random_pixel_user(), BEATS, "clipped pile-up"));
    pulses = new();
    pulses.noise = 4.0;
    pulses.add(real'(lead_setting) - 1.0 - rng.uniform(), 30000.0);
    pulses.add(500.0 + rng.uniform(), -32000.0);
    pulses.render(x, rng);
    void'(push_record(x, random_pixel_user(), BEATS, "onset clamped to 0, negative full scale"));

    // saturating residual writes
    set_config(make_segment(700, 700, 16, lead_setting, lead_setting + 12));
    pixel = rng.range(0, PIXELS - 1);
    if (saturating(x, pixel, 1))
      void'(push_record(x, pulse_user(pixel), BEATS, "first subtract pass saturates"));
    pixel = rng.range(0, PIXELS - 1);
    if (saturating(x, pixel, 0))
      void'(push_record(x, pulse_user(pixel), BEATS, "final residual saturates"));

    // two pulses at one onset and phase
    set_config(make_segment(150, 150, 16, lead_setting, 0));
    found = 0;
    for (int tries = 0; tries < 2000 && !found; tries++) begin
      pulses = new();
      pulses.add(300.0 + rng.uniform(), 400.0 + 400.0 * rng.uniform());
      pulses.add(pulses.crossing[0] + 10.0 + 6.0 * rng.uniform(), 5000.0 + 20000.0 * rng.uniform());
      pulses.render(x, rng);
      pixel = rng.range(0, PIXELS - 1);
      result = scout.fit(x, pixel, exp_copy);
      found = result.coincident && (result.dropped_floor + result.dropped_ratio > 0);
    end
    if (found) void'(push_record(x, pulse_user(pixel), BEATS, "two pulses at one onset and phase"));
    else fail("bench: no record with two pulses at one onset and phase");

    // a pulse dropped while others of its iteration are kept, and a later iteration
    for (int i = 0; i < 3; i++) begin
      found = 0;
      for (int tries = 0; tries < 200 && !found; tries++) begin
        real at;
        pulses = new();
        at = 200.0 + 300.0 * rng.uniform();
        pulses.add(at, 400.0 + 400.0 * rng.uniform());
        pulses.add(at + 10.0 + 6.0 * rng.uniform(), 5000.0 + 20000.0 * rng.uniform());
        pulses.add(at + 60.0 + 200.0 * rng.uniform(), 2000.0 + 10000.0 * rng.uniform());
        pulses.add(pulses.crossing[2] + 5.0 + 12.0 * rng.uniform(), 2000.0 + 10000.0 * rng.uniform());
        pulses.render(x, rng);
        pixel = rng.range(0, PIXELS - 1);
        result = scout.fit(x, pixel, exp_copy);
        found = result.dropped_and_continued;
      end
      if (found) void'(push_record(x, pulse_user(pixel), BEATS, "dropped, then another iteration"));
      else fail("bench: no record with a drop followed by another iteration");
    end

    // re-detect triggers just after the end of an exclusion window, and samples excluded at
    // its last position, for two window lengths
    for (int round = 0; round < 2; round++) begin
      int win;
      int triggered;
      int excluded;
      win = lead_setting + round;
      set_config(make_segment(700, 700, 60, lead_setting, win));
      triggered = 0;
      excluded = 0;
      for (int tries = 0; tries < 400 && (triggered < 2 || excluded < 2); tries++) begin
        real at;
        pulses = new();
        pulses.noise = 3.0;
        at = 100.0 + 800.0 * rng.uniform();
        pulses.add(at, 3000.0 + 25000.0 * rng.uniform());
        pulses.add(at + real'(win - lead_setting) + 1.0 + 5.0 * rng.uniform(),
                   1000.0 + 8000.0 * rng.uniform());
        pulses.render(x, rng);
        pixel = rng.range(0, PIXELS - 1);
        result = scout.fit(x, pixel, exp_copy);
        if (result.edge_triggered > 0 && triggered < 2) begin
          triggered++;
          void'(push_record(x, pulse_user(pixel), BEATS, "trigger just after a window"));
        end else if (result.edge_excluded > 0 && excluded < 2) begin
          excluded++;
          void'(push_record(x, pulse_user(pixel), BEATS, "excluded at the end of a window"));
        end
      end
      if (triggered < 2 || excluded < 2) fail("bench: too few records at the end of a window");
    end

    // a crossing in the last samples with lead 0, which the pivot floor drops
    set_config(make_segment(600, 600, 100, 0, 12));
    pulses = new();
    pulses.noise = 2.0;
    pulses.add(1022.2 + 0.5 * rng.uniform(), 20000.0);
    pulses.render(x, rng);
    pixel = rng.range(0, PIXELS - 1);
    result = scout.fit(x, pixel, exp_copy);
    if (!result.empty || result.dropped_floor == 0)
      fail($sformatf("bench: end pulse not dropped by the floor: %s", result.summary()));
    void'(push_record(x, pulse_user(pixel), BEATS, "crossing in the last samples"));
    pulses.add(500.0 + rng.uniform(), 8000.0);
    pulses.render(x, rng);
    void'(push_record(x, random_pixel_user(), BEATS, "end pulse beside a normal one"));

    // all-zero templates, one phase and then all four
    set_config(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
    foreach (zero[k]) zero[k] = 0;
    pixel = rng.range(0, 3);
    templates[pixel] = zero;
    void'(push_record(zero, template_user(rng, pixel), BEATS, "zero template"));
    for (int i = 0; i < 2; i++) begin
      pulses = new();
      pulses.noise = 4.0;
      for (int k = 0; k < 4; k++)
        pulses.add(real'(60 + 220 * k) + real'(k) / 4.0 + 0.1, 3000.0 + 10000.0 * rng.uniform());
      pulses.render(x, rng);
      void'(push_record(x, random_pixel_user(), BEATS, "one template zero"));
    end
    for (int p = 0; p < PHASES; p++) void'(push_record(zero, template_user(rng, p), BEATS, "zero template"));
    send_random_records(1);
    push_templates(template_scale, lead_setting);
    send_random_records(1);
    wait_drained();
  endtask

  // well-formed pulse and single-pass records whose tuser[1:0] names the void phase, each
  // followed by a pulse record that must still be discarded
  function automatic void void_phase_records(int phase, ref int checks[$]);
    record_t x;
    pulse_set pulses;
    pulses = random_pileup(2);
    pulses.render(x, rng);
    void'(push_record(x, pulse_user(4 * rng.range(0, 15) + phase), BEATS,
                      "pulse record of the void phase's low pixel bits"));
    checks.push_back(push_record(x, random_pixel_user(), BEATS, "template still void"));
    void'(push_record(x, {2'b10, 4'(rng.next()), 2'(phase)}, BEATS,
                      "single pass with the void phase in tuser"));
    checks.push_back(push_record(x, random_pixel_user(), BEATS, "template still void"));
  endfunction

  task automatic run_malformed();
    record_t x;
    pulse_set pulses;
    int phase;
    int void_checks[$];
    bring_up();
    evt_mode = 0;
    send_random_records(1);
    pulses = random_pileup(2);
    pulses.render(x, rng);
    void'(push_record(x, random_pixel_user(), rng.range(2, 510), "short"));
    send_random_records(1);
    void'(push_record(x, random_pixel_user(), rng.range(513, 700), "long"));
    send_random_records(1);
    void'(push_record(x, {2'b10, 6'(rng.next())}, BEATS, "single pass"));
    void'(push_record(x, {2'b11, 6'(rng.next())}, BEATS, "unknown kind"));
    void'(push_record(x, {2'b11, 6'(rng.next())}, rng.range(2, 510), "unknown kind, short"));
    void'(push_record(x, random_pixel_user(), 1, "one beat"));
    void'(push_record(x, random_pixel_user(), 511, "one beat short"));
    send_random_records(1);

    phase = rng.range(0, 3);
    void'(push_record(templates[phase], template_user(rng, phase), rng.range(2, 510),
                      "short template"));
    void_phase_records(phase, void_checks);
    send_random_records(2);
    void'(push_record(templates[phase], template_user(rng, phase), BEATS, "template reloaded"));
    send_random_records(1);
    phase = rng.range(0, 3);
    void'(push_record(templates[phase], template_user(rng, phase), rng.range(513, 600),
                      "long template"));
    void_phase_records(phase, void_checks);
    send_random_records(1);
    void'(push_record(templates[phase], template_user(rng, phase), BEATS, "template reloaded"));
    send_random_records(2);
    wait_drained();
    foreach (void_checks[i])
      if (record_result.exists(void_checks[i]) || !last_accept.exists(void_checks[i]))
        fail($sformatf("bench: record %0d was not taken and discarded", void_checks[i]));
  endtask

  task automatic run_passthrough();
    power_up_resets(6);
    for (int i = 0; i < 6; i++) begin
      trace_valid_chance = (i % 3 == 0) ? 1.0 : (i % 3 == 1) ? 0.5 : 0.1;
      repeat (rng.range(100, 400)) @(posedge clk);
      core_reset(rng.range(4, 12), 0);
    end
    repeat (200) @(posedge clk);
  endtask

  // one arrival time over amplitudes from near the threshold to full scale
  task automatic run_amplitude();
    record_t x;
    real crossing;
    real low;
    int pixel;
    int first_quarter;
    int low_quarter;
    int high_quarter;
    int steps;
    bring_up();
    evt_mode = 0;
    pixel = rng.range(0, PIXELS - 1);
    crossing = 300.0 + 200.0 * rng.uniform();
    low = 1.3 * real'(threshold(exp_copy, pixel)) / filter_peak;
    steps = 24;
    for (int s = 0; s < steps; s++) begin
      pulse_set pulses;
      pulses = new();
      pulses.add(crossing, low * $pow(32000.0 / low, real'(s) / real'(steps - 1)));
      pulses.render(x, rng);
      void'(push_record(x, pulse_user(pixel), BEATS, $sformatf("amplitude %.0f",
                                                               pulses.amplitude[0])));
    end
    wait_drained();
    if (seen_words.size() != steps) begin
      fail($sformatf("amplitude walk: %0d events for %0d records", seen_words.size(), steps));
    end else begin
      low_quarter = 1 << 30;
      high_quarter = -1;
      foreach (seen_words[i]) begin
        int quarter;
        quarter = 4 * (int'(seen_words[i][57:48]) + lead_setting) + int'(seen_words[i][47:46]);
        if (seen_words[i][44] || !seen_words[i][45])
          fail($sformatf("amplitude walk: record %0d is not one pulse", i));
        if (quarter < low_quarter) low_quarter = quarter;
        if (quarter > high_quarter) high_quarter = quarter;
      end
      $display("amplitude walk: crossing %.3f, measured %.2f to %.2f", crossing,
               real'(low_quarter) / 4.0, real'(high_quarter) / 4.0);
      if (high_quarter - low_quarter > 1)
        fail("amplitude walk: the crossing moves by more than a quarter sample");
      if (real'(low_quarter) / 4.0 < crossing - 0.25 || real'(high_quarter) / 4.0 > crossing + 0.25)
        fail("amplitude walk: the crossing is more than a quarter sample from the pulse");
    end
  endtask

  // empty events and the detect pass's trigger count

  int counted_id[$];
  int counted_want[$];

  // want is the trigger count of an empty event, or -1 for a record that must keep a pulse
  function automatic void push_counted(input record_t x, input bit [7:0] user, input int want,
                                       input string note);
    counted_id.push_back(push_record(x, user, BEATS, note));
    counted_want.push_back(want);
  endfunction

  // pulses crossing in the last 90 samples, far enough apart that each one triggers
  function automatic pulse_set end_pulses(int count);
    pulse_set pulses;
    pulses = new();
    pulses.noise = 3.0;
    for (int i = count - 1; i >= 0; i--)
      pulses.add(1019.0 - 21.0 * real'(i) + 0.8 * rng.uniform(), 5000.0 + 10000.0 * rng.uniform());
    return pulses;
  endfunction

  task automatic run_empty_counts();
    record_t x;
    pulse_set pulses;
    int pixel;
    bit reached[5];
    bit observed[5];
    int end_lead;
    bring_up();
    evt_mode = 0;
    counted_id.delete();
    counted_want.delete();

    // no trigger: noise alone, and a pulse under the threshold
    pulses = new();
    pulses.noise = 4.0;
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), 0, "noise only");
    pixel = rng.range(0, PIXELS - 1);
    pulses.add(300.0 + 400.0 * rng.uniform(), 0.6 * real'(threshold(exp_copy, pixel)) / filter_peak);
    pulses.render(x, rng);
    push_counted(x, pulse_user(pixel), 0, "pulse under the threshold");
    pulses = new();
    pulses.noise = 4.0;
    pulses.add(300.0 + 400.0 * rng.uniform(), 8000.0);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), -1, "one pulse");

    // lead 0 and the shortest holdoff, so that a pulse crossing in the last samples meets only
    // the leading zeros of its template
    set_config(make_segment(600, 600, 16, 0, 12));
    pulses = new();
    pulses.noise = 2.0;
    pulses.add(1022.2 + 0.5 * rng.uniform(), 20000.0);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), 1, "crossing in the last samples");
    pulses.add(1000.0 + rng.uniform(), 8000.0);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), -1, "end pulse dropped, earlier pulse kept");

    // triggers are at least 17 samples apart, so two or more pulses at the end need templates
    // whose leading zeros are longer than the last 90 samples
    end_lead = 120;
    push_templates(template_scale, end_lead);
    scout_templates();
    pulses = end_pulses(3);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), 3, "three pulses at the end");
    pulses = new();
    pulses.noise = 3.0;
    pulses.add(400.0 + 100.0 * rng.uniform(), 8000.0);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), -1, "one pulse, long template lead");
    pulses = end_pulses(4);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), 4, "four pulses at the end");
    pulses = new();
    pulses.noise = 4.0;
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), 0, "noise only");
    pulses = end_pulses(2);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), 2, "two pulses at the end");
    pulses = end_pulses(5);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), 4, "five pulses at the end, four allowed");
    pulses = end_pulses(1);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), 1, "one pulse at the end");
    pulses = end_pulses(2);
    pulses.add(200.0 + 100.0 * rng.uniform(), 6000.0);
    pulses.add(500.0 + 100.0 * rng.uniform(), 6000.0);
    pulses.render(x, rng);
    push_counted(x, random_pixel_user(), -1, "two pulses at the end, two kept");
    wait_drained(0);

    push_templates(template_scale, lead_setting);
    scout_templates();
    set_config(make_segment(600, 900, 100, lead_setting, lead_setting + 12));
    send_random_records(2);
    wait_drained();

    // each case must have given the count it was built for
    foreach (reached[c]) reached[c] = 0;
    foreach (counted_id[i]) begin
      int id;
      int want;
      pfit_result result;
      id = counted_id[i];
      want = counted_want[i];
      if (!record_result.exists(id)) begin
        fail($sformatf("empty counts: record %0d (%s) was not fitted", id, record_note[id]));
        continue;
      end
      result = record_result[id];
      if (want < 0) begin
        if (result.empty)
          fail($sformatf("empty counts: record %0d (%s) is empty: %s", id, record_note[id],
                         result.summary()));
      end else if (!result.empty || result.found[0] != want || result.dropped_floor != want) begin
        fail($sformatf("empty counts: record %0d (%s) should be empty with %0d dropped: %s", id,
                       record_note[id], want, result.summary()));
      end else begin
        reached[want] = 1;
        $display("empty counts: record %0d (%s) count %0d", id, record_note[id], want);
      end
    end
    foreach (observed[c]) observed[c] = 0;
    foreach (seen_words[i])
      if (seen_words[i][44]) begin
        if (seen_words[i][57:48] > 4 || seen_words[i][47:46] != 0 || seen_words[i][43:24] != 0)
          fail($sformatf("empty counts: empty event %s", event_text(seen_words[i])));
        else observed[seen_words[i][57:48]] = 1;
      end
    foreach (reached[c])
      if (!reached[c] || !observed[c]) fail($sformatf("empty counts: count %0d not reached", c));
  endtask

  // single-pass records

  typedef bit [63:0] words_t[$];

  function automatic bit same_words(words_t a, words_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] !== b[i]) return 0;
    return 1;
  endfunction

  // words of the k-th record that gave events in this test, split at the last bit
  function automatic words_t port_group(int k);
    words_t words;
    int index;
    index = 0;
    foreach (seen_words[i]) begin
      if (index == k) words.push_back(seen_words[i]);
      if (seen_words[i][45]) index++;
    end
    return words;
  endfunction

  // count pulses of a four-pulse pile-up, of which the second is hidden in the holdoff of the
  // first, so that the full fit finds it on a re-detect and the single-pass fit does not
  function automatic bit hidden_record(output record_t x, input int pixel, input int count);
    int holdoff_eff;
    holdoff_eff = (holdoff(exp_copy) > HOLDOFF_MIN) ? holdoff(exp_copy) : HOLDOFF_MIN;
    for (int tries = 0; tries < 400; tries++) begin
      pulse_set full;
      pulse_set pulses;
      pfit_result whole;
      pfit_result once;
      full = hidden_set(rng, holdoff_eff, 4.0);
      pulses = new();
      pulses.noise = full.noise;
      foreach (full.crossing[i])
        if (i < 2 || count == 4 || (count == 3 && i == 3))
          pulses.add(full.crossing[i], full.amplitude[i]);
      pulses.render(x, rng);
      whole = scout.fit(x, pixel, exp_copy);
      once = scout.fit(x, pixel, exp_copy, 1);
      if (whole.size == count && whole.found[0] < count && pulses.agrees(whole, lead(exp_copy)) &&
          once.iterations == 1 && !same_words(whole.words, once.words))
        return 1;
    end
    fail($sformatf("bench: no record of %0d pulses with one hidden from the detect pass found",
                   count));
    return 0;
  endfunction

  // count pulses far enough apart that the detect pass finds them all
  function automatic pulse_set spread_pulses(int count);
    pulse_set pulses;
    pulses = new();
    pulses.noise = 4.0;
    for (int i = 0; i < count; i++)
      pulses.add(40.0 + 230.0 * real'(i) + 150.0 * rng.uniform(), 3000.0 + 20000.0 * rng.uniform());
    return pulses;
  endfunction

  task automatic run_single_one();
    record_t x;
    pulse_set pulses;
    int ids[$];
    int id;
    words_t words;
    bring_up();
    evt_mode = 0;
    for (int i = 0; i < 8; i++) begin
      pfit_result result;
      int pixel;
      pixel = rng.range(0, PIXELS - 1);
      pulses = (i % 2 == 0) ? large_single() : spread_pulses(1);
      pulses.render(x, rng);
      result = scout.fit(x, pixel, exp_copy, 1);
      if (!pulses.agrees(result, lead_setting))
        fail($sformatf("bench: one pulse%s not fitted as one: %s", pulses.text(),
                       result.summary()));
      ids.push_back(push_record(x, single_user(pixel), BEATS, "single pass, one pulse"));
    end
    wait_drained();

    foreach (ids[i]) begin
      if (!record_result.exists(ids[i]) || !record_result[ids[i]].single ||
          record_result[ids[i]].iterations != 1 || record_result[ids[i]].size != 1)
        fail($sformatf("single one: record %0d not fitted once with one pulse", ids[i]));
      words = port_group(i);
      if (words.size() != 1 || words[0][44] || words[0][63:58] != record_pixel[ids[i]])
        fail($sformatf("single one: record %0d gave %0d events at the port", ids[i],
                       words.size()));
    end
    if (seen_words.size() != ids.size())
      fail($sformatf("single one: %0d events for %0d records", seen_words.size(), ids.size()));

    // a pulse that the pivot floor drops leaves an empty event with a count of 1
    set_config(make_segment(600, 600, 16, 0, 12));
    pulses = new();
    pulses.noise = 2.0;
    pulses.add(1022.2 + 0.5 * rng.uniform(), 20000.0);
    pulses.render(x, rng);
    id = push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
                     "single pass, crossing in the last samples");
    wait_drained(0);
    if (!record_result.exists(id) || !record_result[id].empty || record_result[id].found[0] != 1)
      fail("bench: the single-pass end pulse was not dropped by the floor");
    if (seen_words.size() != ids.size() + 1 || !seen_words[$][44] || seen_words[$][57:48] != 1)
      fail("single one: no empty event with a count of 1 for the dropped pulse");
  endtask

  // the same samples as a pulse record and as a single-pass record, in both orders
  task automatic run_single_hidden();
    record_t x;
    int full_ids[$];
    int once_ids[$];
    bit once_first[$];
    int groups;
    bring_up();
    evt_mode = 0;
    for (int round = 0; round < 2; round++)
      for (int count = 2; count <= PULSES; count++) begin
        int pixel;
        string note;
        pixel = rng.range(0, PIXELS - 1);
        if (!hidden_record(x, pixel, count)) continue;
        note = $sformatf("%0d pulses, one hidden", count);
        once_first.push_back((round + count) % 2 == 1);
        if (once_first[$]) once_ids.push_back(push_record(x, single_user(pixel), BEATS, note));
        full_ids.push_back(push_record(x, pulse_user(pixel), BEATS, note));
        if (!once_first[$]) once_ids.push_back(push_record(x, single_user(pixel), BEATS, note));
      end
    wait_drained();

    groups = 0;
    foreach (full_ids[i]) begin
      pfit_result full;
      pfit_result once;
      words_t full_words;
      words_t once_words;
      if (!record_result.exists(full_ids[i]) || !record_result.exists(once_ids[i])) begin
        fail($sformatf("single hidden: records %0d and %0d not both fitted", full_ids[i],
                       once_ids[i]));
        continue;
      end
      full = record_result[full_ids[i]];
      once = record_result[once_ids[i]];
      if (full.single || !once.single || once.iterations != 1 || once.found[1] != 0 ||
          full.found[1] == 0 || same_words(full.words, once.words))
        fail($sformatf("single hidden: the model does not tell the kinds apart: %s / %s",
                       full.summary(), once.summary()));
      once_words = port_group(groups + (once_first[i] ? 0 : 1));
      full_words = port_group(groups + (once_first[i] ? 1 : 0));
      groups += 2;
      $display("single hidden: %0d events in full, %0d single pass", full_words.size(),
               once_words.size());
      if (full_words.size() != full.size || once_words.size() != once.size ||
          same_words(full_words, once_words))
        fail($sformatf("single hidden: records %0d and %0d do not differ at the port as predicted",
                       full_ids[i], once_ids[i]));
    end
    if (full_ids.size() < 6) fail("single hidden: too few records");
  endtask

  // kinds 00, 10 and 11 in one sustained stream, with malformed single-pass records and a
  // template reload that must wait for the single-pass records before it
  task automatic run_single_mixed();
    record_t x;
    int kinds[$];
    int fitted[$];
    bit fitted_single[$];
    int overlapped[2][2];
    int reload_id;
    int reload_fitted;
    int reload_queued;
    bring_up();
    evt_mode = 0;
    reload_id = -1;
    kinds = '{0, 1, 1, 0, 0, 2, 1, 3, 0, 1, 4, 1, 5, 1, 2, 1, 6, 1, 0, 3, 1, 1, 0};
    foreach (kinds[i]) begin
      int pixel;
      int id;
      pixel = rng.range(0, PIXELS - 1);
      if (i % 3 == 0) begin
        void'(hidden_record(x, pixel, rng.range(2, PULSES)));
      end else begin
        pulse_set pulses;
        pulses = random_pileup(rng.range(1, PULSES));
        pulses.render(x, rng);
      end
      case (kinds[i])
        0: id = push_record(x, pulse_user(pixel), BEATS, "kind 00");
        1: id = push_record(x, single_user(pixel), BEATS, "kind 10");
        2: id = push_record(x, {2'b11, 6'(pixel)}, BEATS, "kind 11");
        3: id = push_record(x, {2'b11, 6'(pixel)}, rng.range(2, 510), "kind 11, short");
        4: id = push_record(x, single_user(pixel), rng.range(2, 510), "kind 10, short");
        5: id = push_record(x, single_user(pixel), rng.range(513, 700), "kind 10, long");
        default: begin
          int phase;
          phase = rng.range(0, PHASES - 1);
          make_template(templates[phase], phase, lead_setting, 12000.0);
          reload_id = push_record(templates[phase], template_user(rng, phase), BEATS,
                                  $sformatf("template %0d reloaded", phase));
          scout_templates();
        end
      endcase
      if (kinds[i] <= 1) begin
        fitted.push_back(id);
        fitted_single.push_back(kinds[i] == 1);
        if (reload_id < 0) begin
          reload_queued = id;
          reload_fitted = (fitted.size() > 1) ? fitted[fitted.size() - 2] : -1;
        end
      end
    end
    wait_drained();

    // ingest must take each record while the one before it is fitted, for every pair of kinds
    foreach (overlapped[a, b]) overlapped[a][b] = 0;
    for (int i = 1; i < fitted.size(); i++)
      if (first_accept.exists(fitted[i]) && last_event_at.exists(fitted[i - 1]) &&
          first_accept[fitted[i]] < last_event_at[fitted[i - 1]])
        overlapped[fitted_single[i - 1]][fitted_single[i]]++;
    $display("single mixed: overlaps 00-00 %0d, 00-10 %0d, 10-00 %0d, 10-10 %0d",
             overlapped[0][0], overlapped[0][1], overlapped[1][0], overlapped[1][1]);
    foreach (overlapped[a, b])
      if (overlapped[a][b] == 0)
        fail($sformatf("single mixed: no record of kind %s taken while one of kind %s was fitted",
                       b ? "10" : "00", a ? "10" : "00"));
    if (!(reload_fitted >= 0 && first_shown.exists(reload_id) &&
          last_event_at.exists(reload_fitted) && first_accept.exists(reload_queued) &&
          first_shown[reload_id] < last_event_at[reload_fitted] &&
          first_accept[reload_queued] < last_event_at[reload_fitted]))
      fail("single mixed: the template did not meet a fitted and a queued single-pass record");
    foreach (fitted[i])
      if (!record_result.exists(fitted[i]) || record_result[fitted[i]].single != fitted_single[i])
        fail($sformatf("single mixed: record %0d not fitted as its kind", fitted[i]));
  endtask

  // a single-pass record offered through a core reset is the first access after it
  task automatic run_single_reset();
    record_t x;
    bring_up();
    evt_mode = 0;
    for (int round = 0; round < 2; round++) begin
      int pixel;
      int busy;
      int first;
      int probe;
      int full;
      int once;
      longint released;
      pixel = rng.range(0, PIXELS - 1);
      void'(hidden_record(x, pixel, rng.range(2, PULSES)));
      busy = push_record(x, (round == 0) ? single_user(pixel) : pulse_user(pixel), BEATS,
                         "fitted when the reset comes");
      while (!last_accept.exists(busy)) @(posedge clk);
      repeat (rng.range(20, 300)) @(posedge clk);
      if (last_event_at.exists(busy)) fail("bench: record fitted before the core reset");
      fork
        core_reset(rng.range(4, 9), 1);
        begin
          @(negedge rst_n);
          #(period_ns / 8.0 * 1ns);
          probe_record(x);
          first = push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
                              "single pass, first access after reset, templates void");
          push_templates(template_scale, lead_setting);
          probe_record(x);
          probe = push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
                              "single pass, core copy at reset values");
        end
      join
      released = cycle;
      wait_drained(0);
      if (!first_shown.exists(first) || first_shown[first] > released ||
          !last_accept.exists(first) || record_result.exists(first))
        fail($sformatf("single reset: record %0d not offered in reset, taken and discarded",
                       first));
      else
        $display("single reset: first beat offered through the reset, taken %0d cycles after it",
                 first_accept[first] - released);
      expect_empty(probe, 1);

      // both kinds of the same samples after the update
      ring_update_exact();
      pixel = rng.range(0, PIXELS - 1);
      void'(hidden_record(x, pixel, rng.range(2, PULSES)));
      full = push_record(x, pulse_user(pixel), BEATS, "after the reset, full fit");
      once = push_record(x, single_user(pixel), BEATS, "after the reset, single pass");
      wait_drained(0);
      if (!record_result.exists(full) || !record_result.exists(once) ||
          same_words(record_result[full].words, record_result[once].words))
        fail("single reset: the kinds do not differ after the reset");
    end
    wait_drained();
  endtask

  // malformed single-pass records, and those sent while a phase is void, are discarded
  task automatic run_single_void();
    record_t x;
    pulse_set pulses;
    int fitted[$];
    int discarded[$];
    bring_up();
    evt_mode = 0;
    pulses = random_pileup(2);
    pulses.render(x, rng);
    fitted.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS, "single pass"));
    discarded.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), rng.range(2, 510),
                                    "single pass, short"));
    discarded.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), rng.range(513, 700),
                                    "single pass, long"));
    discarded.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), 1,
                                    "single pass, one beat"));
    fitted.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
                                 "single pass after malformed ones"));

    for (int round = 0; round < 2; round++) begin
      int phase;
      phase = rng.range(0, PHASES - 1);
      void'(push_record(templates[phase], template_user(rng, phase),
                        (round == 0) ? rng.range(2, 510) : rng.range(513, 600),
                        (round == 0) ? "short template" : "long template"));
      pulses = random_pileup(rng.range(1, PULSES));
      pulses.render(x, rng);
      discarded.push_back(push_record(x, single_user(4 * rng.range(0, 15) + phase), BEATS,
                                      "single pass, template void"));
      discarded.push_back(push_record(x, pulse_user(rng.range(0, PIXELS - 1)), BEATS,
                                      "same samples, pulse record, template void"));
      void'(push_record(x, {2'b11, 4'(rng.next()), 2'(phase)}, BEATS,
                        "unknown kind with the void phase in tuser"));
      discarded.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
                                      "single pass, template still void"));
      void'(push_record(templates[phase], template_user(rng, phase), BEATS, "template reloaded"));
      fitted.push_back(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS,
                                   "single pass after the reload"));
    end
    wait_drained();
    foreach (discarded[i])
      if (record_result.exists(discarded[i]) || !last_accept.exists(discarded[i]))
        fail($sformatf("bench: record %0d was not taken and discarded", discarded[i]));
    foreach (fitted[i])
      if (!record_result.exists(fitted[i]) || !record_result[fitted[i]].single)
        fail($sformatf("bench: record %0d was not fitted as a single-pass record", fitted[i]));
  endtask

  // fit time of single-pass records in a sustained stream, counted as in the workload run
  task automatic run_single_time();
    record_t x;
    int holdoff_eff;
    bring_up();
    evt_mode = 0;
    foreach (single_pass_sizes[i]) single_pass_sizes[i] = 0;
    holdoff_eff = (holdoff(exp_copy) > HOLDOFF_MIN) ? holdoff(exp_copy) : HOLDOFF_MIN;
    for (int i = 0; i < 24; i++) begin
      pulse_set pulses;
      case (i % 6)
        0: pulses = large_single();
        5: pulses = (i % 12 == 5) ? hidden_set(rng, holdoff_eff, 4.0) :
                                    random_pileup(rng.range(1, PULSES));
        default: pulses = spread_pulses(i % 6);
      endcase
      pulses.render(x, rng);
      void'(push_record(x, single_user(rng.range(0, PIXELS - 1)), BEATS, "single pass, timed"));
    end
    wait_drained();

    $display("FIGURE single_pass_cycles %0d", single_pass_cycles);
    $display("FIGURE single_pass_single_pulse_cycles %0d", single_pass_one_cycles);
    $display("single time: records of 1 to 4 pulses measured %0d, %0d, %0d, %0d",
             single_pass_sizes[1], single_pass_sizes[2], single_pass_sizes[3],
             single_pass_sizes[4]);
    for (int size = 1; size <= PULSES; size++)
      if (single_pass_sizes[size] == 0)
        fail($sformatf("single time: no single-pass record of %0d pulses was measured", size));
    if (single_pass_one_cycles > 1024)
      fail($sformatf("single-pass fit of one pulse took %0d cycles, limit 1024",
                     single_pass_one_cycles));
    if (single_pass_cycles > 3584)
      fail($sformatf("single-pass fit took %0d cycles, limit 3584", single_pass_cycles));
  endtask

  initial begin
    int unsigned mix;
    string tests[$];
    int from;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // a list of tests runs them in order in one simulation, with the stimulus of the first
    from = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    test = tests[0];
    mix = seed;
    foreach (test[i]) mix = mix * 31 + test[i];
    rng = new(mix);
    idle_rng = new(mix ^ 32'h5bd1_e995);
    ring_rng = new(mix ^ 32'h27d4_eb2f);
    ring_period_ns = 50.0 + 0.05 * rng.range(1, 8);
    ring_offset_ns = ring_period_ns * rng.uniform();
    lead_setting = rng.range(4, 8);
    shape_init();
    model = new();
    scout = new();
    exp_copy = copy_reset();
    foreach (shadow_known[i]) shadow_known[i] = 0;
    $display("pfit_tb: test %s seed %0d clk %.3f ns ring_clk %.3f ns offset %.3f ns lead %0d",
             test_list, seed, period_ns, ring_period_ns, ring_offset_ns, lead_setting);
    fork
      run_core_clock();
      run_ring_clock();
    join_none
    foreach (tests[i]) begin
      test = tests[i];
      seen_words.delete();
      case (test)
        "workload": run_workload();
        "backpressure": run_backpressure();
        "reload": run_reload();
        "ring": run_ring();
        "core_reset": run_core_reset();
        "ring_reset": run_ring_reset();
        "both_resets": run_both_resets();
        "onsets": run_onsets();
        "extremes": run_extremes();
        "malformed": run_malformed();
        "passthrough": run_passthrough();
        "amplitude": run_amplitude();
        "empty_counts": run_empty_counts();
        "single_one": run_single_one();
        "single_hidden": run_single_hidden();
        "single_mixed": run_single_mixed();
        "single_reset": run_single_reset();
        "single_void": run_single_void();
        "single_time": run_single_time();
        default: fail($sformatf("unknown test %s", test));
      endcase
    end
    $display("pfit_tb: %0d cycles, %0d records fitted, %0d events, %0d core resets", cycle,
             records_fitted, events_seen, core_resets);
    $display("FIGURE cycles %0d", cycle);
    finishing = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

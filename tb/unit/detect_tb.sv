// verilator lint_off INITIALDLY
module detect_tb;
  import detect_model::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic [15:0]      thr = '0;
  logic [9:0]       holdoff = '0;
  logic [7:0]       lead = '0;
  logic [7:0]       window = '0;
  logic             start = 1'b0;
  logic [2:0]       allowed = '0;
  logic             redetect = 1'b0;
  logic [3:0]       excl_valid = '0;
  logic [3:0][9:0]  excl_onset = '0;
  logic             in_valid = 1'b0;
  logic [7:0]       in_index = '0;
  logic [3:0][15:0] in_sample = '0;
  logic             found_valid;
  logic [9:0]       found_onset;
  logic [1:0]       found_phase;
  logic             done;

  always #5 clk = ~clk;

  pfit_detect dut (
    .clk(clk),
    .rst_n(rst_n),
    .thr(thr),
    .holdoff(holdoff),
    .lead(lead),
    .window(window),
    .start(start),
    .allowed(allowed),
    .redetect(redetect),
    .excl_valid(excl_valid),
    .excl_onset(excl_onset),
    .in_valid(in_valid),
    .in_index(in_index),
    .in_sample(in_sample),
    .found_valid(found_valid),
    .found_onset(found_onset),
    .found_phase(found_phase),
    .done(done)
  );

  // random numbers
  // A local generator keeps records identical across simulators for one seed.
  int unsigned state = 32'h2545f491;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'(next_random()) / 4294967296.0);
  endfunction

  function automatic real log_uniform(real low, real high);
    return $exp(uniform($ln(low), $ln(high)));
  endfunction

  function automatic real gauss();
    real sum;
    sum = uniform(-1.0, 1.0);
    sum += uniform(-1.0, 1.0);
    sum += uniform(-1.0, 1.0);
    return sum;
  endfunction

  // pulse shape, peak 1.0
  function automatic real shape(real t, real rise, real fall);
    real t_peak;
    real norm;
    if (t <= 0.0) begin
      return 0.0;
    end
    t_peak = rise * fall / (fall - rise) * $ln(fall / rise);
    norm = $exp(-t_peak / fall) - $exp(-t_peak / rise);
    return ($exp(-t / fall) - $exp(-t / rise)) / norm;
  endfunction

  // record and settings under test
  real wave [SAMPLES];
  int  samples [SAMPLES];
  int  arrivals [$];
  int  set_thr;
  int  set_holdoff;
  int  set_lead;
  int  set_window;
  bit  set_redetect;
  bit  set_excl_valid [4];
  int  set_excl_onset [4];
  int  set_allowed;

  function automatic void add_pulse(real arrival, real amplitude, real rise, real fall);
    int first;
    first = int'($floor(arrival));
    if (first < 0) begin
      first = 0;
    end
    for (int n = first; n < SAMPLES; n++) begin
      wave[n] += amplitude * shape(real'(n) - arrival, rise, fall);
    end
    arrivals.push_back(int'(arrival));
  endfunction

  // draws in a fixed order, so that one seed gives one record in every simulator
  function automatic void add_random_pulse(real low, real high, real amplitude_low, real amplitude_high,
                                           bit logarithmic, real rise, real fall);
    real arrival;
    real amplitude;
    arrival = uniform(low, high);
    amplitude = logarithmic ? log_uniform(amplitude_low, amplitude_high) : uniform(amplitude_low, amplitude_high);
    add_pulse(arrival, amplitude, rise, fall);
  endfunction

  function automatic void quantize();
    int value;
    for (int n = 0; n < SAMPLES; n++) begin
      value = int'($floor(wave[n] + 0.5));
      if (value > 32767) begin
        value = 32767;
      end
      if (value < -32768) begin
        value = -32768;
      end
      samples[n] = value;
    end
  endfunction

  // filtered values from a few multiples of one step
  // Ties between 2 d and the peak, zero denominators and exact quarter
  // boundaries are common in such records and rare in smooth ones.
  function automatic void make_lattice();
    int unit;
    int value;
    int top;
    int density;
    unit = pick(1, 400);
    top = pick(2, 8);
    density = pick(1, 3);
    set_thr = unit * pick(0, 3);
    for (int n = 0; n < 4; n++) begin
      samples[n] = pick(-1000, 1000);
    end
    for (int n = 4; n < SAMPLES; n++) begin
      value = (pick(0, 3) < density) ? unit * pick(-2, top) : 0;
      samples[n] = samples[n-4] + value;
      if (samples[n] > 32767 || samples[n] < -32768) begin
        samples[n] = samples[n-4] - value;
      end
    end
  endfunction

  // random record
  function automatic void make_record();
    int  kind;
    int  count;
    real baseline;
    real noise;
    real rise;
    real fall;
    real amplitude_low;
    real position;
    int  where;

    arrivals.delete();
    kind = pick(0, 11);

    case (pick(0, 9))
      0: set_thr = 0;
      1: set_thr = 65535;
      2: set_thr = pick(0, 65535);
      3: set_thr = pick(1, 20);
      default: set_thr = int'(log_uniform(20.0, 4000.0));
    endcase
    case (pick(0, 4))
      0, 1: set_holdoff = pick(0, 30);
      2, 3: set_holdoff = pick(0, 120);
      default: set_holdoff = pick(0, 1023);
    endcase
    set_lead = (pick(0, 1) == 0) ? pick(0, 16) : pick(0, 255);
    set_window = pick(0, 255);
    set_allowed = (pick(0, 4) < 2) ? 4 : pick(0, 4);

    baseline = uniform(-3000.0, 3000.0);
    noise = (pick(0, 3) == 0) ? 0.0 : uniform(0.0, 30.0);
    if (pick(0, 7) == 0) begin
      noise = uniform(100.0, 600.0);
    end
    rise = uniform(0.7, 4.0);
    fall = uniform(4.0 * rise, 300.0);
    amplitude_low = (set_thr < 300) ? 300.0 : real'(set_thr);
    if (amplitude_low > 30000.0) begin
      amplitude_low = 30000.0;
    end

    for (int n = 0; n < SAMPLES; n++) begin
      wave[n] = baseline;
    end

    case (kind)
      // pulses anywhere
      0, 1, 2, 3: begin
        count = pick(0, 5);
        for (int i = 0; i < count; i++) begin
          add_random_pulse(-10.0, 1030.0, amplitude_low * 0.8, 30000.0, 1'b1, rise, fall);
        end
      end
      // pile-up trains
      4, 5: begin
        position = uniform(-5.0, 300.0);
        count = pick(2, 8);
        for (int i = 0; i < count; i++) begin
          add_random_pulse(position, position, amplitude_low * 0.8, 30000.0, 1'b1, rise, fall);
          position += uniform(17.0, 100.0);
        end
      end
      // pulses at both ends of the record
      6: begin
        add_random_pulse(-8.0, 12.0, amplitude_low * 0.8, 30000.0, 1'b1, rise, fall);
        add_random_pulse(995.0, 1030.0, amplitude_low * 0.8, 30000.0, 1'b1, rise, fall);
        if (pick(0, 1) == 0) begin
          add_random_pulse(12.0, 40.0, amplitude_low * 0.8, 30000.0, 1'b1, rise, fall);
        end
        if (pick(0, 1) == 0) begin
          add_random_pulse(975.0, 1000.0, amplitude_low * 0.8, 30000.0, 1'b1, rise, fall);
        end
      end
      // steps, mostly negative
      7: begin
        count = pick(1, 4);
        for (int i = 0; i < count; i++) begin
          where = pick(0, SAMPLES - 1);
          position = uniform(-20000.0, 8000.0);
          for (int n = where; n < SAMPLES; n++) begin
            wave[n] += position;
          end
        end
        count = pick(0, 4);
        for (int i = 0; i < count; i++) begin
          add_random_pulse(-10.0, 1030.0, amplitude_low * 0.8, 30000.0, 1'b1, rise, fall);
        end
      end
      // random samples and random walks
      8: begin
        for (int n = 0; n < SAMPLES; n++) begin
          wave[n] = (pick(0, 1) == 0) ? uniform(-32768.0, 32767.0) : wave[(n + SAMPLES - 1) % SAMPLES] + uniform(-3000.0, 3000.0);
        end
      end
      // pulses that saturate
      9: begin
        count = pick(1, 4);
        for (int i = 0; i < count; i++) begin
          add_random_pulse(-10.0, 1030.0, 20000.0, 70000.0, 1'b0, rise, fall);
        end
      end
      // lattice records, made after the noise below
      default: begin
        noise = 0.0;
      end
    endcase

    for (int n = 0; n < SAMPLES; n++) begin
      wave[n] += noise * gauss();
    end
    quantize();
    if (kind >= 10) begin
      make_lattice();
    end

    // table entries are present in some detect passes too, where they must not act
    set_redetect = pick(0, 9) < 4;
    for (int j = 0; j < 4; j++) begin
      set_excl_valid[j] = 1'b0;
      set_excl_onset[j] = pick(0, 1023);
    end
    if (set_redetect || pick(0, 1) == 0) begin
      count = pick(1, 4);
      for (int i = 0; i < count; i++) begin
        where = pick(0, 3);
        set_excl_valid[where] = 1'b1;
        if (arrivals.size() > 0 && pick(0, 1) == 0) begin
          set_excl_onset[where] = arrivals[pick(0, arrivals.size() - 1)];
          set_excl_onset[where] -= pick(0, 20);
          if (set_excl_onset[where] < 0) begin
            set_excl_onset[where] = 0;
          end
          if (set_excl_onset[where] > 1023) begin
            set_excl_onset[where] = 1023;
          end
        end
      end
    end
  endfunction

  // results seen at the ports
  int    seen_onset [$];
  int    seen_phase [$];
  int    done_count;
  bit    expecting;
  longint cycle;
  longint last_valid_cycle;
  longint done_cycle;
  int    errors;
  int    latency_min = 1000;
  int    latency_max = 0;

  // outputs count only out of reset, because the registers start unknown
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_index == 8'hff) begin
      last_valid_cycle <= cycle;
    end
    if (rst_n && found_valid) begin
      if (!expecting || done_count != 0) begin
        errors++;
        $display("error: found_valid outside a pass at cycle %0d", cycle);
      end
      if (done) begin
        errors++;
        $display("error: found_valid and done together at cycle %0d", cycle);
      end
      seen_onset.push_back(int'(found_onset));
      seen_phase.push_back(int'(found_phase));
    end
    if (rst_n && done) begin
      if (!expecting) begin
        errors++;
        $display("error: done outside a pass at cycle %0d", cycle);
      end
      done_count++;
      done_cycle <= cycle;
    end
  end

  // one pass through the detector, checked against the model
  int records;
  int record_errors;
  int aborted;
  int count_histogram [5];
  int phase_histogram [4];

  // the settings sampled at start move afterwards, as the sequencer may drive them
  task automatic release_start();
    start <= 1'b0;
    allowed <= 3'(pick(0, 7));
    redetect <= 1'(pick(0, 1));
  endtask

  task automatic run_pass(input int abort_at);
    int  count;
    int  trigger [4];
    int  onset [4];
    int  phase [4];
    bit  ok;
    int  lead_cycles;
    int  wait_cycles;
    bit  failed;
    int  latency;

    detect(samples, set_thr, set_holdoff, set_lead, set_window, set_redetect,
           set_excl_valid, set_excl_onset, set_allowed,
           count, trigger, onset, phase, ok);
    if (!ok) begin
      errors++;
      $display("error: model found no half-peak sample in record %0d", records);
    end

    @(posedge clk);
    thr <= 16'(set_thr);
    holdoff <= 10'(set_holdoff);
    lead <= 8'(set_lead);
    window <= 8'(set_window);
    for (int j = 0; j < 4; j++) begin
      excl_valid[j] <= set_excl_valid[j];
      excl_onset[j] <= 10'(set_excl_onset[j]);
    end
    seen_onset.delete();
    seen_phase.delete();
    done_count = 0;
    expecting = 1'b1;

    lead_cycles = pick(0, 3);
    @(posedge clk);
    start <= 1'b1;
    allowed <= 3'(set_allowed);
    redetect <= set_redetect;
    repeat (lead_cycles) begin
      @(posedge clk);
      release_start();
    end

    for (int t = 0; t < 256; t++) begin
      if (t > 0) begin
        @(posedge clk);
      end
      if (t == 1) begin
        release_start();
      end
      if (abort_at == t) begin
        in_valid <= 1'b0;
        #2;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #2;
        rst_n = 1'b1;
        expecting = 1'b0;
        aborted++;
        repeat (2) @(posedge clk);
        return;
      end
      in_valid <= 1'b1;
      in_index <= 8'(t);
      for (int lane = 0; lane < 4; lane++) begin
        in_sample[lane] <= 16'(samples[4 * t + lane]);
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    in_index <= 8'(pick(0, 255));
    for (int lane = 0; lane < 4; lane++) begin
      in_sample[lane] <= 16'(pick(0, 65535));
    end

    wait_cycles = 0;
    while (done_count == 0 && wait_cycles < 100) begin
      @(posedge clk);
      wait_cycles++;
    end
    @(posedge clk);
    expecting = 1'b0;

    failed = 1'b0;
    if (done_count != 1) begin
      failed = 1'b1;
      $display("error: record %0d gave %0d done pulses", records, done_count);
    end
    if (seen_onset.size() != count) begin
      failed = 1'b1;
      $display("error: record %0d gave %0d triggers, model %0d", records, seen_onset.size(), count);
    end
    for (int i = 0; i < count && i < seen_onset.size(); i++) begin
      if (seen_onset[i] != onset[i] || seen_phase[i] != phase[i]) begin
        failed = 1'b1;
        $display("error: record %0d trigger %0d at %0d: onset %0d phase %0d, model %0d %0d",
                 records, i, trigger[i], seen_onset[i], seen_phase[i], onset[i], phase[i]);
      end
    end
    latency = int'(done_cycle - last_valid_cycle);
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (failed) begin
      record_errors++;
      $display("  settings thr %0d holdoff %0d lead %0d window %0d redetect %0d allowed %0d",
               set_thr, set_holdoff, set_lead, set_window, set_redetect, set_allowed);
      for (int j = 0; j < 4; j++) begin
        $display("  exclusion %0d valid %0d onset %0d", j, set_excl_valid[j], set_excl_onset[j]);
      end
      for (int i = 0; i < count; i++) begin
        $display("  model trigger %0d onset %0d phase %0d", trigger[i], onset[i], phase[i]);
      end
    end
    count_histogram[count]++;
    for (int i = 0; i < count; i++) begin
      phase_histogram[phase[i]]++;
    end
    records++;
    repeat (pick(0, 3)) @(posedge clk);
  endtask

  // corner cases built from a filtered sequence
  int directed_points;
  int directed_errors;

  function automatic void from_filtered(input int d [SAMPLES]);
    for (int n = 0; n < SAMPLES; n++) begin
      samples[n] = (n < 4) ? 0 : samples[n-4] + d[n];
    end
  endfunction

  function automatic void quiet_settings(int threshold);
    set_thr = threshold;
    set_holdoff = 0;
    set_lead = 0;
    set_window = 0;
    set_redetect = 1'b0;
    set_allowed = 4;
    for (int j = 0; j < 4; j++) begin
      set_excl_valid[j] = 1'b0;
      set_excl_onset[j] = 0;
    end
  endfunction

  task automatic expect_first(input int onset, input int phase);
    directed_points++;
    if (seen_onset.size() == 0 || seen_onset[0] != onset || seen_phase[0] != phase) begin
      directed_errors++;
      $display("error: directed case expected onset %0d phase %0d", onset, phase);
    end
  endtask

  task automatic directed_cases();
    int d [SAMPLES];

    // zero denominator at the lower end of the search, which rounds to phase 0
    for (int n0 = 100; n0 < 104; n0++) begin
      d = '{default: 0};
      d[n0-8] = 500;
      d[n0-7] = 500;
      d[n0] = 1000;
      from_filtered(d);
      quiet_settings(500);
      run_pass(-1);
      expect_first(n0 - 8, 0);
    end

    // first and last samples that can trigger
    d = '{default: 0};
    d[4] = 1000;
    d[1023] = 1000;
    from_filtered(d);
    quiet_settings(500);
    run_pass(-1);
    expect_first(3, 2);
    directed_points++;
    if (seen_onset.size() != 2 || seen_onset[1] != 1022 || seen_phase[1] != 2) begin
      directed_errors++;
      $display("error: directed case expected a trigger at sample 1023");
    end

    // triggers exactly 17 samples apart from every lane
    for (int first = 20; first < 24; first++) begin
      d = '{default: 0};
      for (int k = 0; k < 5; k++) begin
        d[first + 17 * k] = 1000;
      end
      from_filtered(d);
      quiet_settings(500);
      run_pass(-1);
      directed_points++;
      if (seen_onset.size() != 4 || seen_onset[3] != first + 50) begin
        directed_errors++;
        $display("error: directed case expected four triggers 17 samples apart");
      end
    end
  endtask

  // onset and phase against amplitude
  int sweep_points;
  int sweep_errors;
  int sweep_spread [2];

  task automatic amplitude_sweep(input int arrivals_count);
    real arrival;
    real rise;
    real fall;
    real amplitude;
    int  low;
    int  high;
    int  seen;

    for (int a = 0; a < arrivals_count; a++) begin
      arrival = uniform(40.0, 980.0);
      rise = uniform(1.0, 3.0);
      fall = uniform(40.0, 200.0);
      low = 1 << 30;
      high = -(1 << 30);
      for (int step = 0; step <= 20; step++) begin
        amplitude = 300.0 * $exp($ln(100.0) * real'(step) / 20.0);
        for (int n = 0; n < SAMPLES; n++) begin
          wave[n] = 0.0;
        end
        arrivals.delete();
        add_pulse(arrival, amplitude, rise, fall);
        quantize();
        set_thr = 100;
        set_holdoff = 16;
        set_lead = 0;
        set_window = 0;
        set_redetect = 1'b0;
        set_allowed = 4;
        for (int j = 0; j < 4; j++) begin
          set_excl_valid[j] = 1'b0;
          set_excl_onset[j] = 0;
        end
        run_pass(-1);
        seen = (seen_onset.size() == 1) ? 4 * seen_onset[0] + seen_phase[0] : 0;
        if (seen_onset.size() != 1) begin
          sweep_errors++;
          $display("error: sweep arrival %0.3f amplitude %0.1f gave %0d triggers", arrival, amplitude, seen_onset.size());
        end else begin
          if (seen < low) begin
            low = seen;
          end
          if (seen > high) begin
            high = seen;
          end
        end
      end
      sweep_points++;
      if (high - low <= 1) begin
        sweep_spread[high - low]++;
      end
      if (high - low > 1) begin
        sweep_errors++;
        $display("error: sweep arrival %0.3f rise %0.2f fall %0.1f spreads over %0d quarter samples",
                 arrival, rise, fall, high - low);
      end
    end
  endtask

  int record_total;
  int sweep_total;
  int reset_total;
  int seed;

  initial begin
    if (!$value$plusargs("records=%d", record_total)) begin
      record_total = 3000;
    end
    if (!$value$plusargs("sweeps=%d", sweep_total)) begin
      sweep_total = 40;
    end
    if (!$value$plusargs("resets=%d", reset_total)) begin
      reset_total = 20;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      state = 32'h2545f491 ^ unsigned'(seed * 747796405 + 1);
      if (state == 0) begin
        state = 1;
      end
    end
    errors = 0;
    record_errors = 0;
    records = 0;
    cycle = 0;

    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int r = 0; r < record_total; r++) begin
      make_record();
      run_pass(-1);
      if (reset_total > 0 && r % (record_total / reset_total + 1) == 7) begin
        make_record();
        run_pass(pick(0, 255));
      end
    end

    directed_cases();
    amplitude_sweep(sweep_total);

    $display("passes with 0 to 4 triggers: %0d %0d %0d %0d %0d", count_histogram[0], count_histogram[1],
             count_histogram[2], count_histogram[3], count_histogram[4]);
    $display("triggers with phase 0 to 3: %0d %0d %0d %0d", phase_histogram[0], phase_histogram[1],
             phase_histogram[2], phase_histogram[3]);
    $display("latency from the last in_valid to done: %0d to %0d cycles", latency_min, latency_max);
    $display("directed: %0d checks, %0d failed", directed_points, directed_errors);
    $display("sweep arrival times with a spread of 0 and 1 quarter: %0d %0d", sweep_spread[0], sweep_spread[1]);
    $display("passes cut by a reset: %0d", aborted);
    $display("sweep: %0d arrival times, %0d failed", sweep_points, sweep_errors);
    $display("records: %0d passed, %0d failed", records - record_errors, record_errors);
    if (errors + record_errors + sweep_errors + directed_errors != 0) begin
      $fatal(1, "detect_tb: %0d errors", errors + record_errors + sweep_errors + directed_errors);
    end
    $finish;
  end

endmodule

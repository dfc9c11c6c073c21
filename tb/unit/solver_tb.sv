module solver_tb;

  import solver_ref::*;

  localparam int SAMPLES = 1024;
  localparam longint TIMEOUT = 2000;

  // every row kept and every division 31 steps long
  localparam longint CYCLE_LIMIT[5] = '{0, 39, 123, 248, 415};

  typedef enum int {
    KIND_DIRECTED,
    KIND_PULSES,
    KIND_PILEUP,
    KIND_DUPLICATE,
    KIND_LATE_ONSET,
    KIND_NOISE,
    KIND_EXTREME,
    KIND_SCALED,
    KIND_ZERO,
    KIND_RESET,
    KIND_COUNT
  } kind_e;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  start = 1'b0;
  logic [2:0]            count = '0;
  logic [3:0][3:0][31:0] g = '0;
  logic [3:0][31:0]      c = '0;
  logic                  done;
  logic [3:0]            keep;
  logic [3:0][31:0]      amp;

  always #5 clk = ~clk;

  pfit_solver dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(1'b0),
    .start  (start),
    .count  (count),
    .g      (g),
    .c      (c),
    .done   (done),
    .keep   (keep),
    .amp    (amp)
  );

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // random numbers, the same stream in every simulator
  longint unsigned prng_state;

  function automatic longint unsigned random64();
    prng_state ^= prng_state >> 12;
    prng_state ^= prng_state << 25;
    prng_state ^= prng_state >> 27;
    return prng_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic longint pick(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low) + 1;
    return low + longint'(random64() % span);
  endfunction

  function automatic int pick_int(int low, int high);
    return int'(pick(longint'(low), longint'(high)));
  endfunction

  function automatic real uniform();
    return real'(random64() >> 11) / 9007199254740992.0;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // a value for the saturation cases, mostly near the ends of the range
  function automatic longint extreme_value();
    longint sign;
    longint shift;
    longint choice;
    choice = pick(0, 7);
    sign = (pick(0, 1) != 0) ? 1 : -1;
    shift = pick(0, 32);
    case (choice)
      0: return pick(MIN32, MAX32);
      1: return MAX32 - pick(0, 4096);
      2: return MIN32 + pick(0, 4096);
      3: return pick(-2000, 2000);
      4: return 0;
      5: return sign * (1024 + pick(-2, 2));
      6: return (pick(0, 1) != 0 ? MAX32 : MIN32);
      default: return sat32(sign * (longint'(1) <<< shift) + pick(-3, 3));
    endcase
  endfunction

  // pulse records
  typedef longint sequence_t[SAMPLES];

  sequence_t pulse[4];
  sequence_t record;

  real rise;
  real decay;
  real peak;

  function automatic real shape(real t);
    real t_peak;
    real top;
    if (t < 0.0) return 0.0;
    t_peak = $ln(decay / rise) * decay * rise / (decay - rise);
    top = $exp(-t_peak / decay) - $exp(-t_peak / rise);
    return ($exp(-t / decay) - $exp(-t / rise)) / top;
  endfunction

  function automatic void shape_parameters();
    rise = 0.5 + 3.5 * uniform();
    decay = 20.0 + 280.0 * uniform();
    peak = 2000.0 + 30767.0 * uniform();
  endfunction

  function automatic void make_pulse(int index, int onset, int phase);
    for (int n = 0; n < SAMPLES; n++) begin
      if (n < onset) pulse[index][n] = 0;
      else pulse[index][n] = longint'(peak * shape(real'(n - onset) + 0.25 * real'(phase)));
    end
  endfunction

  // a random template of its own length, the same at every onset
  function automatic void make_noise_pulse(int index, int onset, int length, int seed_offset);
    longint unsigned saved;
    saved = prng_state;
    prng_state = 64'h9e37_79b9_7f4a_7c15 + longint'(seed_offset);
    for (int n = 0; n < SAMPLES; n++) begin
      if (n < onset || n >= onset + length) pulse[index][n] = 0;
      else pulse[index][n] = pick(-longint'(peak), longint'(peak));
    end
    prng_state = saved;
  endfunction

  function automatic void make_record(int pulses, longint noise);
    longint amplitude[4];
    for (int j = 0; j < pulses; j++) begin
      amplitude[j] = pick(-1024, 12288);
    end
    for (int n = 0; n < SAMPLES; n++) begin
      longint sum;
      sum = pick(-noise, noise);
      for (int j = 0; j < pulses; j++) sum += (amplitude[j] * pulse[j][n]) >>> 12;
      record[n] = sat16(sum);
    end
  endfunction

  function automatic void make_sums(int pulses, output matrix_t gram, output vector_t corr);
    for (int j = 0; j < 4; j++) begin
      corr[j] = 0;
      for (int k = 0; k < 4; k++) gram[j][k] = 0;
    end
    for (int j = 0; j < pulses; j++) begin
      longint sum;
      sum = 0;
      for (int n = 0; n < SAMPLES; n++) sum += record[n] * pulse[j][n];
      corr[j] = sat32(sum >>> 9);
      for (int k = 0; k <= j; k++) begin
        sum = 0;
        for (int n = 0; n < SAMPLES; n++) sum += pulse[j][n] * pulse[k][n];
        gram[j][k] = sat32(sum >>> 9);
        gram[k][j] = gram[j][k];
      end
    end
  endfunction

  // case generators
  function automatic void case_pulses(kind_e kind, int pulses, output matrix_t gram, output vector_t corr);
    int onset[4];
    int phase[4];
    int late;
    int copy_from;
    int copy_to;
    int template_seed;
    int length;

    shape_parameters();
    template_seed = pick_int(0, 1 << 30);
    for (int j = 0; j < pulses; j++) begin
      phase[j] = pick_int(0, 3);
      case (kind)
        KIND_PILEUP: onset[j] = (j == 0) ? pick_int(0, 900) : onset[j - 1] + pick_int(0, 12);
        default: onset[j] = pick_int(0, 1000);
      endcase
    end

    if (kind == KIND_DUPLICATE && pulses > 1) begin
      copy_to = pick_int(1, pulses - 1);
      copy_from = pick_int(0, copy_to - 1);
      onset[copy_to] = onset[copy_from];
      phase[copy_to] = phase[copy_from];
    end

    if (kind == KIND_LATE_ONSET) begin
      late = pick_int(0, pulses - 1);
      onset[late] = pick_int(1020, 1023);
      if (pick(0, 1) != 0) phase[late] = 0;
    end

    for (int j = 0; j < pulses; j++) begin
      if (kind == KIND_NOISE) begin
        length = pick_int(16, 512);
        make_noise_pulse(j, onset[j] % 512, length, template_seed + pick_int(0, 1));
      end else begin
        make_pulse(j, onset[j], phase[j]);
      end
    end
    make_record(pulses, pick(0, 200));
    make_sums(pulses, gram, corr);
  endfunction

  function automatic void case_extreme(output matrix_t gram, output vector_t corr);
    for (int j = 0; j < 4; j++) begin
      corr[j] = extreme_value();
      for (int k = 0; k < 4; k++) gram[j][k] = extreme_value();
    end
    // diagonals that pass the floor, so the rows below see large factors
    for (int j = 0; j < 4; j++) begin
      if (pick(0, 2) != 0) gram[j][j] = pick(1024, sat32(longint'(1) <<< pick(11, 31)));
    end
  endfunction

  // symmetric positive definite, scaled until the largest terms saturate
  function automatic void case_scaled(output matrix_t gram, output vector_t corr);
    longint basis[4][4];
    longint top;
    longint limit;
    int     shift;

    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        basis[j][k] = pick(-(1 <<< 20), 1 <<< 20);
        basis[j][k] >>>= pick(0, 16);
      end
    end
    top = 0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        longint sum;
        sum = 0;
        for (int m = 0; m < 4; m++) sum += basis[j][m] * basis[k][m];
        gram[j][k] = sum;
        if (sum > top) top = sum;
      end
    end
    shift = 0;
    limit = longint'(1) <<< pick(28, 33);
    while ((top >>> shift) > limit) shift++;
    for (int j = 0; j < 4; j++) begin
      corr[j] = (pick(0, 3) == 0) ? extreme_value() : pick(-(1 <<< 30), 1 <<< 30);
      for (int k = 0; k < 4; k++) gram[j][k] = sat32(gram[j][k] >>> shift);
    end
  endfunction

  // scoreboard
  int passed = 0;
  int failed = 0;
  int per_kind[KIND_COUNT];
  int per_count[5];
  longint cycles_min[5];
  longint cycles_max[5];
  longint cycles_sum[5];
  longint cycles_all_kept[5];
  longint pulse_cycles_max[5];
  longint pulse_cycles_sum[5];
  int     pulse_cases[5];
  int patterns[5][16];
  int dropped_first = 0;
  int dropped_middle = 0;
  events_t seen_total = '{default: 0};
  bit verbose = 1'b0;

  function automatic void record_events(events_t seen);
    seen_total.mul_saturated += seen.mul_saturated;
    seen_total.sub_saturated += seen.sub_saturated;
    seen_total.div_saturated += seen.div_saturated;
    seen_total.div_negative += seen.div_negative;
    seen_total.below_floor += seen.below_floor;
    seen_total.below_ratio += seen.below_ratio;
  endfunction

  function automatic longint mean(longint sum, int cases);
    return (cases > 0) ? sum / longint'(cases) : 0;
  endfunction

  function automatic string describe(int rows, matrix_t gram, vector_t corr);
    string text;
    text = $sformatf("count %0d", rows);
    for (int j = 0; j < 4; j++) begin
      text = {text, $sformatf("\n  g[%0d] =", j)};
      for (int k = 0; k <= j; k++) text = {text, $sformatf(" %0d", gram[j][k])};
      text = {text, $sformatf("   c[%0d] = %0d", j, corr[j])};
    end
    return text;
  endfunction

  // random values on the inputs after done, which the outputs must not follow
  task automatic scramble_inputs();
    for (int j = 0; j < 4; j++) begin
      c[j] = 32'(pick(MIN32, MAX32));
      for (int k = 0; k < 4; k++) g[j][k] = 32'(pick(MIN32, MAX32));
    end
    count = 3'(pick(0, 7));
  endtask

  task automatic run_case(kind_e kind, int rows, matrix_t gram, vector_t corr);
    result_t expect_result;
    longint  started;
    longint  cycles;
    bit      good;
    logic [3:0] keep_seen;
    logic [3:0][31:0] amp_seen;

    expect_result = fit(rows, gram, corr);

    @(negedge clk);
    count = 3'(rows);
    for (int j = 0; j < 4; j++) begin
      c[j] = 32'(corr[j]);
      for (int k = 0; k < 4; k++) g[j][k] = 32'(gram[j][k]);
    end
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;

    while (!done && cycle - started < TIMEOUT) @(negedge clk);
    cycles = cycle - started;

    good = 1'b1;
    if (done && cycles > CYCLE_LIMIT[rows]) begin
      $display("FAIL %s: %0d cycles for count %0d, above %0d", kind.name(), cycles, rows, CYCLE_LIMIT[rows]);
      good = 1'b0;
    end
    if (!done) begin
      $display("FAIL %s: no done within %0d cycles, %s", kind.name(), TIMEOUT, describe(rows, gram, corr));
      good = 1'b0;
    end else begin
      if (keep !== expect_result.keep) good = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (amp[j] !== 32'(expect_result.amp[j])) good = 1'b0;
      end
      if (!good) begin
        $display("FAIL %s: %s", kind.name(), describe(rows, gram, corr));
        $display("  keep %b, expected %b", keep, expect_result.keep);
        for (int j = 0; j < 4; j++) begin
          $display("  amp[%0d] %0d, expected %0d", j, $signed(amp[j]), expect_result.amp[j]);
        end
      end

      // done is one cycle long and the results hold until the next start
      keep_seen = keep;
      amp_seen = amp;
      scramble_inputs();
      repeat (pick_int(1, 4)) begin
        @(negedge clk);
        if (done !== 1'b0 || keep !== keep_seen || amp !== amp_seen) begin
          $display("FAIL %s: done not a pulse or results changed after done", kind.name());
          good = 1'b0;
        end
      end
    end

    if (good) passed++;
    else failed++;
    if (verbose) $display("case %0d %s count %0d keep %b cycles %0d", passed + failed, kind.name(), rows,
                          keep, cycles);

    per_kind[kind]++;
    per_count[rows]++;
    patterns[rows][expect_result.keep]++;
    if (rows > 0 && !expect_result.keep[0]) dropped_first++;
    for (int j = 1; j < rows - 1; j++) begin
      if (!expect_result.keep[j] && (expect_result.keep >> (j + 1)) != 0) begin
        dropped_middle++;
        break;
      end
    end
    record_events(expect_result.seen);
    if (cycles < cycles_min[rows]) cycles_min[rows] = cycles;
    if (cycles > cycles_max[rows]) cycles_max[rows] = cycles;
    cycles_sum[rows] += cycles;
    if (expect_result.keep == 4'((1 << rows) - 1) && cycles > cycles_all_kept[rows]) begin
      cycles_all_kept[rows] = cycles;
    end
    if (kind == KIND_PULSES && expect_result.keep == 4'((1 << rows) - 1)) begin
      pulse_cases[rows]++;
      pulse_cycles_sum[rows] += cycles;
      if (cycles > pulse_cycles_max[rows]) pulse_cycles_max[rows] = cycles;
    end
  endtask

  // reset in the middle of a solve, then a normal solve must follow
  task automatic run_reset_case();
    matrix_t gram;
    vector_t corr;
    int      rows;

    rows = pick_int(1, 4);
    case_pulses(KIND_PULSES, rows, gram, corr);
    @(negedge clk);
    count = 3'(rows);
    for (int j = 0; j < 4; j++) begin
      c[j] = 32'(corr[j]);
      for (int k = 0; k < 4; k++) g[j][k] = 32'(gram[j][k]);
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (pick_int(0, 300)) @(negedge clk);
    case (pick_int(0, 2))
      0: #1;
      1: #2;
      default: #3;
    endcase
    rst_n = 1'b0;
    #1;
    if (done !== 1'b0 || keep !== 4'b0) begin
      $display("FAIL KIND_RESET: done or keep not cleared by reset");
      failed++;
    end
    repeat (pick_int(1, 4)) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) begin
      @(negedge clk);
      if (done !== 1'b0) begin
        $display("FAIL KIND_RESET: done after reset");
        failed++;
      end
    end
    case_pulses(KIND_PULSES, rows, gram, corr);
    run_case(KIND_RESET, rows, gram, corr);
  endtask

  // directed cases
  task automatic run_directed();
    matrix_t gram;
    vector_t corr;
    longint  rounding[10];

    rounding = '{1, -1, 3, -3, (1 <<< 24) - 1, 1 - (1 <<< 24), 1 <<< 24, -(1 <<< 24), (1 <<< 24) + 1,
                 -(1 <<< 24) - 1};

    // all zero, every count
    for (int rows = 1; rows <= 4; rows++) begin
      gram = '{default: '{default: 0}};
      corr = '{default: 0};
      run_case(KIND_ZERO, rows, gram, corr);
    end

    // pivot floor, single row
    foreach (gram[j, k]) gram[j][k] = 0;
    corr = '{default: 0};
    corr[0] = 123456;
    gram[0][0] = 1023;
    run_case(KIND_DIRECTED, 1, gram, corr);
    gram[0][0] = 1024;
    run_case(KIND_DIRECTED, 1, gram, corr);
    gram[0][0] = -5;
    run_case(KIND_DIRECTED, 1, gram, corr);
    gram[0][0] = MIN32;
    run_case(KIND_DIRECTED, 1, gram, corr);

    // quotient overflow of y, both signs, and the exact ends
    gram[0][0] = 1024;
    corr[0] = MAX32;
    run_case(KIND_DIRECTED, 1, gram, corr);
    corr[0] = MIN32;
    run_case(KIND_DIRECTED, 1, gram, corr);
    gram[0][0] = 65536;
    run_case(KIND_DIRECTED, 1, gram, corr);
    corr[0] = MAX32;
    run_case(KIND_DIRECTED, 1, gram, corr);
    gram[0][0] = 65535;
    run_case(KIND_DIRECTED, 1, gram, corr);
    corr[0] = MIN32;
    run_case(KIND_DIRECTED, 1, gram, corr);
    gram[0][0] = MAX32;
    run_case(KIND_DIRECTED, 1, gram, corr);
    corr[0] = -1;
    run_case(KIND_DIRECTED, 1, gram, corr);
    corr[0] = 1;
    run_case(KIND_DIRECTED, 1, gram, corr);

    // pivot ratio: 16 * 69905 falls one short of the diagonal, 16 * 69906 passes
    foreach (gram[j, k]) gram[j][k] = 0;
    corr = '{default: 1 <<< 20};
    gram[0][0] = 1 <<< 20;
    gram[1][0] = 1 <<< 20;
    gram[1][1] = (1 <<< 20) + 69905;
    run_case(KIND_DIRECTED, 2, gram, corr);
    gram[1][1] = (1 <<< 20) + 69906;
    run_case(KIND_DIRECTED, 2, gram, corr);

    // pivot ratio met with equality: l = 1.0, d = 65536 - 61440 = 4096 and 16 * 4096 = 65536
    gram[0][0] = 61440;
    gram[1][0] = 61440;
    gram[1][1] = 65536;
    run_case(KIND_DIRECTED, 2, gram, corr);
    gram[1][1] = 65537;
    run_case(KIND_DIRECTED, 2, gram, corr);

    // quotients at the powers of two where the divider skips leading bits
    foreach (gram[j, k]) gram[j][k] = 0;
    corr = '{default: 0};
    for (int bits = 6; bits <= 31; bits++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        for (int sign = -1; sign <= 1; sign += 2) begin
          longint value;
          value = sat32(sign * ((longint'(1) <<< bits) + longint'(offset)));
          gram[0][0] = 1 <<< 16;
          corr[0] = value;
          run_case(KIND_DIRECTED, 1, gram, corr);
          gram[0][0] = (1 <<< 16) + 1;
          run_case(KIND_DIRECTED, 1, gram, corr);
          gram[0][0] = 1 <<< 24;
          gram[1][0] = value;
          gram[1][1] = MAX32;
          corr[1] = pick(MIN32, MAX32);
          run_case(KIND_DIRECTED, 2, gram, corr);
          gram[0][0] = (1 <<< 24) - 1;
          run_case(KIND_DIRECTED, 2, gram, corr);
        end
      end
    end

    // products whose low 24 bits are all ones or all zeros, of both signs, where the shift floors
    foreach (gram[j, k]) gram[j][k] = 0;
    gram[0][0] = 1 <<< 24;
    gram[1][1] = 1 <<< 16;
    foreach (rounding[i]) begin
      foreach (rounding[k]) begin
        gram[1][0] = rounding[i];
        corr = '{rounding[k], 12345, 0, 0};
        run_case(KIND_DIRECTED, 2, gram, corr);
      end
    end

    // factor overflow: w far above the pivot
    foreach (gram[j, k]) gram[j][k] = 0;
    gram[0][0] = 1024;
    gram[1][0] = MIN32;
    gram[1][1] = MAX32;
    gram[2][0] = MAX32;
    gram[2][1] = MIN32;
    gram[2][2] = MAX32;
    corr = '{MAX32, MIN32, MAX32, MIN32};
    run_case(KIND_DIRECTED, 3, gram, corr);

    // the first pulse at the last onsets, then one kept pulse behind it
    for (int onset = 1020; onset <= 1023; onset++) begin
      shape_parameters();
      make_pulse(0, onset, 0);
      make_pulse(1, 200, 1);
      make_record(2, 50);
      make_sums(2, gram, corr);
      run_case(KIND_LATE_ONSET, 2, gram, corr);
    end

    // two identical pulses in every pair of rows
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        shape_parameters();
        for (int j = 0; j < 4; j++) make_pulse(j, 100 + 150 * j, j);
        make_pulse(second, 100 + 150 * first, first);
        make_record(4, 30);
        make_sums(4, gram, corr);
        run_case(KIND_DUPLICATE, 4, gram, corr);
      end
    end
  endtask

  int seed;
  int cases;

  initial begin
    matrix_t gram;
    vector_t corr;
    kind_e   kind;
    int      rows;
    int      index;
    bit      covered;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%d", cases)) cases = 5000;
    verbose = $test$plusargs("verbose");
    prng_state = 64'h0123_4567_89ab_cdef ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int size = 0; size <= 4; size++) begin
      cycles_min[size] = 1 << 30;
      cycles_max[size] = 0;
      cycles_sum[size] = 0;
      cycles_all_kept[size] = 0;
      pulse_cycles_max[size] = 0;
      pulse_cycles_sum[size] = 0;
      pulse_cases[size] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_directed();

    for (int i = 0; i < cases; i++) begin
      rows = pick_int(1, 4);
      case (pick(0, 19))
        0, 1, 2, 3, 4: kind = KIND_PULSES;
        5, 6: kind = KIND_PILEUP;
        7, 8: kind = KIND_DUPLICATE;
        9: kind = KIND_LATE_ONSET;
        10, 11: kind = KIND_NOISE;
        12, 13, 14, 15: kind = KIND_EXTREME;
        16, 17: kind = KIND_SCALED;
        18: kind = KIND_ZERO;
        default: kind = KIND_RESET;
      endcase
      case (kind)
        KIND_EXTREME: begin
          case_extreme(gram, corr);
          run_case(kind, rows, gram, corr);
        end
        KIND_SCALED: begin
          case_scaled(gram, corr);
          run_case(kind, rows, gram, corr);
        end
        KIND_ZERO: begin
          gram = '{default: '{default: 0}};
          corr = '{default: 0};
          if (pick(0, 1) != 0) begin
            index = pick_int(0, 3);
            corr[index] = extreme_value();
          end
          run_case(kind, rows, gram, corr);
        end
        KIND_RESET: run_reset_case();
        default: begin
          case_pulses(kind, rows, gram, corr);
          run_case(kind, rows, gram, corr);
        end
      endcase
    end

    // summary
    for (kind_e k = KIND_DIRECTED; k != KIND_COUNT; k = k.next()) begin
      $display("%0d cases of %s", per_kind[k], k.name());
    end
    for (int size = 1; size <= 4; size++) begin
      string text;
      text = "";
      for (int p = 0; p < 16; p++) begin
        if (patterns[size][p] != 0) text = {text, $sformatf(" %b:%0d", 4'(p), patterns[size][p])};
      end
      $display("count %0d: %0d cases, keep patterns%s", size, per_count[size], text);
      $display("count %0d: cycles min %0d, mean %0d, max %0d, all rows kept at most %0d", size,
               cycles_min[size], mean(cycles_sum[size], per_count[size]),
               cycles_max[size], cycles_all_kept[size]);
      $display("count %0d: pulse records with every row kept, cycles mean %0d, max %0d", size,
               mean(pulse_cycles_sum[size], pulse_cases[size]), pulse_cycles_max[size]);
    end
    $display("events: %0d saturated products, %0d saturated differences, %0d saturated quotients,",
             seen_total.mul_saturated, seen_total.sub_saturated, seen_total.div_saturated);
    $display("        %0d negative quotients, %0d rows below the floor, %0d below the ratio,",
             seen_total.div_negative, seen_total.below_floor, seen_total.below_ratio);
    $display("        %0d cases with the first row dropped, %0d with a row dropped in the middle",
             dropped_first, dropped_middle);

    // every rare path must have been taken, or the run proves too little
    covered = seen_total.mul_saturated > 0 && seen_total.sub_saturated > 0 && seen_total.div_saturated > 0
              && seen_total.div_negative > 0 && seen_total.below_floor > 0 && seen_total.below_ratio > 0
              && dropped_first > 0 && dropped_middle > 0 && patterns[4][4'b0000] > 0
              && patterns[4][4'b1111] > 0;
    for (int size = 1; size <= 4; size++) covered &= per_count[size] > 0;
    if (!covered) begin
      $display("FAIL coverage: a rare path was never taken");
      failed++;
    end

    $display("solver: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "solver unit test failed");
    $finish;
  end

endmodule

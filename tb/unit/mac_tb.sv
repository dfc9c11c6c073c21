module mac_tb;
  import pfit_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // stimulus ports
  logic        rec_wr_en = 1'b0;
  logic        rec_wr_buf = 1'b0;
  logic [8:0]  rec_wr_beat = '0;
  logic [31:0] rec_wr_data = '0;
  logic        tmpl_wr_en = 1'b0;
  logic [1:0]  tmpl_wr_phase = '0;
  logic [8:0]  tmpl_wr_beat = '0;
  logic [31:0] tmpl_wr_data = '0;
  logic        pass_start = 1'b0;
  pass_cmd_t   pass_cmd = '0;

  // design outputs
  logic                pass_done;
  logic signed [31:0]  sum_a;
  logic signed [31:0]  sum_b;
  logic [40:0]         energy;
  logic                det_valid;
  logic [7:0]          det_index;
  logic [3:0][15:0]    det_sample;
  logic                rec_rd_en;
  logic [8:0]          rec_rd_addr;
  logic [63:0]         rec_rd_data;
  logic                res_rd_en;
  logic [7:0]          res_rd_addr;
  logic [63:0]         res_rd_data;
  logic                res_wr_en;
  logic [7:0]          res_wr_addr;
  logic [63:0]         res_wr_data;
  logic [3:0]          tmpl_rd_en;
  logic [3:0][8:0]     tmpl_rd_addr;
  logic [3:0][31:0]    tmpl_rd_data;

  pfit_mac u_mac (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .pass_start  (pass_start),
    .pass_cmd    (pass_cmd),
    .pass_done   (pass_done),
    .sum_a       (sum_a),
    .sum_b       (sum_b),
    .energy      (energy),
    .det_valid   (det_valid),
    .det_index   (det_index),
    .det_sample  (det_sample),
    .rec_rd_en   (rec_rd_en),
    .rec_rd_addr (rec_rd_addr),
    .rec_rd_data (rec_rd_data),
    .res_rd_en   (res_rd_en),
    .res_rd_addr (res_rd_addr),
    .res_rd_data (res_rd_data),
    .res_wr_en   (res_wr_en),
    .res_wr_addr (res_wr_addr),
    .res_wr_data (res_wr_data),
    .tmpl_rd_en  (tmpl_rd_en),
    .tmpl_rd_addr(tmpl_rd_addr),
    .tmpl_rd_data(tmpl_rd_data)
  );

  pfit_rec_store u_rec (
    .clk    (clk),
    .rst_n  (rst_n),
    .wr_en  (rec_wr_en),
    .wr_buf (rec_wr_buf),
    .wr_beat(rec_wr_beat),
    .wr_data(rec_wr_data),
    .rd_en  (rec_rd_en),
    .rd_addr(rec_rd_addr),
    .rd_data(rec_rd_data)
  );

  pfit_res_store u_res (
    .clk    (clk),
    .rst_n  (rst_n),
    .wr_en  (res_wr_en),
    .wr_addr(res_wr_addr),
    .wr_data(res_wr_data),
    .rd_en  (res_rd_en),
    .rd_addr(res_rd_addr),
    .rd_data(res_rd_data)
  );

  pfit_tmpl_bank u_tmpl (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (tmpl_wr_en),
    .wr_phase(tmpl_wr_phase),
    .wr_beat (tmpl_wr_beat),
    .wr_data (tmpl_wr_data),
    .rd_en   (tmpl_rd_en),
    .rd_addr (tmpl_rd_addr),
    .rd_data (tmpl_rd_data)
  );

  // reference state
  int templates [4][1024];
  int records [2][1024];
  int residual [1024];
  bit residual_valid = 1'b0;

  // expected outcome of the running pass
  int     expect_stream [1024];
  bit     expect_detect;
  bit     expect_sums;
  bit     expect_energy;
  int     expect_sum_a;
  int     expect_sum_b;
  longint expect_energy_value;

  // results
  int  failures = 0;
  int  checks = 0;
  int  failed_passes = 0;
  int  resets = 0;
  int  pass_count [4];
  int  subtract_from_residual = 0;
  int  subtract_two_pulses = 0;
  int  subtract_with_energy = 0;
  int  saturated_outputs = 0;
  int  saturated_sums = 0;
  int  onset_residues [8];
  int  phases [4];
  int  latency_done_min = 1 << 30;
  int  latency_done_max = 0;
  int  latency_energy_max = 0;
  int  latency_detect = -1;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("mac_tb: FAIL %s", text);
    end
  endfunction

  // xorshift generator, the same sequence in every simulator
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rng_below(input int bound);
    return int'(rng_next() % 64'(bound));
  endfunction

  function automatic int rng_sample();
    return int'(rng_below(65536)) - 32768;
  endfunction

  // arithmetic of the specification
  function automatic int sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int sat32(input longint value);
    if (value > 64'sd2147483647) begin
      return 32'h7fff_ffff;
    end
    if (value < -64'sd2147483648) begin
      return 32'h8000_0000;
    end
    return int'(value);
  endfunction

  function automatic int template_value(input pass_pulse_t pulse, input int n);
    if (!pulse.enable || n < int'(pulse.onset)) begin
      return 0;
    end
    return templates[pulse.phase][n - int'(pulse.onset)];
  endfunction

  function automatic int fitted_value(input pass_pulse_t pulse, input int n);
    int product;
    product = int'(pulse.amp) * template_value(pulse, n);
    return product >>> 12;
  endfunction

  function automatic int sum_operand(input sum_sel_e select, input bit second, input pass_cmd_t cmd, input int n);
    int x;
    int u1;
    int u2;
    x = records[cmd.rec_buf][n];
    u1 = template_value(cmd.t1, n);
    u2 = template_value(cmd.t2, n);
    case (select)
      SUM_XT1: return second ? u1 : x;
      SUM_XT2: return second ? u2 : x;
      SUM_T11: return u1;
      SUM_T12: return second ? u2 : u1;
      default: return u2;
    endcase
  endfunction

  function automatic int fit_sum(input sum_sel_e select, input pass_cmd_t cmd);
    longint total;
    total = 0;
    for (int n = 0; n < 1024; n++) begin
      total += longint'(sum_operand(select, 1'b0, cmd, n)) * longint'(sum_operand(select, 1'b1, cmd, n));
    end
    if (sat32(total >>> 9) != int'(total >>> 9)) begin
      saturated_sums++;
    end
    return sat32(total >>> 9);
  endfunction

  // expectation of one pass, from the command as the sequencer gives it
  function automatic void expect_pass(input pass_cmd_t cmd);
    longint total;
    int     source;
    bit     residual_source;
    expect_detect = 1'b0;
    expect_sums = 1'b0;
    expect_energy = 1'b0;
    if (cmd.kind == PASS_FIT) begin
      expect_sums = 1'b1;
      expect_sum_a = fit_sum(cmd.sum_a, cmd);
      expect_sum_b = fit_sum(cmd.sum_b, cmd);
      expect_detect = cmd.detect;
      for (int n = 0; n < 1024; n++) begin
        expect_stream[n] = records[cmd.rec_buf][n];
      end
      return;
    end
    residual_source = cmd.kind != PASS_DETECT && cmd.from_residual;
    expect_detect = cmd.detect || cmd.kind == PASS_DETECT;
    expect_energy = cmd.energy || cmd.kind == PASS_ENERGY;
    total = 0;
    for (int n = 0; n < 1024; n++) begin
      source = residual_source ? residual[n] : records[cmd.rec_buf][n];
      if (cmd.kind == PASS_SUBTRACT) begin
        expect_stream[n] = sat16(longint'(source) - longint'(fitted_value(cmd.t1, n)) - longint'(fitted_value(cmd.t2, n)));
        if (expect_stream[n] != longint'(source) - longint'(fitted_value(cmd.t1, n)) - longint'(fitted_value(cmd.t2, n))) begin
          saturated_outputs++;
        end
      end else begin
        expect_stream[n] = source;
      end
      total += longint'(expect_stream[n]) * longint'(expect_stream[n]);
    end
    expect_energy_value = total;
  endfunction

  // stream monitor
  int  cycle = 0;
  bit  pass_running = 1'b0;
  int  start_cycle;
  int  stream_count;
  int  stream_first;
  int  stream_last;
  bit  stream_fault;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (det_valid) begin
      if (!pass_running || !expect_detect) begin
        if (!stream_fault) begin
          fail($sformatf("det_valid outside a detect pass at cycle %0d", cycle));
        end
        stream_fault = 1'b1;
      end else begin
        if (stream_count == 0) begin
          stream_first = cycle;
        end
        stream_last = cycle;
        if (det_index !== 8'(stream_count)) begin
          if (!stream_fault) begin
            fail($sformatf("det_index %0d, expected %0d", det_index, stream_count));
          end
          stream_fault = 1'b1;
        end
        for (int l = 0; l < 4; l++) begin
          if (det_sample[l] !== 16'(expect_stream[4 * stream_count + l])) begin
            if (!stream_fault) begin
              fail($sformatf("sample %0d is %0d, expected %0d", 4 * stream_count + l, $signed(det_sample[l]), expect_stream[4 * stream_count + l]));
            end
            stream_fault = 1'b1;
          end
        end
        stream_count++;
      end
    end
  end

  // control outputs are never unknown out of reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({pass_done, det_valid, res_wr_en, rec_rd_en, res_rd_en, tmpl_rd_en})) begin
      fail($sformatf("unknown control output at cycle %0d", cycle));
    end
  end

  // pass_done is one cycle long
  logic pass_done_last = 1'b0;

  always @(posedge clk) begin
    pass_done_last <= pass_done;
    if (pass_done && pass_done_last) begin
      fail($sformatf("pass_done longer than one cycle at cycle %0d", cycle));
    end
  end

  // a residual word is never read and written in one cycle
  always @(posedge clk) begin
    if (!u_res.g_macro[0].u_sram.u_macro.csb0 && !u_res.g_macro[0].u_sram.u_macro.csb1) begin
      if (u_res.g_macro[0].u_sram.u_macro.addr0 == u_res.g_macro[0].u_sram.u_macro.addr1) begin
        fail($sformatf("residual word %0d read and written at cycle %0d", u_res.g_macro[0].u_sram.u_macro.addr0, cycle));
      end
    end
    if (u_res.g_macro[0].u_sram.u_macro.csb0 !== u_res.g_macro[1].u_sram.u_macro.csb0) begin
      fail("residual macros written apart");
    end
  end

  // results hold between passes
  logic signed [31:0] held_sum_a;
  logic signed [31:0] held_sum_b;
  logic [40:0]        held_energy;
  bit                 held_valid = 1'b0;

  always @(posedge clk) begin
    if (held_valid && !pass_running) begin
      if (sum_a !== held_sum_a || sum_b !== held_sum_b || energy !== held_energy) begin
        fail($sformatf("results changed between passes at cycle %0d", cycle));
        held_valid = 1'b0;
      end
    end
  end

  // loading
  task automatic load_template(input int phase);
    for (int beat = 0; beat < 512; beat++) begin
      @(negedge clk);
      tmpl_wr_en = 1'b1;
      tmpl_wr_phase = 2'(phase);
      tmpl_wr_beat = 9'(beat);
      tmpl_wr_data = {16'(templates[phase][2 * beat + 1]), 16'(templates[phase][2 * beat])};
    end
    @(negedge clk);
    tmpl_wr_en = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic load_record(input int buffer);
    for (int beat = 0; beat < 512; beat++) begin
      @(negedge clk);
      rec_wr_en = 1'b1;
      rec_wr_buf = buffer[0];
      rec_wr_beat = 9'(beat);
      rec_wr_data = {16'(records[buffer][2 * beat + 1]), 16'(records[buffer][2 * beat])};
    end
    @(negedge clk);
    rec_wr_en = 1'b0;
  endtask

  // bank layout: macro n mod 4, word {phase, n div 8}, upper half for n mod 8 >= 4
  function automatic void check_bank();
    for (int phase = 0; phase < 4; phase++) begin
      for (int n = 0; n < 1024; n++) begin
        logic [31:0] word;
        logic [15:0] half;
        case (n % 4)
          0: word = u_tmpl.g_macro[0].u_sram.u_macro.mem[phase * 128 + n / 8];
          1: word = u_tmpl.g_macro[1].u_sram.u_macro.mem[phase * 128 + n / 8];
          2: word = u_tmpl.g_macro[2].u_sram.u_macro.mem[phase * 128 + n / 8];
          default: word = u_tmpl.g_macro[3].u_sram.u_macro.mem[phase * 128 + n / 8];
        endcase
        half = (n % 8 >= 4) ? word[31:16] : word[15:0];
        if (half !== 16'(templates[phase][n])) begin
          fail($sformatf("template phase %0d value %0d stored as %0d", phase, n, $signed(half)));
          return;
        end
      end
    end
  endfunction

  function automatic void check_residual_store();
    for (int t = 0; t < 256; t++) begin
      logic [63:0] word;
      word = {u_res.g_macro[1].u_sram.u_macro.mem[t], u_res.g_macro[0].u_sram.u_macro.mem[t]};
      for (int l = 0; l < 4; l++) begin
        if (word[16 * l +: 16] !== 16'(residual[4 * t + l])) begin
          fail($sformatf("residual %0d stored as %0d, expected %0d", 4 * t + l, $signed(word[16 * l +: 16]), residual[4 * t + l]));
          return;
        end
      end
    end
  endfunction

  // one pass against the reference
  // The task is called in the low half of a cycle. It raises pass_start at once
  // and returns in the cycle of pass_done, so the next pass can start there.
  task automatic run_pass(input pass_cmd_t cmd);
    int  done_cycle;
    int  fails_before;
    fails_before = failures;
    expect_pass(cmd);
    stream_count = 0;
    stream_fault = 1'b0;
    pass_start = 1'b1;
    pass_cmd = cmd;
    pass_running = 1'b1;
    held_valid = 1'b0;
    start_cycle = cycle;
    @(negedge clk);
    pass_start = 1'b0;
    pass_cmd = '0;
    done_cycle = -1;
    for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
      if (pass_done) begin
        done_cycle = cycle;
        break;
      end
      @(negedge clk);
    end
    if (done_cycle < 0) begin
      fail("pass_done missing");
    end else begin
      if (expect_sums && (sum_a !== expect_sum_a || sum_b !== expect_sum_b)) begin
        fail($sformatf("fit %s/%s t1 %0d/%0d t2 %0d/%0d: sums %0d %0d, expected %0d %0d",
          cmd.sum_a.name(), cmd.sum_b.name(), cmd.t1.onset, cmd.t1.phase, cmd.t2.onset, cmd.t2.phase,
          sum_a, sum_b, expect_sum_a, expect_sum_b));
      end
      if (expect_energy && energy !== 41'(expect_energy_value)) begin
        fail($sformatf("energy %0d, expected %0d", energy, expect_energy_value));
      end
      if (expect_detect) begin
        if (stream_count != 256) begin
          fail($sformatf("%0d det_valid cycles, expected 256", stream_count));
        end else if (stream_last - stream_first != 255) begin
          fail("det_valid cycles not consecutive");
        end
        if (stream_count > 0) begin
          latency_detect = stream_first - start_cycle;
        end
      end else if (stream_count != 0) begin
        fail("det_valid in a pass without detect");
      end
      if (expect_energy) begin
        latency_energy_max = (done_cycle - start_cycle > latency_energy_max) ? done_cycle - start_cycle : latency_energy_max;
      end else begin
        latency_done_min = (done_cycle - start_cycle < latency_done_min) ? done_cycle - start_cycle : latency_done_min;
        latency_done_max = (done_cycle - start_cycle > latency_done_max) ? done_cycle - start_cycle : latency_done_max;
      end
    end
    pass_running = 1'b0;
    held_sum_a = sum_a;
    held_sum_b = sum_b;
    held_energy = energy;
    held_valid = 1'b1;

    // the last residual word is written at this falling edge
    #1;
    if (cmd.kind == PASS_SUBTRACT && cmd.write_residual) begin
      for (int n = 0; n < 1024; n++) begin
        residual[n] = expect_stream[n];
      end
      residual_valid = 1'b1;
      check_residual_store();
    end
    checks++;
    pass_count[cmd.kind]++;
    if (cmd.kind == PASS_FIT || cmd.kind == PASS_SUBTRACT) begin
      for (int p = 0; p < 2; p++) begin
        pass_pulse_t pulse;
        pulse = (p == 0) ? cmd.t1 : cmd.t2;
        if (pulse.enable) begin
          onset_residues[pulse.onset % 8]++;
          phases[pulse.phase]++;
        end
      end
    end
    if (failures != fails_before) begin
      failed_passes++;
    end
    if (failures != fails_before && failures <= 20) begin
      $display("mac_tb: in pass %0d, kind %s, from_residual %0d, t1 %0d/%0d/%0d/%0d, t2 %0d/%0d/%0d/%0d",
        checks, cmd.kind.name(), cmd.from_residual, cmd.t1.enable, cmd.t1.onset, cmd.t1.phase, cmd.t1.amp,
        cmd.t2.enable, cmd.t2.onset, cmd.t2.phase, cmd.t2.amp);
    end
  endtask

  // gap of 0 to 3 cycles before the next pass_start, often none
  task automatic pass_gap();
    repeat (rng_below(2) == 0 ? 0 : rng_below(4)) @(negedge clk);
  endtask

  // core reset at a random point of a pass
  task automatic reset_in_pass(input pass_cmd_t cmd);
    int delay;
    delay = rng_below(300);
    expect_pass(cmd);
    pass_start = 1'b1;
    pass_cmd = cmd;
    pass_running = 1'b1;
    held_valid = 1'b0;
    stream_count = 0;
    stream_fault = 1'b0;
    @(negedge clk);
    pass_start = 1'b0;
    pass_cmd = '0;
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    pass_running = 1'b0;
    repeat (4) @(negedge clk);
    if (pass_done !== 1'b0 || det_valid !== 1'b0 || res_wr_en !== 1'b0 || rec_rd_en !== 1'b0 || res_rd_en !== 1'b0 || tmpl_rd_en !== 4'd0) begin
      fail("control outputs active in reset");
    end
    if (sum_a !== 32'd0 || sum_b !== 32'd0 || energy !== 41'd0) begin
      fail("results not cleared by reset");
    end
    rst_n = 1'b1;
    if (cmd.kind == PASS_SUBTRACT && cmd.write_residual) begin
      residual_valid = 1'b0;
    end
    repeat (2) @(negedge clk);
    resets++;
  endtask

  // random content
  function automatic void fill_template(input int phase);
    int mode;
    int peak;
    int rise;
    int decay;
    mode = rng_below(5);
    peak = rng_sample();
    rise = 1 + rng_below(12);
    decay = 20 + rng_below(300);
    for (int n = 0; n < 1024; n++) begin
      case (mode)
        0: templates[phase][n] = rng_sample();
        1: templates[phase][n] = (n < rise) ? peak * n / rise : int'(longint'(peak) * longint'(decay) / longint'(decay + 4 * (n - rise)));
        2: templates[phase][n] = -32768;
        3: templates[phase][n] = (rng_below(2) == 0) ? -32768 : 32767;
        default: templates[phase][n] = rng_below(4) == 0 ? rng_sample() : rng_below(64) - 32;
      endcase
    end
  endfunction

  function automatic void fill_record(input int buffer);
    int mode;
    int level;
    mode = rng_below(7);
    level = rng_sample();
    for (int n = 0; n < 1024; n++) begin
      case (mode)
        6: records[buffer][n] = (rng_below(2) == 0) ? -32768 + rng_below(3) : 32765 + rng_below(3);
        0: records[buffer][n] = rng_sample();
        1: records[buffer][n] = rng_below(128) - 64;
        2: records[buffer][n] = level;
        3: records[buffer][n] = (rng_below(2) == 0) ? -32768 : 32767;
        4: records[buffer][n] = rng_below(8) == 0 ? rng_sample() : 0;
        default: records[buffer][n] = -32768;
      endcase
    end
    if (mode == 1) begin
      for (int p = 0; p < 4; p++) begin
        int onset;
        int phase;
        int scale;
        onset = rng_below(1024);
        phase = rng_below(4);
        scale = rng_below(8192);
        for (int n = onset; n < 1024; n++) begin
          records[buffer][n] = sat16(longint'(records[buffer][n]) + longint'((templates[phase][n - onset] * scale) >>> 13));
        end
      end
    end
  endfunction

  function automatic int random_onset();
    case (rng_below(6))
      0: return rng_below(16);
      1: return 1008 + rng_below(16);
      default: return rng_below(1024);
    endcase
  endfunction

  function automatic int random_amp();
    case (rng_below(8))
      0: return 32767;
      1: return -32768;
      2: return 4096;
      3: return rng_below(16) - 8;
      4: return rng_below(2048) - 1024;
      default: return rng_sample();
    endcase
  endfunction

  function automatic pass_pulse_t random_pulse(input bit enable);
    pass_pulse_t pulse;
    pulse.enable = enable;
    pulse.onset = 10'(random_onset());
    pulse.phase = 2'(rng_below(4));
    pulse.amp = 16'(random_amp());
    return pulse;
  endfunction

  function automatic pass_cmd_t random_pass(input int buffer);
    pass_cmd_t cmd;
    int        count;
    cmd = '0;
    cmd.rec_buf = buffer[0];
    case (rng_below(8))
      0: begin
        cmd.kind = PASS_DETECT;
        cmd.detect = 1'b1;
        cmd.energy = rng_below(2) == 0;
      end
      1, 2, 3: begin
        cmd.kind = PASS_FIT;
        cmd.detect = rng_below(8) == 0;
        cmd.sum_a = sum_sel_e'(rng_below(5));
        cmd.sum_b = sum_sel_e'(rng_below(5));
        cmd.t1 = random_pulse(rng_below(10) != 0);
        cmd.t2 = random_pulse(rng_below(10) != 0);
      end
      4, 5, 6: begin
        cmd.kind = PASS_SUBTRACT;
        cmd.from_residual = residual_valid && rng_below(2) == 0;
        cmd.write_residual = rng_below(4) != 0;
        cmd.detect = rng_below(2) == 0;
        count = rng_below(3);
        cmd.energy = count < 2 && rng_below(2) == 0;
        cmd.t1 = random_pulse(1'b0);
        cmd.t2 = random_pulse(1'b0);
        if (count == 2) begin
          cmd.t1.enable = 1'b1;
          cmd.t2.enable = 1'b1;
        end else if (count == 1) begin
          cmd.t1.enable = rng_below(2) == 0;
          cmd.t2.enable = !cmd.t1.enable;
        end
        subtract_from_residual += int'(cmd.from_residual);
        subtract_two_pulses += int'(count == 2);
        subtract_with_energy += int'(cmd.energy);
      end
      default: begin
        cmd.kind = PASS_ENERGY;
        cmd.energy = 1'b1;
        cmd.from_residual = residual_valid && rng_below(4) != 0;
        cmd.detect = rng_below(4) == 0;
      end
    endcase
    return cmd;
  endfunction

  // test sequence
  int seed;
  int records_to_run;
  int sweep_step;

  initial begin
    pass_cmd_t cmd;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("records=%d", records_to_run)) begin
      records_to_run = 40;
    end
    if (!$value$plusargs("sweep=%d", sweep_step)) begin
      sweep_step = 1;
    end
    rng_state = rng_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(rng_next());

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int phase = 0; phase < 4; phase++) begin
      fill_template(phase);
      if (phase == 0) begin
        for (int n = 0; n < 1024; n++) begin
          templates[phase][n] = rng_sample();
        end
      end
      load_template(phase);
    end
    check_bank();

    // alignment sweep: unit amplitude on a zero record shows every template sample
    for (int n = 0; n < 1024; n++) begin
      records[0][n] = 0;
      records[1][n] = rng_sample();
    end
    load_record(0);
    load_record(1);
    for (int onset = 0; onset < 1024; onset += sweep_step) begin
      for (int pulse = 0; pulse < 2; pulse++) begin
        cmd = '0;
        cmd.kind = PASS_SUBTRACT;
        cmd.detect = 1'b1;
        cmd.energy = 1'b1;
        cmd.t1 = random_pulse(pulse == 0);
        cmd.t2 = random_pulse(pulse == 1);
        cmd.t1.onset = 10'(onset);
        cmd.t2.onset = 10'(onset);
        cmd.t1.amp = -16'sd4096;
        cmd.t2.amp = -16'sd4096;
        run_pass(cmd);
        pass_gap();
      end
      cmd = '0;
      cmd.kind = PASS_FIT;
      cmd.rec_buf = 1'b1;
      cmd.sum_a = SUM_XT1;
      cmd.sum_b = SUM_XT2;
      cmd.t1 = random_pulse(1'b1);
      cmd.t2 = random_pulse(1'b1);
      cmd.t1.onset = 10'(onset);
      cmd.t2.onset = 10'(1023 - onset);
      run_pass(cmd);
      pass_gap();
    end

    // extreme sums: full scale everywhere reaches 2^40 and saturates
    for (int n = 0; n < 1024; n++) begin
      records[0][n] = -32768;
      templates[2][n] = -32768;
    end
    load_record(0);
    load_template(2);
    cmd = '0;
    cmd.kind = PASS_FIT;
    cmd.sum_a = SUM_T11;
    cmd.sum_b = SUM_XT2;
    cmd.t1 = '{enable: 1'b1, onset: 10'd0, phase: 2'd2, amp: 16'sd0};
    cmd.t2 = '{enable: 1'b1, onset: 10'd0, phase: 2'd2, amp: 16'sd0};
    run_pass(cmd);
    cmd.kind = PASS_SUBTRACT;
    cmd.write_residual = 1'b1;
    cmd.t1.amp = 16'sh8000;
    cmd.t2.amp = 16'sh8000;
    run_pass(cmd);
    cmd.kind = PASS_ENERGY;
    cmd.from_residual = 1'b1;
    cmd.write_residual = 1'b0;
    run_pass(cmd);

    // random records
    for (int record = 0; record < records_to_run; record++) begin
      int buffer;
      int passes;
      if (rng_below(3) == 0) begin
        int phase;
        phase = rng_below(4);
        fill_template(phase);
        load_template(phase);
        check_bank();
      end
      buffer = rng_below(2);
      fill_record(buffer);
      load_record(buffer);
      passes = 4 + rng_below(12);
      for (int p = 0; p < passes; p++) begin
        if (rng_below(50) == 0) begin
          reset_in_pass(random_pass(buffer));
        end else begin
          run_pass(random_pass(buffer));
          pass_gap();
        end
      end
    end

    $display("mac_tb: seed %0d, %0d records, sweep step %0d", seed, records_to_run, sweep_step);
    $display("mac_tb: passes detect %0d, fit %0d, subtract %0d (%0d from the residual, %0d with two pulses, %0d with energy), energy %0d",
      pass_count[PASS_DETECT], pass_count[PASS_FIT], pass_count[PASS_SUBTRACT], subtract_from_residual,
      subtract_two_pulses, subtract_with_energy, pass_count[PASS_ENERGY]);
    $display("mac_tb: pulses by onset mod 8: %0d %0d %0d %0d %0d %0d %0d %0d", onset_residues[0], onset_residues[1],
      onset_residues[2], onset_residues[3], onset_residues[4], onset_residues[5], onset_residues[6], onset_residues[7]);
    $display("mac_tb: pulses by phase: %0d %0d %0d %0d", phases[0], phases[1], phases[2], phases[3]);
    $display("mac_tb: saturated residual samples %0d, saturated sums %0d, resets in a pass %0d", saturated_outputs, saturated_sums, resets);
    $display("mac_tb: pass_start to pass_done %0d to %0d cycles, %0d with energy; to the first det_valid %0d cycles",
      latency_done_min, latency_done_max, latency_energy_max, latency_detect);
    $display("mac_tb: %0d passed, %0d failed", checks - failed_passes, failed_passes);
    if (failures > 0) begin
      $fatal(1, "mac_tb: %0d mismatches", failures);
    end
    $finish;
  end

endmodule

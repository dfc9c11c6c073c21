package pfit_model;

  localparam int SAMPLES = 1024;
  localparam int BEATS = 512;
  localparam int PULSES = 4;
  localparam int PHASES = 4;
  localparam int PIXELS = 64;
  localparam int SEGMENT = 132;
  localparam int ITERATIONS = 3;
  localparam int HOLDOFF_MIN = 16;
  localparam int PIVOT_FLOOR = 1024;

  localparam bit [1:0] KIND_PULSE = 2'b00;
  localparam bit [1:0] KIND_TEMPLATE = 2'b01;
  localparam bit [1:0] KIND_SINGLE = 2'b10;

  typedef shortint record_t[SAMPLES];
  typedef bit [7:0] segment_t[SEGMENT];

  // fixed-point arithmetic

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint mul(longint a, longint b);
    return saturate((a * b) >>> 24, 32);
  endfunction

  function automatic longint div(longint a, longint b, int fraction);
    return saturate((a <<< fraction) / b, 32);
  endfunction

  // core copy of the ring segment

  function automatic segment_t copy_reset();
    segment_t copy;
    foreach (copy[i]) copy[i] = (i < 2 * PIXELS) ? 8'hff : 8'h00;
    return copy;
  endfunction

  function automatic int threshold(segment_t copy, int pixel);
    return {copy[2 * pixel + 1], copy[2 * pixel]};
  endfunction

  function automatic int holdoff(segment_t copy);
    return {copy[129][1:0], copy[128]};
  endfunction

  function automatic int lead(segment_t copy);
    return copy[130];
  endfunction

  function automatic int window(segment_t copy);
    return copy[131];
  endfunction

  function automatic bit [63:0] event_word(int pixel, int onset, int phase, bit last, bit empty,
                                           longint amplitude, longint unsigned energy);
    bit [63:0] word;
    longint unsigned scaled;
    scaled = energy >> 10;
    if (scaled > 64'hff_ffff) scaled = 64'hff_ffff;
    word[63:58] = pixel[5:0];
    word[57:48] = onset[9:0];
    word[47:46] = phase[1:0];
    word[45] = last;
    word[44] = empty;
    word[43:24] = saturate(amplitude, 20);
    word[23:0] = scaled[23:0];
    return word;
  endfunction

  function automatic string event_text(bit [63:0] word);
    return $sformatf("pixel %0d onset %0d phase %0d last %0d empty %0d amplitude %0d energy %0d",
                     word[63:58], word[57:48], word[47:46], word[45], word[44],
                     $signed(word[43:24]), word[23:0]);
  endfunction

  // outcome of one pulse record, with the figures the bench needs for coverage

  class pfit_result;
    int pixel;
    bit single;
    bit empty;
    bit [63:0] words[$];
    int iterations;
    int found[ITERATIONS];
    int size;
    int onset[PULSES];
    int phase[PULSES];
    int trigger[PULSES];
    longint amplitude[PULSES];
    longint unsigned energy;
    int dropped_floor;
    int dropped_ratio;
    int dropped_onset[$];
    int saturated_first;
    int saturated_final;
    int saturated_first_only;
    bit coincident;
    int edge_triggered;
    int edge_excluded;
    int late_triggers;
    bit dropped_and_continued;

    function string summary();
      string text;
      text = $sformatf("%spixel %0d iterations %0d found %0d/%0d/%0d pulses %0d dropped %0d/%0d",
                       single ? "single pass, " : "", pixel, iterations, found[0], found[1],
                       found[2], size, dropped_floor, dropped_ratio);
      for (int j = 0; j < size; j++)
        text = {text, $sformatf(" [%0d.%0d a=%0d]", onset[j], phase[j], amplitude[j])};
      return {text, $sformatf(" E=%0d", energy)};
    endfunction
  endclass

  // reference model of the block: ingest rules, template bank and fitter

  class pfit_ref;
    shortint bank[PHASES][SAMPLES];
    bit bank_valid[PHASES];

    bit in_record;
    int beat_count;
    bit [7:0] user;
    segment_t copy_at_start;
    record_t buffer;

    pfit_result result;
    string outcome;

    // scratch of the fitter
    longint d[SAMPLES];
    int new_onset[$];
    int new_phase[$];
    int new_trigger[$];
    longint gram[PULSES][PULSES];
    longint corr[PULSES];
    longint lower[PULSES][PULSES];
    longint work[PULSES][PULSES];
    longint pivot[PULSES];
    bit kept[PULSES];
    longint amp[PULSES];
    int edge_triggered;
    int edge_excluded;
    int late_triggers;

    function new();
      reset();
    endfunction

    function void reset();
      in_record = 0;
      beat_count = 0;
      foreach (bank_valid[p]) bank_valid[p] = 0;
    endfunction

    function bit bank_ready();
      return bank_valid[0] && bank_valid[1] && bank_valid[2] && bank_valid[3];
    endfunction

    // takes one accepted beat, and returns 1 when a pulse record was fitted
    function bit take_beat(bit [31:0] data, bit last, bit [7:0] tuser, segment_t copy);
      bit fitted;
      fitted = 0;
      if (!in_record) begin
        in_record = 1;
        beat_count = 0;
        user = tuser;
        copy_at_start = copy;
        if (user[7:6] == KIND_TEMPLATE) bank_valid[user[1:0]] = 0;
      end
      if (beat_count < BEATS) begin
        buffer[2 * beat_count] = data[15:0];
        buffer[2 * beat_count + 1] = data[31:16];
      end
      beat_count++;
      if (last) begin
        in_record = 0;
        if (beat_count < BEATS) begin
          outcome = "short record discarded";
        end else if (beat_count > BEATS) begin
          outcome = "long record discarded";
        end else if (user[7:6] == KIND_TEMPLATE) begin
          foreach (buffer[n]) bank[user[1:0]][n] = buffer[n];
          bank_valid[user[1:0]] = 1;
          outcome = $sformatf("template %0d loaded", user[1:0]);
        end else if (user[7:6] != KIND_PULSE && user[7:6] != KIND_SINGLE) begin
          outcome = "unknown kind discarded";
        end else if (!bank_ready()) begin
          outcome = "pulse record discarded, template void";
        end else begin
          result = fit(buffer, user[5:0], copy_at_start, user[7:6] == KIND_SINGLE);
          outcome = result.summary();
          fitted = 1;
        end
      end
      return fitted;
    endfunction

    // detection and constant-fraction timing

    function void filter(const ref record_t s);
      foreach (d[n]) d[n] = (n < 4) ? 0 : longint'(s[n]) - longint'(s[n - 4]);
    endfunction

    function void detect(const ref record_t s, input longint thr, input int holdoff_eff,
                         input int allowed, input bit redetect, input int table_onset[$],
                         input int win, input int lead_setting);
      int previous;
      bit excluded;
      new_onset.delete();
      new_phase.delete();
      new_trigger.delete();
      filter(s);
      previous = -SAMPLES;
      for (int n = 0; n < SAMPLES; n++) begin
        if (new_trigger.size() >= allowed) break;
        if (d[n] <= thr) continue;
        if (n - previous < holdoff_eff + 1) continue;
        excluded = 0;
        if (redetect)
          foreach (table_onset[j])
            if (table_onset[j] <= n && n <= table_onset[j] + win) excluded = 1;
        if (redetect)
          foreach (table_onset[j]) begin
            if (excluded && n == table_onset[j] + win) edge_excluded++;
            if (!excluded && n == table_onset[j] + win + 1) edge_triggered++;
          end
        if (excluded) continue;
        if (n >= SAMPLES - 8) late_triggers++;
        previous = n;
        new_trigger.push_back(n);
        crossing(n, lead_setting);
      end
    endfunction

    function void crossing(int n0, int lead_setting);
      longint peak;
      longint num;
      longint den;
      longint prior;
      int m;
      int q;
      int c;
      int p;
      int last;
      last = (n0 + 15 > SAMPLES - 1) ? SAMPLES - 1 : n0 + 15;
      peak = d[n0];
      for (int k = n0; k <= last; k++)
        if (d[k] > peak) peak = d[k];
      m = -1;
      for (int k = (n0 - 7 > 4) ? n0 - 7 : 4; k <= last; k++)
        if (2 * d[k] >= peak) begin
          m = k;
          break;
        end
      prior = d[m - 1];
      num = peak - 2 * prior;
      den = 2 * (d[m] - prior);
      q = 0;
      if (den > 0)
        for (int i = 1; i <= 4; i++)
          if (8 * num >= (2 * i - 1) * den) q++;
      if (q == 4) begin
        c = m;
        p = 0;
      end else begin
        c = m - 1;
        p = q;
      end
      new_onset.push_back((c - lead_setting > 0) ? c - lead_setting : 0);
      new_phase.push_back(p);
    endfunction

    // sums

    function longint correlation(const ref record_t x, input int o, input int p);
      longint sum;
      sum = 0;
      for (int n = o; n < SAMPLES; n++) sum += longint'(x[n]) * longint'(bank[p][n - o]);
      return saturate(sum >>> 9, 32);
    endfunction

    function longint cross_term(int o1, int p1, int o2, int p2);
      longint sum;
      sum = 0;
      for (int n = (o1 > o2) ? o1 : o2; n < SAMPLES; n++)
        sum += longint'(bank[p1][n - o1]) * longint'(bank[p2][n - o2]);
      return saturate(sum >>> 9, 32);
    endfunction

    // LDL^T decomposition and amplitudes over the table
    function void decompose(int size);
      longint z[PULSES];
      longint y[PULSES];
      for (int j = 0; j < size; j++) begin
        for (int k = 0; k < j; k++) begin
          if (!kept[k]) continue;
          work[j][k] = gram[j][k];
          for (int m = 0; m < k; m++)
            if (kept[m]) work[j][k] = saturate(work[j][k] - mul(lower[k][m], work[j][m]), 32);
          lower[j][k] = div(work[j][k], pivot[k], 24);
        end
        pivot[j] = gram[j][j];
        for (int k = 0; k < j; k++)
          if (kept[k]) pivot[j] = saturate(pivot[j] - mul(lower[j][k], work[j][k]), 32);
        kept[j] = (pivot[j] >= PIVOT_FLOOR) && (16 * pivot[j] >= gram[j][j]);
      end
      for (int j = 0; j < size; j++) begin
        if (!kept[j]) continue;
        z[j] = corr[j];
        for (int k = 0; k < j; k++)
          if (kept[k]) z[j] = saturate(z[j] - mul(lower[j][k], z[k]), 32);
        y[j] = div(z[j], pivot[j], 16);
      end
      for (int j = size - 1; j >= 0; j--) begin
        if (!kept[j]) continue;
        amp[j] = y[j];
        for (int k = j + 1; k < size; k++)
          if (kept[k]) amp[j] = saturate(amp[j] - mul(lower[k][j], amp[k]), 32);
      end
    endfunction

    // residual of the table against x, and its energy
    function longint unsigned subtract(const ref record_t x, ref record_t r, input pfit_result res,
                                       input int size, input int onset[PULSES],
                                       input int phase[PULSES], input longint a[PULSES]);
      longint a16[PULSES];
      longint f[PULSES];
      longint first;
      longint final_value;
      longint unsigned energy;
      energy = 0;
      for (int j = 0; j < PULSES; j++) a16[j] = (j < size) ? saturate(a[j] >>> 4, 16) : 0;
      for (int n = 0; n < SAMPLES; n++) begin
        for (int j = 0; j < PULSES; j++)
          f[j] = (j < size && n >= onset[j]) ?
                 (a16[j] * longint'(bank[phase[j]][n - onset[j]])) >>> 12 : 0;
        first = longint'(x[n]) - f[0] - f[1];
        if (size <= 2) begin
          r[n] = saturate(first, 16);
          if (r[n] != first) res.saturated_final++;
        end else begin
          final_value = saturate(first, 16) - f[2] - f[3];
          r[n] = saturate(final_value, 16);
          if (saturate(first, 16) != first) begin
            res.saturated_first++;
            if (saturate(first - f[2] - f[3], 16) == first - f[2] - f[3])
              res.saturated_first_only++;
          end
          if (r[n] != final_value) res.saturated_final++;
        end
        energy += longint'(r[n]) * longint'(r[n]);
      end
      return energy;
    endfunction

    function pfit_result fit(const ref record_t x, input int pixel, input segment_t copy,
                             input bit single = 0);
      pfit_result res;
      longint thr;
      int holdoff_eff;
      int lead_setting;
      int win;
      int size;
      int old_size;
      int onset[PULSES];
      int phase[PULSES];
      int trigger[PULSES];
      int table_onset[$];
      int kept_new;
      int packed_size;
      int dropped_before;
      bit dropped_now;
      record_t r;
      longint unsigned energy;
      longint unsigned energy_x;

      res = new();
      res.pixel = pixel;
      res.single = single;
      edge_triggered = 0;
      edge_excluded = 0;
      late_triggers = 0;
      thr = threshold(copy, pixel);
      holdoff_eff = (holdoff(copy) > HOLDOFF_MIN) ? holdoff(copy) : HOLDOFF_MIN;
      lead_setting = lead(copy);
      win = window(copy);

      energy_x = 0;
      foreach (x[n]) energy_x += longint'(x[n]) * longint'(x[n]);
      energy = energy_x;

      // detect pass
      table_onset.delete();
      detect(x, thr, holdoff_eff, PULSES, 0, table_onset, win, lead_setting);
      size = 0;
      foreach (new_onset[i]) begin
        onset[size] = new_onset[i];
        phase[size] = new_phase[i];
        trigger[size] = new_trigger[i];
        size++;
      end
      res.found[0] = size;
      old_size = 0;

      for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
        res.iterations = iteration + 1;

        // sums and solve
        for (int j = 0; j < size; j++) begin
          corr[j] = correlation(x, onset[j], phase[j]);
          for (int k = 0; k < size; k++) gram[j][k] = cross_term(onset[j], phase[j], onset[k], phase[k]);
          kept[j] = 0;
          for (int k = 0; k < j; k++)
            if (onset[j] == onset[k] && phase[j] == phase[k]) res.coincident = 1;
        end
        decompose(size);

        // drop
        packed_size = 0;
        kept_new = 0;
        dropped_before = res.dropped_floor + res.dropped_ratio;
        for (int j = 0; j < size; j++) begin
          if (kept[j]) begin
            onset[packed_size] = onset[j];
            phase[packed_size] = phase[j];
            trigger[packed_size] = trigger[j];
            amp[packed_size] = amp[j];
            packed_size++;
            if (j >= old_size) kept_new++;
          end else begin
            if (pivot[j] < PIVOT_FLOOR) res.dropped_floor++;
            else res.dropped_ratio++;
            res.dropped_onset.push_back(onset[j]);
          end
        end
        size = packed_size;
        if (size == 0 || kept_new == 0) break;
        dropped_now = res.dropped_floor + res.dropped_ratio > dropped_before;

        // residual
        energy = subtract(x, r, res, size, onset, phase, amp);
        old_size = size;
        if (iteration == ITERATIONS - 1 || size == PULSES || single) break;

        // re-detect
        table_onset.delete();
        for (int j = 0; j < size; j++) table_onset.push_back(onset[j]);
        detect(r, thr, holdoff_eff, PULSES - size, 1, table_onset, win, lead_setting);
        res.found[iteration + 1] = new_onset.size();
        if (new_onset.size() == 0) break;
        if (dropped_now) res.dropped_and_continued = 1;
        foreach (new_onset[i]) begin
          onset[size] = new_onset[i];
          phase[size] = new_phase[i];
          trigger[size] = new_trigger[i];
          size++;
        end
      end

      res.size = size;
      res.edge_triggered = edge_triggered;
      res.edge_excluded = edge_excluded;
      res.late_triggers = late_triggers;
      res.energy = (size == 0) ? energy_x : energy;
      // a table empties only in its first iteration, so the detect pass's triggers are the
      // pulses dropped, and the empty event carries their count in the onset field
      if (size == 0) begin
        res.empty = 1;
        res.words.push_back(event_word(pixel, res.found[0], 0, 1, 1, 0, energy_x));
      end else begin
        for (int j = 0; j < size; j++) begin
          res.onset[j] = onset[j];
          res.phase[j] = phase[j];
          res.trigger[j] = trigger[j];
          res.amplitude[j] = amp[j];
          res.words.push_back(event_word(pixel, onset[j], phase[j], j == size - 1, 0, amp[j],
                                         res.energy));
        end
      end
      return res;
    endfunction
  endclass

endpackage

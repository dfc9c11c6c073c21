package detect_model;

  localparam int SAMPLES = 1024;

  // filtered sequence, zero below sample 4
  function automatic void filter(input int samples [SAMPLES], output int d [SAMPLES]);
    for (int n = 0; n < SAMPLES; n++) begin
      d[n] = 0;
      if (n >= 4) begin
        d[n] = samples[n] - samples[n-4];
      end
    end
  endfunction

  // constant-fraction timing of one trigger
  function automatic void timing(input int d [SAMPLES], input int n0, input int lead,
                                 output int onset, output int phase, output bit ok);
    int top;
    int bottom;
    int peak;
    int m;
    int previous;
    int num;
    int den;
    int q;
    int crossing;

    top = (n0 + 15 > SAMPLES - 1) ? SAMPLES - 1 : n0 + 15;
    bottom = (n0 - 7 < 4) ? 4 : n0 - 7;

    peak = d[n0];
    for (int k = n0; k <= top; k++) begin
      if (d[k] > peak) begin
        peak = d[k];
      end
    end

    m = -1;
    for (int k = bottom; k <= top; k++) begin
      if (m < 0 && 2 * d[k] >= peak) begin
        m = k;
      end
    end
    ok = m >= 4;
    if (!ok) begin
      m = 4;
    end

    previous = (m - 1 >= 4) ? d[m-1] : 0;
    num = peak - 2 * previous;
    den = 2 * (d[m] - previous);

    q = 0;
    if (den > 0) begin
      for (int i = 1; i <= 4; i++) begin
        if (8 * num >= (2 * i - 1) * den) begin
          q++;
        end
      end
    end

    crossing = (q == 4) ? m : m - 1;
    phase = (q == 4) ? 0 : q;
    onset = crossing - lead;
    if (onset < 0) begin
      onset = 0;
    end
  endfunction

  // one pass of the detector
  function automatic void detect(input int samples [SAMPLES],
                                 input int thr, input int holdoff, input int lead, input int window,
                                 input bit redetect, input bit excl_valid [4], input int excl_onset [4],
                                 input int allowed,
                                 output int count, output int trigger [4], output int onset [4],
                                 output int phase [4], output bit ok);
    int d [SAMPLES];
    int span;
    int last;
    bit excluded;
    bit timed;

    filter(samples, d);
    span = ((holdoff > 16) ? holdoff : 16) + 1;
    count = 0;
    last = -100000;
    ok = 1'b1;
    for (int j = 0; j < 4; j++) begin
      trigger[j] = -1;
      onset[j] = -1;
      phase[j] = -1;
    end

    for (int n = 0; n < SAMPLES; n++) begin
      if (count >= allowed) begin
        break;
      end
      if (d[n] <= thr) begin
        continue;
      end
      if (n - last < span) begin
        continue;
      end
      excluded = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (redetect && excl_valid[j] && excl_onset[j] <= n && n <= excl_onset[j] + window) begin
          excluded = 1'b1;
        end
      end
      if (excluded) begin
        continue;
      end
      last = n;
      trigger[count] = n;
      timing(d, n, lead, onset[count], phase[count], timed);
      ok = ok && timed;
      count++;
    end
  endfunction

endpackage

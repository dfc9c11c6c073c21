package solver_ref;

  localparam longint MAX32 = 64'sd2147483647;
  localparam longint MIN32 = -64'sd2147483648;

  typedef longint matrix_t[4][4];
  typedef longint vector_t[4];

  // which rare paths a solve went through
  typedef struct {
    int mul_saturated;
    int sub_saturated;
    int div_saturated;
    int div_negative;
    int below_floor;
    int below_ratio;
  } events_t;

  typedef struct {
    bit [3:0] keep;
    longint   amp[4];
    events_t  seen;
  } result_t;

  function automatic longint sat32(longint value);
    if (value > MAX32) return MAX32;
    if (value < MIN32) return MIN32;
    return value;
  endfunction

  events_t seen;

  function automatic longint mul(longint a, longint b);
    longint shifted;
    shifted = (a * b) >>> 24;
    if (sat32(shifted) != shifted) seen.mul_saturated++;
    return sat32(shifted);
  endfunction

  function automatic longint sub(longint a, longint b);
    if (sat32(a - b) != a - b) seen.sub_saturated++;
    return sat32(a - b);
  endfunction

  // SystemVerilog division truncates toward zero
  function automatic longint div(longint a, longint b, int fraction);
    longint quotient;
    quotient = (a <<< fraction) / b;
    if (sat32(quotient) != quotient) seen.div_saturated++;
    if (quotient < 0) seen.div_negative++;
    return sat32(quotient);
  endfunction

  function automatic result_t fit(int count, matrix_t g, vector_t c);
    result_t result;
    longint  l[4][4];
    longint  w[4][4];
    longint  d[4];
    longint  z[4];
    longint  y[4];
    longint  a[4];
    bit      kept[4];

    seen = '{default: 0};
    for (int j = 0; j < 4; j++) begin
      kept[j] = 1'b0;
      a[j] = 0;
      for (int k = 0; k < 4; k++) begin
        l[j][k] = 0;
        w[j][k] = 0;
      end
    end

    // decomposition, row by row
    for (int j = 0; j < count; j++) begin
      for (int k = 0; k < j; k++) begin
        if (!kept[k]) continue;
        w[j][k] = g[j][k];
        for (int m = 0; m < k; m++) begin
          if (kept[m]) w[j][k] = sub(w[j][k], mul(l[k][m], w[j][m]));
        end
        l[j][k] = div(w[j][k], d[k], 24);
      end
      d[j] = g[j][j];
      for (int k = 0; k < j; k++) begin
        if (kept[k]) d[j] = sub(d[j], mul(l[j][k], w[j][k]));
      end
      kept[j] = d[j] >= 1024 && 16 * d[j] >= g[j][j];
      if (d[j] < 1024) seen.below_floor++;
      else if (!kept[j]) seen.below_ratio++;
    end

    // forward substitution and scaling
    for (int j = 0; j < count; j++) begin
      if (!kept[j]) continue;
      z[j] = c[j];
      for (int k = 0; k < j; k++) begin
        if (kept[k]) z[j] = sub(z[j], mul(l[j][k], z[k]));
      end
      y[j] = div(z[j], d[j], 16);
    end

    // back substitution
    for (int j = count - 1; j >= 0; j--) begin
      if (!kept[j]) continue;
      a[j] = y[j];
      for (int k = j + 1; k < count; k++) begin
        if (kept[k]) a[j] = sub(a[j], mul(l[k][j], a[k]));
      end
    end

    for (int j = 0; j < 4; j++) begin
      result.keep[j] = kept[j];
      result.amp[j] = kept[j] ? a[j] : 0;
    end
    result.seen = seen;
    return result;
  endfunction

endpackage

package pfit_tb_pkg;
  import pfit_model::*;

  // each process that draws numbers owns a generator, so that a seed gives the same stimulus
  // in every simulator
  class random_stream;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function bit chance(real probability);
      return uniform() < probability;
    endfunction

    function real gauss();
      real sum;
      sum = 0.0;
      repeat (12) sum += uniform();
      return sum - 6.0;
    endfunction
  endclass

  // pulse shape: difference of exponentials with peak 1

  real rise_time = 2.0;
  real fall_time = 80.0;
  real shape_norm = 1.0;
  real half_time = 0.0;
  real filter_peak = 0.0;

  function automatic real shape_raw(real t);
    if (t <= 0.0) return 0.0;
    return $exp(-t / fall_time) - $exp(-t / rise_time);
  endfunction

  function automatic real shape(real t);
    return shape_raw(t) / shape_norm;
  endfunction

  // half_time is where the four-sample difference of the shape first reaches half its peak,
  // the point that the detector's constant-fraction timing measures
  function automatic void shape_init();
    real peak_time;
    real t;
    real value;
    peak_time = rise_time * fall_time / (fall_time - rise_time) * $ln(fall_time / rise_time);
    shape_norm = 1.0;
    shape_norm = shape_raw(peak_time);
    filter_peak = 0.0;
    for (t = 0.0; t < 40.0; t += 0.001) begin
      value = shape(t) - shape(t - 4.0);
      if (value > filter_peak) filter_peak = value;
    end
    for (t = 0.0; t < 40.0; t += 0.001)
      if (shape(t) - shape(t - 4.0) >= filter_peak / 2.0) begin
        half_time = t;
        break;
      end
  endfunction

  function automatic shortint clamp16(real value);
    if (value > 32767.0) return 16'sh7fff;
    if (value < -32768.0) return -16'sh8000;
    return shortint'($rtoi(value + ((value < 0.0) ? -0.5 : 0.5)));
  endfunction

  // phase p carries the shape a quarter sample p later, so its half-peak crossing is at lead + p/4
  function automatic void make_template(ref record_t t, input int phase, input int lead,
                                        input real scale);
    foreach (t[k]) t[k] = clamp16(scale * shape(real'(k) - (real'(lead) - half_time) -
                                                  real'(phase) / 4.0));
  endfunction

  // pulses are placed by the time of their half-peak crossing
  class pulse_set;
    real crossing[$];
    real amplitude[$];
    real noise;
    real baseline;

    function new();
      noise = 0.0;
      baseline = 0.0;
    endfunction

    function void add(real at, real height);
      crossing.push_back(at);
      amplitude.push_back(height);
    endfunction

    function void render(ref record_t x, input random_stream rng);
      real value;
      foreach (x[n]) begin
        value = baseline;
        foreach (crossing[i]) value += amplitude[i] * shape(real'(n) - (crossing[i] - half_time));
        if (noise > 0.0) value += noise * rng.gauss();
        x[n] = clamp16(value);
      end
    endfunction

    // every pulse found within a quarter sample of a true crossing, and every true pulse found
    function bit agrees(pfit_result result, int lead_setting);
      bit used[PULSES];
      if (result.size != crossing.size()) return 0;
      foreach (used[j]) used[j] = 0;
      foreach (crossing[i]) begin
        bit found;
        found = 0;
        for (int j = 0; j < result.size; j++) begin
          real at;
          at = real'(result.onset[j] + lead_setting) + real'(result.phase[j]) / 4.0;
          if (!used[j] && at - crossing[i] <= 0.3 && crossing[i] - at <= 0.3) begin
            used[j] = 1;
            found = 1;
            break;
          end
        end
        if (!found) return 0;
      end
      return 1;
    endfunction

    function string text();
      string s;
      s = "";
      foreach (crossing[i]) s = {s, $sformatf(" %.3f:%.0f", crossing[i], amplitude[i])};
      return s;
    endfunction
  endclass

  // four pulses that the detector can only find 2, then 1, then 1: the second and third sit
  // inside the holdoff of the one before, the fourth stands apart
  function automatic pulse_set hidden_set(random_stream rng, int holdoff_eff, real noise);
    pulse_set pulses;
    real first;
    real second;
    real third;
    pulses = new();
    pulses.noise = noise;
    first = 40.0 + 500.0 * rng.uniform();
    second = first + 14.0 + (holdoff_eff / 2 - 14) * rng.uniform();
    third = second + 14.0 + (first + holdoff_eff - 2.0 - second - 14.0) * rng.uniform();
    pulses.add(first, 3000.0 + 12000.0 * rng.uniform());
    pulses.add(second, 2000.0 + 10000.0 * rng.uniform());
    pulses.add(third, 2000.0 + 10000.0 * rng.uniform());
    pulses.add(third + holdoff_eff + 20.0 + (940.0 - third - holdoff_eff) * rng.uniform(),
               2000.0 + 10000.0 * rng.uniform());
    return pulses;
  endfunction

  // beats of a record

  typedef struct {
    bit [31:0] data;
    bit last;
    bit [7:0] user;
    bit first;
    int record;
  } beat_t;

  function automatic bit [7:0] pulse_user(int pixel);
    return {KIND_PULSE, pixel[5:0]};
  endfunction

  function automatic bit [7:0] single_user(int pixel);
    return {KIND_SINGLE, pixel[5:0]};
  endfunction

  function automatic bit [7:0] template_user(random_stream rng, int phase);
    return {KIND_TEMPLATE, 4'(rng.next()), phase[1:0]};
  endfunction

endpackage

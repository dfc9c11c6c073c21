`timescale 1ns / 1ps

module ring_update_tb;
  import pfit_pkg::*;

  localparam realtime RING_PERIOD = 50ns;
  localparam realtime RING_FIRST_EDGE = 25ns;
  localparam int HOLDOFF_ADDRESS = 2 * PIXELS;
  localparam int LEAD_ADDRESS = 2 * PIXELS + 2;
  localparam int WINDOW_ADDRESS = 2 * PIXELS + 3;
  localparam int HOLD_CYCLES = 8;
  localparam int UPDATE_SPACING = 16;
  localparam int REPEAT_CLK_CYCLES = 8;
  localparam int QUIET_RING_CYCLES = 40;
  localparam int GRADES = 2;
  localparam int CASES = 7;
  localparam int PHASE_BINS = 8;
  localparam int FAIL_LINES = 6;

  typedef struct packed {
    logic [PIXELS-1:0][15:0] thr;
    logic [9:0]              holdoff;
    logic [7:0]              lead;
    logic [7:0]              window;
  } core_copy_t;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  ring_din = '0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic [7:0]  ring_dout;
  logic [5:0]  sel_pixel = '0;
  logic [15:0] sel_thr;
  logic [9:0]  sel_holdoff;
  logic [7:0]  sel_lead;
  logic [7:0]  sel_window;

  pfit_ring dut (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ring_din   (ring_din),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_dout  (ring_dout),
    .sel_pixel  (sel_pixel),
    .sel_thr    (sel_thr),
    .sel_holdoff(sel_holdoff),
    .sel_lead   (sel_lead),
    .sel_window (sel_window)
  );

  // clocks
  // The core clock's low phase is stretched once between runs to move its
  // edges against the ring clock, whose period is a multiple of it.
  realtime clk_period = 12.5ns;
  realtime clk_stretch = 0ns;

  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  initial begin
    #3.7ns;
    forever begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period / 2);
      if (clk_stretch > 0ns) begin
        #(clk_stretch);
        clk_stretch = 0ns;
      end
    end
  end

  int ring_edges = 0;
  int clk_edges = 0;
  realtime last_ring_edge = 0ns;
  realtime last_clk_edge = 0ns;

  always @(posedge ring_clk) begin
    ring_edges++;
    last_ring_edge = $realtime;
  end

  always @(posedge clk) begin
    clk_edges++;
    last_clk_edge = $realtime;
  end

  // results
  int grade = 0;
  int current_case = 0;
  int errors = 0;
  int runs [GRADES][CASES + 1];
  int samples [GRADES][CASES + 1];
  int misses [GRADES][CASES + 1];
  int phase_hits [GRADES][PHASE_BINS];
  int phase_bin = 0;
  int latency_min [GRADES];
  int latency_max [GRADES];
  int ring_reset_copied [GRADES];

  function automatic string grade_name(int index);
    return index == 0 ? "80 MHz" : "100 MHz";
  endfunction

  function automatic realtime grade_period(int index);
    return index == 0 ? 12.5ns : 10ns;
  endfunction

  function automatic void fail(string message);
    errors++;
    misses[grade][current_case]++;
    if (misses[grade][current_case] <= FAIL_LINES) begin
      $display("BENCH FAIL [%0t] %s case %0d: %s", $realtime, grade_name(grade), current_case, message);
    end
  endfunction

  // reference
  logic [7:0] segment [SEGMENT_BYTES];
  bit         segment_known = 1'b0;
  core_copy_t reset_copy;
  core_copy_t held;
  int         last_update_edge = -1000;

  function automatic core_copy_t random_copy(core_copy_t avoid);
    core_copy_t copy;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      do copy.thr[pixel] = 16'($urandom);
      while (copy.thr[pixel] == 16'hffff || copy.thr[pixel] == avoid.thr[pixel]);
    end
    do copy.holdoff = 10'($urandom);
    while (copy.holdoff == '0 || copy.holdoff == avoid.holdoff);
    do copy.lead = 8'($urandom);
    while (copy.lead == '0 || copy.lead == avoid.lead);
    do copy.window = 8'($urandom);
    while (copy.window == '0 || copy.window == avoid.window);
    return copy;
  endfunction

  function automatic bit near(realtime a, realtime b);
    return (a - b < 0.3ns) && (b - a < 0.3ns);
  endfunction

  function automatic realtime ring_edge_from(realtime moment);
    return RING_FIRST_EDGE + RING_PERIOD * $ceil((moment - RING_FIRST_EDGE) / RING_PERIOD);
  endfunction

  function automatic realtime later(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  // Inputs change 1 ns after the rising edge of their clock.
  task automatic ring_cycle();
    @(posedge ring_clk);
    #1ns;
  endtask

  task automatic core_cycle();
    @(posedge clk);
    #1ns;
  endtask

  // ring side
  // Shifting stays off for the hold time after an update. The bytes read
  // back during a load are the previous segment's.
  task automatic load_segment(core_copy_t image);
    logic [7:0] bytes [SEGMENT_BYTES];
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      bytes[2 * pixel] = image.thr[pixel][7:0];
      bytes[2 * pixel + 1] = image.thr[pixel][15:8];
    end
    bytes[HOLDOFF_ADDRESS] = image.holdoff[7:0];
    bytes[HOLDOFF_ADDRESS + 1] = {6'b0, image.holdoff[9:8]};
    bytes[LEAD_ADDRESS] = image.lead;
    bytes[WINDOW_ADDRESS] = image.window;

    ring_cycle();
    while (ring_edges + 1 <= last_update_edge + HOLD_CYCLES) ring_cycle();
    ring_shift = 1'b1;
    for (int count = 0; count < SEGMENT_BYTES; count++) begin
      if (segment_known && ring_dout !== segment[SEGMENT_BYTES - 1 - count]) begin
        fail($sformatf("ring_dout %h before shift %0d, address %0d holds %h", ring_dout, count,
                       SEGMENT_BYTES - 1 - count, segment[SEGMENT_BYTES - 1 - count]));
      end
      ring_din = bytes[SEGMENT_BYTES - 1 - count];
      ring_cycle();
    end
    ring_shift = 1'b0;
    ring_din = '0;
    segment = bytes;
    segment_known = 1'b1;
    if (ring_dout !== segment[WINDOW_ADDRESS]) begin
      fail($sformatf("ring_dout %h after the load, address %0d holds %h", ring_dout, WINDOW_ADDRESS, segment[WINDOW_ADDRESS]));
    end
  endtask

  task automatic wait_spacing();
    while (ring_edges + 1 < last_update_edge + UPDATE_SPACING) ring_cycle();
  endtask

  // from 1 ns after a ring edge to 1 ns after the update edge
  task automatic raise_update(output realtime update_edge);
    if (ring_edges + 1 < last_update_edge + UPDATE_SPACING) begin
      $fatal(1, "BENCH FAIL updates %0d ring cycles apart", ring_edges + 1 - last_update_edge);
    end
    ring_update = 1'b1;
    ring_cycle();
    ring_update = 1'b0;
    update_edge = last_ring_edge;
    last_update_edge = ring_edges;
  endtask

  task automatic update_at(realtime planned);
    realtime actual;
    if (planned - RING_PERIOD + 1ns < $realtime) $fatal(1, "BENCH FAIL update edge %0t already passed", planned);
    #(planned - RING_PERIOD + 1ns - $realtime);
    raise_update(actual);
    if (!near(actual, planned)) $fatal(1, "BENCH FAIL update at %0t, planned at %0t", actual, planned);
  endtask

  // core side
  task automatic new_clock_phase();
    realtime width;
    realtime phase;
    realtime present;
    realtime stretch;
    width = clk_period / PHASE_BINS;
    do phase = (phase_bin + $urandom_range(999) / 1000.0) * width;
    while (near(phase, 0ns) || near(phase, clk_period) || near(phase, clk_period - 1ns) || near(phase, 1ns));
    phase_hits[grade][phase_bin]++;
    phase_bin = (phase_bin + 1) % PHASE_BINS;

    core_cycle();
    present = last_clk_edge - RING_FIRST_EDGE;
    present -= clk_period * $floor(present / clk_period);
    stretch = phase - present;
    if (stretch < 0ns) stretch += clk_period;
    clk_stretch = stretch;
    core_cycle();
    present = last_clk_edge - RING_FIRST_EDGE;
    present -= clk_period * $floor(present / clk_period);
    if (!near(present, phase) && !near(present + clk_period, phase) && !near(present, phase + clk_period)) begin
      $fatal(1, "BENCH FAIL clock phase %0t, wanted %0t", present, phase);
    end
  endtask

  function automatic bit settings_match(core_copy_t expected);
    return {sel_holdoff, sel_lead, sel_window} === {expected.holdoff, expected.lead, expected.window};
  endfunction

  function automatic void check_sample(core_copy_t expected, int pixel, string label);
    samples[grade][current_case]++;
    if (sel_thr !== expected.thr[pixel]) begin
      fail($sformatf("%s: pixel %0d threshold %h, expected %h", label, pixel, sel_thr, expected.thr[pixel]));
    end
    if (!settings_match(expected)) begin
      fail($sformatf("%s: holdoff %h lead %h window %h, expected %h %h %h", label, sel_holdoff, sel_lead, sel_window,
                     expected.holdoff, expected.lead, expected.window));
    end
  endfunction

  // Called 1 ns after a clk edge. Each sample is the pixel selected one cycle
  // before. With a stop time, only edges before it are sampled.
  task automatic sweep(core_copy_t expected, string label, int count, realtime stop = 0ns);
    int pixel;
    int stride;
    pixel = $urandom_range(PIXELS - 1);
    stride = 2 * $urandom_range(PIXELS / 2 - 1) + 1;
    sel_pixel = 6'(pixel);
    for (int n = 0; n < count; n++) begin
      if (stop > 0ns && last_clk_edge + clk_period > stop - 0.1ns) break;
      core_cycle();
      check_sample(expected, pixel, label);
      pixel = (pixel + stride) % PIXELS;
      sel_pixel = 6'(pixel);
    end
  endtask

  // every pixel, each sample either the updated or the previous copy, and
  // all of them the same one
  task automatic sweep_whole(core_copy_t updated, core_copy_t previous, string label, output bit copied);
    int pixel;
    int stride;
    int updated_samples;
    int previous_samples;
    bit is_updated;
    bit is_previous;
    updated_samples = 0;
    previous_samples = 0;
    pixel = $urandom_range(PIXELS - 1);
    stride = 2 * $urandom_range(PIXELS / 2 - 1) + 1;
    sel_pixel = 6'(pixel);
    for (int n = 0; n < PIXELS; n++) begin
      core_cycle();
      samples[grade][current_case]++;
      is_updated = sel_thr === updated.thr[pixel] && settings_match(updated);
      is_previous = sel_thr === previous.thr[pixel] && settings_match(previous);
      if (is_updated) updated_samples++;
      else if (is_previous) previous_samples++;
      else begin
        fail($sformatf("%s: pixel %0d threshold %h holdoff %h lead %h window %h, neither copy", label, pixel,
                       sel_thr, sel_holdoff, sel_lead, sel_window));
      end
      pixel = (pixel + stride) % PIXELS;
      sel_pixel = 6'(pixel);
    end
    if (updated_samples != 0 && previous_samples != 0) begin
      fail($sformatf("%s: copied in part, %0d samples updated and %0d not", label, updated_samples, previous_samples));
    end
    copied = updated_samples == PIXELS;
  endtask

  // The outputs become the reference where they differ from it. A difference
  // fails only while nothing else has, as after a failure the core copy is
  // no longer known.
  task automatic take_core_copy();
    core_copy_t observed;
    sel_pixel = '0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      core_cycle();
      observed.thr[pixel] = sel_thr;
      {observed.holdoff, observed.lead, observed.window} = {sel_holdoff, sel_lead, sel_window};
      sel_pixel = 6'(pixel + 1);
    end
    if (observed !== held) begin
      if (errors == 0) fail("core copy changed since it was last checked");
      held = observed;
    end
  endtask

  // the controller's repeat after a core reset, and the copy after it
  task automatic repeat_after_reset(realtime rise, realtime update_edge, core_copy_t image, string label);
    realtime repeat_edge;
    repeat_edge = later(rise + REPEAT_CLK_CYCLES * clk_period, update_edge + UPDATE_SPACING * RING_PERIOD);
    repeat_edge = ring_edge_from(later(repeat_edge, $realtime + RING_PERIOD));
    fork
      update_at(repeat_edge);
      sweep(reset_copy, {label, ", before the repeat"}, 1000, repeat_edge);
    join
    repeat (HOLD_CYCLES) ring_cycle();
    core_cycle();
    sweep(image, {label, ", after the repeat"}, PIXELS);
    held = image;
  endtask

  // runs

  // case 1
  // rst_n falls at any point of the clk cycle, as an asynchronous assertion
  // does, but never within 0.3 ns of a clock edge.
  task automatic reset_after_update(int delay, int low_cycles);
    core_copy_t image;
    realtime update_edge;
    realtime first_clk_edge;
    realtime offset;
    realtime rise;
    current_case = 1;
    runs[grade][current_case]++;
    new_clock_phase();
    image = random_copy(held);
    load_segment(image);
    wait_spacing();
    raise_update(update_edge);

    first_clk_edge = last_clk_edge - update_edge;
    while (first_clk_edge <= 0ns) first_clk_edge += clk_period;
    do offset = 1ns + $urandom_range(int'((clk_period - 1.3ns) * 1000)) * 1ps;
    while (near(offset, first_clk_edge));
    #(update_edge + delay * clk_period + offset - $realtime);
    rst_n = 1'b0;
    repeat (low_cycles) core_cycle();
    rst_n = 1'b1;
    rise = $realtime;
    held = reset_copy;
    repeat_after_reset(rise, update_edge, image,
                       $sformatf("reset %.2f ns after the update for %0d cycles", delay * clk_period + offset, low_cycles));
  endtask

  // case 2
  task automatic update_in_reset();
    core_copy_t image;
    realtime update_edge;
    realtime fall;
    realtime rise;
    int position;
    current_case = 2;
    runs[grade][current_case]++;
    new_clock_phase();
    image = random_copy(held);
    load_segment(image);
    wait_spacing();
    position = $urandom_range(17, 1);
    fork
      begin
        repeat (position - 1) ring_cycle();
        raise_update(update_edge);
      end
      begin
        core_cycle();
        rst_n = 1'b0;
        fall = $realtime;
        while (last_clk_edge + 1ns < fall + 19 * RING_PERIOD) core_cycle();
        rst_n = 1'b1;
        rise = $realtime;
      end
    join
    held = reset_copy;
    repeat_after_reset(rise, update_edge, image, $sformatf("update at ring edge %0d of the reset", position));
  endtask

  // case 3
  // One pixel is watched from the update edge until its copy shows, then a
  // few more pixels, all within the hold time. The next load starts when the
  // hold time ends, and the copy must stay as it is meanwhile.
  task automatic plain_updates(int count);
    core_copy_t image;
    core_copy_t next;
    realtime update_edge;
    int watched;
    int edges_before;
    int latency;
    current_case = 3;
    core_cycle();
    take_core_copy();
    image = random_copy(held);
    load_segment(image);
    for (int run = 0; run < count; run++) begin
      runs[grade][current_case]++;
      new_clock_phase();
      watched = $urandom_range(PIXELS - 1);
      sel_pixel = 6'(watched);
      core_cycle();
      ring_cycle();
      wait_spacing();
      raise_update(update_edge);
      edges_before = clk_edges - (last_clk_edge > update_edge ? 1 : 0);

      latency = 0;
      while (latency == 0) begin
        if (last_clk_edge + clk_period > update_edge + HOLD_CYCLES * RING_PERIOD) begin
          fail($sformatf("pixel %0d not copied within the hold time", watched));
          break;
        end
        core_cycle();
        samples[grade][current_case]++;
        if (sel_thr === image.thr[watched]) begin
          latency = clk_edges - edges_before;
          if (!settings_match(image)) fail("threshold and settings copied in different cycles");
        end else if (sel_thr !== held.thr[watched] || !settings_match(held)) begin
          fail($sformatf("pixel %0d threshold %h before its copy, held %h", watched, sel_thr, held.thr[watched]));
        end
      end
      if (latency > 0) begin
        if (latency_min[grade] == 0 || latency < latency_min[grade]) latency_min[grade] = latency;
        if (latency > latency_max[grade]) latency_max[grade] = latency;
      end
      sweep(image, "within the hold time", 12);

      next = random_copy(image);
      fork
        load_segment(next);
        begin
          core_cycle();
          sweep(image, "while the next segment is shifted in", PIXELS);
        end
      join
      held = image;
      image = next;
    end
  endtask

  // case 4
  task automatic update_in_reset_alone();
    core_copy_t image;
    realtime update_edge;
    realtime fall;
    realtime rise;
    int low_cycles;
    int position;
    current_case = 4;
    runs[grade][current_case]++;
    new_clock_phase();
    image = random_copy(held);
    load_segment(image);
    wait_spacing();
    low_cycles = $urandom_range(30, 6);
    position = $urandom_range(low_cycles, 1);
    fork
      begin
        repeat (position - 1) ring_cycle();
        raise_update(update_edge);
      end
      begin
        core_cycle();
        rst_n = 1'b0;
        fall = $realtime;
        while (last_clk_edge + 1ns < fall + low_cycles * RING_PERIOD) core_cycle();
        rst_n = 1'b1;
        rise = $realtime;
      end
    join
    held = reset_copy;
    sweep(reset_copy, $sformatf("update at ring edge %0d of %0d in the reset, no repeat", position, low_cycles), 1000,
          rise + QUIET_RING_CYCLES * RING_PERIOD);
    repeat_after_reset(rise, update_edge, image, "late repeat");
  endtask

  // case 6
  // The update edge follows the release by less than a clk cycle.
  task automatic update_after_release();
    core_copy_t image;
    realtime update_edge;
    realtime rise;
    realtime planned;
    int low_cycles;
    current_case = 6;
    runs[grade][current_case]++;
    new_clock_phase();
    image = random_copy(held);
    load_segment(image);
    wait_spacing();
    low_cycles = $urandom_range(12, 3);
    planned = last_ring_edge + low_cycles * RING_PERIOD;
    fork
      begin
        repeat (low_cycles - 1) ring_cycle();
        raise_update(update_edge);
      end
      begin
        core_cycle();
        rst_n = 1'b0;
        while (last_clk_edge + clk_period + 1ns < planned) core_cycle();
        rst_n = 1'b1;
        rise = $realtime;
      end
    join
    if (update_edge < rise || update_edge > rise + clk_period) begin
      $fatal(1, "BENCH FAIL update edge %0t, release %0t", update_edge, rise);
    end
    held = reset_copy;
    repeat (HOLD_CYCLES) ring_cycle();
    core_cycle();
    sweep(image, $sformatf("update %.2f ns after the release", update_edge - rise), PIXELS);
    held = image;
  endtask

  // case 7
  task automatic ring_reset_after_update(int delay);
    core_copy_t image;
    realtime update_edge;
    bit copied;
    string label;
    current_case = 7;
    runs[grade][current_case]++;
    label = $sformatf("ring reset %0d ring cycles after the update", delay);
    new_clock_phase();
    take_core_copy();
    image = random_copy(held);
    load_segment(image);
    wait_spacing();
    raise_update(update_edge);
    repeat (delay) ring_cycle();
    ring_rst_n = 1'b0;
    repeat (4) ring_cycle();
    ring_rst_n = 1'b1;
    while (ring_edges < last_update_edge + HOLD_CYCLES + 2) ring_cycle();
    core_cycle();
    sweep_whole(image, held, label, copied);
    if (delay >= 4 && !copied) fail({label, ": not copied"});
    if (copied) ring_reset_copied[grade]++;

    repeat (2) ring_cycle();
    wait_spacing();
    raise_update(update_edge);
    repeat (HOLD_CYCLES) ring_cycle();
    core_cycle();
    sweep(image, {label, ", update after it"}, PIXELS);
    held = image;
  endtask

  function automatic void summary(int index, int case_number, string title, string detail);
    $display("ring_update: %s, case %0d (%s): %0d runs, %0d samples%s, %0d failures", grade_name(index), case_number, title,
             runs[index][case_number], samples[index][case_number], detail, misses[index][case_number]);
  endfunction

  initial begin
    int bins_hit;
    reset_copy = '0;
    for (int pixel = 0; pixel < PIXELS; pixel++) reset_copy.thr[pixel] = 16'hffff;
    held = reset_copy;

    // power-up reset of both domains
    repeat (4) ring_cycle();
    ring_rst_n = 1'b1;
    core_cycle();
    rst_n = 1'b1;

    for (grade = 0; grade < GRADES; grade++) begin
      core_cycle();
      clk_period = grade_period(grade);
      repeat (4) core_cycle();
      current_case = 3;
      sweep(held, "before the first update", PIXELS);

      plain_updates(6);
      // The longest reset brings the repeat closest to the release.
      for (int delay = 0; delay <= 12; delay++) begin
        reset_after_update(delay, 40);
        reset_after_update(delay, $urandom_range(39, 4));
      end
      repeat (6) update_in_reset();
      repeat (4) update_in_reset_alone();
      repeat (4) update_after_release();
      for (int delay = 0; delay < 8; delay++) ring_reset_after_update(delay);

      current_case = 5;
      bins_hit = 0;
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        runs[grade][5] += phase_hits[grade][bin];
        if (phase_hits[grade][bin] != 0) bins_hit++;
      end
      if (bins_hit != PHASE_BINS) fail($sformatf("clk phases in %0d of %0d bins", bins_hit, PHASE_BINS));
    end

    for (int index = 0; index < GRADES; index++) begin
      summary(index, 1, "core reset within 13 clk cycles after an update, then the repeat", "");
      summary(index, 2, "update while the core is in reset, then the repeat", "");
      summary(index, 3, "update without reset",
              $sformatf(", copy seen %0d to %0d clk edges after the update edge", latency_min[index], latency_max[index]));
      summary(index, 4, "update while the core is in reset, no repeat", "");
      $display("ring_update: %s, case 5 (clock phases): %0d runs over %0d bins of %.3f ns, %0d failures", grade_name(index),
               runs[index][5], PHASE_BINS, grade_period(index) / PHASE_BINS, misses[index][5]);
      summary(index, 6, "update edge just after the core reset's release", "");
      summary(index, 7, "ring reset after an update",
              $sformatf(", %0d of 8 copied before the next update", ring_reset_copied[index]));
    end

    if (errors != 0) $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule

`timescale 1ns / 1ps

module top_smoke_tb;

  localparam real CLK_HALF = 6.25;
  localparam real RING_HALF = 25.0;
  localparam int THRESHOLD = 1000;
  localparam int HOLDOFF = 32;
  localparam int LEAD = 5;
  localparam int WINDOW = 8;
  localparam real TEMPLATE_SCALE = 16384.0;
  localparam int FIT_LIMIT = 1024;
  localparam int FOUR_LIMIT = 8192;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tready;

  logic [63:0] evt_data;
  logic        evt_valid;
  logic        evt_ready = 1'b1;

  logic [95:0] trace_in_data = '0;
  logic        trace_in_valid = 1'b0;
  logic [95:0] trace_out_data;
  logic        trace_out_valid;

  logic [7:0]  ring_din = '0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic [7:0]  ring_dout;

  logic [7:0]  scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  pfit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .trace_in_data  (trace_in_data),
    .trace_in_valid (trace_in_valid),
    .trace_out_data (trace_out_data),
    .trace_out_valid(trace_out_valid),
    .ring_din       (ring_din),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_dout      (ring_dout),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Inputs change 1 ns after the rising edge and outputs are sampled at the
  // falling edge, so that no simulator can order the two the other way.
  int unsigned cycle = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pulse shape, peak 1 at 6.3 samples and half peak at 1.13 samples after its start
  function automatic real shape(input real t);
    if (t <= 0.0) begin
      return 0.0;
    end
    return ($exp(-t / 40.0) - $exp(-t / 2.0)) / 0.8114;
  endfunction

  function automatic int clamp16(input real value);
    int rounded;
    rounded = $rtoi(value + ((value >= 0.0) ? 0.5 : -0.5));
    if (rounded > 32767) begin
      return 32767;
    end
    if (rounded < -32768) begin
      return -32768;
    end
    return rounded;
  endfunction

  // records
  int samples [1024];

  task automatic make_template(input int phase);
    for (int k = 0; k < 1024; k++) begin
      samples[k] = clamp16(TEMPLATE_SCALE * shape(real'(k) - 4.0 - real'(phase) / 4.0));
    end
  endtask

  task automatic clear_record();
    for (int n = 0; n < 1024; n++) begin
      samples[n] = $urandom_range(6) - 3;
    end
  endtask

  task automatic add_pulse(input real amplitude, input real start);
    for (int n = 0; n < 1024; n++) begin
      samples[n] = clamp16(real'(samples[n]) + amplitude * TEMPLATE_SCALE * shape(real'(n) - start));
    end
  endtask

  int unsigned last_beat_cycle [$];
  int          pulse_records = 0;

  task automatic send_record(input logic [7:0] user, input int beats, input bit counted);
    int b;
    bit taken;
    b = 0;
    while (b < beats) begin
      s_axis_tdata = {samples[(2 * b + 1) % 1024][15:0], samples[(2 * b) % 1024][15:0]};
      s_axis_tuser = user;
      s_axis_tlast = (b == beats - 1);
      s_axis_tvalid = 1'b1;
      @(negedge clk);
      taken = s_axis_tready;
      if (taken && counted && b == beats - 1) begin
        last_beat_cycle.push_back(cycle);
        pulse_records++;
      end
      @(posedge clk);
      #1;
      if (taken) begin
        b++;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // events
  int          events = 0;
  int          records_done = 0;
  int unsigned previous_last_event = 0;
  int unsigned fit_cycles [$];

  always @(negedge clk) begin
    if (rst_n && evt_valid && evt_ready) begin
      events++;
      $display("event %0d cycle %0d: pixel %0d onset %0d phase %0d last %0d empty %0d amplitude %0d (%f) energy %0d",
               events, cycle, evt_data[63:58], evt_data[57:48], evt_data[47:46], evt_data[45], evt_data[44],
               $signed(evt_data[43:24]), real'($signed(evt_data[43:24])) / 65536.0, evt_data[23:0]);
      if (evt_data[45]) begin
        int unsigned from;
        from = last_beat_cycle.pop_front();
        if (previous_last_event > from) begin
          from = previous_last_event;
        end
        fit_cycles.push_back(cycle - from);
        $display("record %0d fit time %0d cycles", records_done, cycle - from);
        previous_last_event = cycle;
        records_done++;
      end
    end
  end

  // pass-through
  logic [95:0] trace_history [2];
  logic        valid_history [2];
  int          trace_checks = 0;

  always @(negedge clk) begin
    if (rst_n && cycle > 20) begin
      if (trace_out_data !== trace_history[1] || trace_out_valid !== valid_history[1]) begin
        $error("pass-through mismatch at cycle %0d", cycle);
        errors++;
      end
      trace_checks++;
    end
    trace_history[1] = trace_history[0];
    valid_history[1] = valid_history[0];
    trace_history[0] = trace_in_data;
    valid_history[0] = trace_in_valid;
  end

  always @(posedge clk) begin
    #1;
    trace_in_data = {$urandom, $urandom, $urandom};
    trace_in_valid = $urandom_range(1);
  end

  // ring
  logic [7:0] segment_image [132];

  task automatic ring_load();
    for (int p = 0; p < 64; p++) begin
      segment_image[2 * p] = THRESHOLD[7:0];
      segment_image[2 * p + 1] = THRESHOLD[15:8];
    end
    segment_image[128] = HOLDOFF[7:0];
    segment_image[129] = {6'b0, HOLDOFF[9:8]};
    segment_image[130] = LEAD[7:0];
    segment_image[131] = WINDOW[7:0];

    for (int i = 131; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_din = segment_image[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    if (ring_dout !== segment_image[131]) begin
      $error("ring_dout %h, expected %h", ring_dout, segment_image[131]);
      errors++;
    end

    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (16) @(negedge ring_clk);
    if (dut.u_ring.thr[5] !== THRESHOLD[15:0] || dut.u_ring.window !== WINDOW[7:0]) begin
      $error("core copy not loaded");
      errors++;
    end
  endtask

  initial begin
    int single_fit;
    int four_fit;

    // a falling edge, so the asynchronous resets act before the first clock
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    ring_load();
    $display("ring loaded at cycle %0d", cycle);

    // a pulse record before any template is discarded
    clear_record();
    add_pulse(0.5, 300.0);
    send_record(8'h01, 512, 1'b0);

    for (int p = 0; p < 4; p++) begin
      make_template(p);
      send_record({2'b01, 4'b0000, 2'(p)}, 512, 1'b0);
    end
    $display("templates loaded at cycle %0d", cycle);

    // single pulse
    clear_record();
    add_pulse(0.5, 200.25);
    send_record(8'h03, 512, 1'b1);
    wait (records_done == 1);
    single_fit = fit_cycles[0];

    // short and unknown records are discarded
    send_record(8'h04, 100, 1'b0);
    send_record(8'hc4, 512, 1'b0);

    // pile-up: the second pulse lies inside the holdoff of the first
    clear_record();
    add_pulse(0.6, 100.5);
    add_pulse(0.3, 128.0);
    send_record(8'h05, 512, 1'b1);

    // nothing above threshold
    clear_record();
    send_record(8'h07, 512, 1'b1);

    // four separate pulses, with backpressure on the events
    clear_record();
    add_pulse(0.4, 100.0);
    add_pulse(0.3, 300.75);
    add_pulse(0.5, 500.5);
    add_pulse(0.2, 700.25);
    send_record(8'h09, 512, 1'b1);
    fork
      begin
        repeat (3000) begin
          @(posedge clk);
          #1;
          evt_ready = $urandom_range(1);
        end
        evt_ready = 1'b1;
      end
    join_none

    // four pulses found two, then one, then one: the second and third lie in
    // the holdoff of the first, and the third also in that of the second
    wait (records_done == pulse_records);
    clear_record();
    add_pulse(0.5, 100.0);
    add_pulse(0.4, 112.0);
    add_pulse(0.3, 125.0);
    add_pulse(0.5, 300.0);
    send_record(8'h0e, 512, 1'b1);
    wait (records_done == pulse_records);
    four_fit = fit_cycles[pulse_records - 1];

    // back-to-back single pulses
    for (int r = 0; r < 3; r++) begin
      clear_record();
      add_pulse(0.25 + 0.1 * r, 400.0 + 3.5 * r);
      send_record(8'(10 + r), 512, 1'b1);
    end

    wait (records_done == pulse_records);
    repeat (50) @(posedge clk);

    if (events < pulse_records) begin
      $error("only %0d events for %0d records", events, pulse_records);
      errors++;
    end
    if (trace_checks < 1000) begin
      $error("pass-through checked only %0d times", trace_checks);
      errors++;
    end
    if (single_fit > FIT_LIMIT) begin
      $error("single-pulse fit time %0d cycles over %0d", single_fit, FIT_LIMIT);
      errors++;
    end
    if (four_fit > FOUR_LIMIT) begin
      $error("four-pulse fit time %0d cycles over %0d", four_fit, FOUR_LIMIT);
      errors++;
    end

    $display("single-pulse fit time %0d cycles, four pulses over three iterations %0d cycles", single_fit, four_fit);
    $display("pass-through checked over %0d cycles", trace_checks);
    $display("%0d records, %0d events, %0d errors", records_done, events, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #(40ms);
    $error("timeout");
    $finish;
  end

endmodule

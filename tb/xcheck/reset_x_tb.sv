`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 12.5ns;
  localparam realtime RING_PERIOD = 50ns;
  localparam int RESET_RING_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int SEGMENT = 132;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [7:0]  s_axis_tuser = '0;
  wire         s_axis_tready;

  wire  [63:0] evt_data;
  wire         evt_valid;
  logic        evt_ready = 1'b0;

  logic [95:0] trace_in_data = '0;
  logic        trace_in_valid = 1'b0;
  wire  [95:0] trace_out_data;
  wire         trace_out_valid;

  logic [7:0]  ring_din = '0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  wire  [7:0]  ring_dout;

  wire  [7:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3ns;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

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
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int  errors;
  int  edges_after_release;
  bit  released;
  bit  judging;
  bit  ring_known;
  int  samples;
  int  valid_samples;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL [%0t] %s", $realtime, message);
  endfunction

  // Control outputs are s_axis_tready, evt_valid and trace_out_valid. evt_data and
  // trace_out_data may be unknown while their valid is low, and scan_out carries
  // register contents. ring_dout is the last byte of a segment that has no reset,
  // so it is judged only once a whole segment has been shifted in.
  function automatic void check_outputs();
    if (!judging) return;
    samples++;
    if ($isunknown({s_axis_tready, evt_valid, trace_out_valid}))
      fail($sformatf("unknown control output: s_axis_tready %b evt_valid %b trace_out_valid %b",
                     s_axis_tready, evt_valid, trace_out_valid));
    if (evt_valid === 1'b1 && $isunknown(evt_data))
      fail($sformatf("evt_data %h with evt_valid high", evt_data));
    if (trace_out_valid === 1'b1) begin
      valid_samples++;
      if ($isunknown(trace_out_data))
        fail($sformatf("trace_out_data %h with trace_out_valid high", trace_out_data));
    end
    if (ring_known && $isunknown(ring_dout))
      fail($sformatf("ring_dout %h after a full segment was shifted in", ring_dout));
  endfunction

  always @(posedge clk) begin
    if (released) begin
      edges_after_release++;
      if (edges_after_release == 2) judging = 1;
    end
    check_outputs();
  end

  always @(negedge clk) check_outputs();

  always @(s_axis_tready, evt_valid, trace_out_valid, ring_dout) check_outputs();

  // both resets from an unknown start, low together for four cycles of the slower clock
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #0.5ns;
    if (!$isunknown({s_axis_tready, evt_valid, trace_out_valid}))
      fail($sformatf("control outputs %b %b %b known before any reset: the run does not start from X",
                     s_axis_tready, evt_valid, trace_out_valid));
    #0.5ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1;
    $display("[%0t] resets released", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("[%0t] %0d idle cycles after the release, ring_dout %h", $realtime, IDLE_CYCLES,
             ring_dout);

    // a known segment through the ring, and raw-trace words, with events taken
    evt_ready = 1'b1;
    fork
      begin
        for (int i = 0; i < SEGMENT; i++) begin
          @(posedge ring_clk);
          #(RING_PERIOD / 4);
          ring_shift = 1'b1;
          ring_din = 8'(i * 37 + 5);
        end
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_shift = 1'b0;
        ring_known = 1;
        repeat (8) @(posedge ring_clk);
      end
      begin
        for (int i = 0; i < 64; i++) begin
          @(posedge clk);
          #(CLK_PERIOD / 4);
          trace_in_valid = i % 3 != 2;
          trace_in_data = {3{32'h9e37_79b1 * 32'(i + 1)}};
        end
        @(posedge clk);
        #(CLK_PERIOD / 4);
        trace_in_valid = 1'b0;
      end
    join
    repeat (16) @(posedge clk);

    $display("%0d samples of the outputs, %0d with trace_out_valid high, %0d errors",
             samples, valid_samples, errors);
    if (valid_samples == 0) fail("trace_out_valid never rose");
    if (errors != 0) $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule

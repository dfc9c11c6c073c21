module detect_start (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,
  input  logic        evt_ready,
  input  logic [95:0] trace_in_data,
  input  logic        trace_in_valid,
  input  logic [7:0]  ring_din,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in
);

  logic        s_axis_tready;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic [95:0] trace_out_data;
  logic        trace_out_valid;
  logic [7:0]  ring_dout;
  logic [7:0]  scan_out;

  pfit dut (.*);

  clock_toggle u_clock (.clk(clk));

  // functional mode
  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
  end

  // power-up with the core reset low until the clock starts
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the detector never sees a start while a result is on its way out
  always_comb begin
    if (dut.core_rst_n) begin
      assert (!(dut.u_detect.start && dut.u_detect.quarter_valid));
    end
  end

  // induction lemmas on the detector
  // flow holds the trigger pipeline by age in cycles after the holdoff
  // decision, 0 to 12
  logic [12:0] flow;
  logic        feeding;
  logic        groups;

  assign flow = {dut.u_detect.quarter_valid, dut.u_detect.fraction_valid, dut.u_detect.result_valid,
                 dut.u_detect.step[4], dut.u_detect.step[3], dut.u_detect.step[2], dut.u_detect.step[1],
                 dut.u_detect.tail_valid[4], dut.u_detect.tail_valid[3], dut.u_detect.tail_valid[2],
                 dut.u_detect.tail_valid[1], dut.u_detect.trigger_valid, |dut.u_detect.stage3_candidate};
  assign feeding = dut.u_mac.detect_mode
                   && (dut.u_mac.issue_run || dut.rec_rd_en || dut.res_rd_en || (dut.u_mac.stage_valid != '0));
  assign groups = dut.det_valid || dut.u_detect.stage1_valid || dut.u_detect.stage2_valid;

  always_comb begin
    if (started && dut.core_rst_n) begin
      // a pass start
      if (dut.det_start) begin
        assert (dut.pass_start && dut.u_seq.det_wait);
      end
      if (dut.u_seq.det_wait) begin
        assert (dut.u_seq.state == 4'd3);
      end

      // groups reach the detector only in a detect pass, in order, and the
      // last one, 255, is followed by none
      assert (dut.det_index == dut.u_mac.stage_index[6]);
      assert (dut.det_valid == (dut.u_mac.stage_valid[6] && dut.u_mac.detect_mode));
      if (dut.u_detect.stage1_valid) begin
        if (dut.det_valid) begin
          assert ((dut.u_detect.stage1_index != 8'd255) && (dut.det_index == dut.u_detect.stage1_index + 8'd1));
        end else begin
          assert ((dut.u_detect.stage1_index == 8'd255) && !feeding);
        end
      end else if (dut.det_valid) begin
        assert (dut.det_index == 8'd0);
      end
      if (dut.u_detect.stage2_valid) begin
        if (dut.u_detect.stage1_valid) begin
          assert ((dut.u_detect.stage2_index != 8'd255)
                  && (dut.u_detect.stage1_index == dut.u_detect.stage2_index + 8'd1));
        end else begin
          assert ((dut.u_detect.stage2_index == 8'd255) && !dut.det_valid && !feeding);
        end
      end else if (dut.u_detect.stage1_valid) begin
        assert (dut.u_detect.stage1_index == 8'd0);
      end

      // the detector is done only after the last group, and its pipeline
      // empties before done
      assert (dut.u_detect.done_count <= 4'd13);
      if (feeding || groups) begin
        assert (dut.u_seq.det_wait && (dut.u_detect.done_count == '0) && !dut.det_done);
      end
      if (dut.u_detect.stage3_last) begin
        assert (dut.u_seq.det_wait && (dut.u_detect.done_count == '0) && !dut.det_done && !groups && !feeding);
      end
      if (dut.u_detect.done_count != '0) begin
        assert (dut.u_seq.det_wait && !groups && !feeding && !dut.u_detect.stage3_last);
        assert ((flow & ((13'd1 << (4'd14 - dut.u_detect.done_count)) - 13'd1)) == '0);
      end
      if (dut.det_done) begin
        assert (dut.u_seq.det_wait && !groups && !feeding && !dut.u_detect.stage3_last && (flow == '0));
      end

      // and the sequencer waits for it
      if (!dut.u_seq.det_wait) begin
        assert (!feeding && !groups && !dut.u_detect.stage3_last && (flow == '0));
        assert ((dut.u_detect.done_count == '0) && !dut.det_done);
      end
    end
  end

  `include "pass_lemmas.svh"

endmodule

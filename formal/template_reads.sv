module template_reads (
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

  // template reads only while a record is held, in this cycle and the one
  // before
  logic [1:0] rec_full_before;

  always_ff @(posedge clk) begin
    rec_full_before <= dut.rec_full;
  end

  always_comb begin
    if (started && (dut.tmpl_rd_en != '0)) begin
      assert (dut.rec_full != 2'b00);
      assert (rec_full_before != 2'b00);
    end
  end

  // induction lemmas: the sequencer holds a record from leaving idle (state
  // 0) to its release
  always_comb begin
    if (started && dut.core_rst_n) begin
      if (dut.u_seq.state != 4'd0) begin
        assert (dut.rec_full[dut.u_seq.record_buf]);
      end
      if (dut.rec_release) begin
        assert (dut.u_seq.state == 4'd0);
      end
      assert (dut.u_ingest.release_buf == (dut.u_seq.record_buf ^ dut.rec_release));
    end
  end

  `include "pass_lemmas.svh"

endmodule

module ingest_stale
  import pfit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,
  input  logic [15:0] sel_thr,
  input  logic [9:0]  sel_holdoff,
  input  logic [7:0]  sel_lead,
  input  logic [7:0]  sel_window,
  input  logic        rec_release
);

  // the unit as written and the mutant, on the same inputs
  pfit_ingest u_original (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser), .s_axis_tready(),
    .rec_wr_en(), .rec_wr_buf(), .rec_wr_beat(), .rec_wr_data(),
    .tmpl_wr_en(), .tmpl_wr_phase(), .tmpl_wr_beat(), .tmpl_wr_data(),
    .sel_pixel(), .sel_thr(sel_thr), .sel_holdoff(sel_holdoff), .sel_lead(sel_lead), .sel_window(sel_window),
    .rec_full(), .rec_pixel(), .rec_thr(), .rec_holdoff(), .rec_lead(), .rec_window(),
    .rec_release(rec_release)
  );

  pfit_ingest_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser), .s_axis_tready(),
    .rec_wr_en(), .rec_wr_buf(), .rec_wr_beat(), .rec_wr_data(),
    .tmpl_wr_en(), .tmpl_wr_phase(), .tmpl_wr_beat(), .tmpl_wr_data(),
    .sel_pixel(), .sel_thr(sel_thr), .sel_holdoff(sel_holdoff), .sel_lead(sel_lead), .sel_window(sel_window),
    .rec_full(), .rec_pixel(), .rec_thr(), .rec_holdoff(), .rec_lead(), .rec_window(),
    .rec_release(rec_release)
  );

  clock_toggle u_clock (.clk(clk));

  // every register of the unit but tmpl_wr_en, whose output alone differs
  `define INGEST_STATE(u) { \
    u.beat_take, u.beat_data, u.beat_last, u.beat_user, u.ready, u.active, u.mode, \
    u.beat_index, u.overrun, u.template_phase, u.phase_valid, u.rec_wr_en, u.rec_wr_buf, \
    u.rec_wr_beat, u.rec_wr_data, u.tmpl_wr_phase, u.tmpl_wr_beat, u.tmpl_wr_data, \
    u.rec_full, u.write_buf, u.release_buf, u.capture_select, u.capture_meta, u.sel_pixel, \
    u.rec_pixel, u.rec_thr, u.rec_holdoff, u.rec_lead, u.rec_window }

  // one template word, any phase and beat, held for the whole run
  logic [1:0] watch_phase;
  logic [8:0] watch_beat;

  always_ff @(posedge clk) begin
    watch_phase <= watch_phase;
    watch_beat <= watch_beat;
  end

  // The word is stale from a write that only the mutant makes until a write
  // that both make. A reset clears the valid flags but not the bank, so the
  // stale flag has no reset.
  logic mutant_write;
  logic both_write;
  logic this_write;
  logic stale = 1'b0;

  assign mutant_write = u_mutant.tmpl_wr_en && !u_original.tmpl_wr_en;
  assign both_write = u_mutant.tmpl_wr_en && u_original.tmpl_wr_en;
  assign this_write = both_write && (u_original.tmpl_wr_phase == watch_phase) && (u_original.tmpl_wr_beat == watch_beat);

  always_ff @(posedge clk) begin
    if ((u_original.tmpl_wr_phase == watch_phase) && (u_original.tmpl_wr_beat == watch_beat)) begin
      if (both_write) begin
        stale <= 1'b0;
      end else if (mutant_write) begin
        stale <= 1'b1;
      end
    end
  end

  // power-up: one start state for both, reset low
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (`INGEST_STATE(u_original) == `INGEST_STATE(u_mutant));
      assume (!rst_n);
    end
  end

  always_comb begin
    // the mutant writes more, never less or elsewhere
    assert (`INGEST_STATE(u_original) == `INGEST_STATE(u_mutant));
    assert (!(u_original.tmpl_wr_en && !u_mutant.tmpl_wr_en));

    // while the word is stale no pulse record is held or taken in (modes 1
    // and 2 are MODE_PULSE and MODE_TEMPLATE, which the harness cannot name)
    if (stale) begin
      assert (u_original.rec_full == 2'b00);
      assert (!(u_original.active && (u_original.mode == 2'd1)));
    end

    // induction lemmas: between records the index is zero, a template record
    // voids its phase and holds no pulse record, and one of the watched phase
    // has rewritten every beat below its index
    assert (u_original.mode != 2'd3);
    if (!u_original.active) begin
      assert ((u_original.beat_index == '0) && !u_original.overrun);
    end
    if (u_original.active && (u_original.mode == 2'd2)) begin
      assert (!u_original.phase_valid[u_original.template_phase]);
      assert (u_original.rec_full == 2'b00);
    end
    if (stale) begin
      assert (!u_original.phase_valid[watch_phase] || this_write);
    end
    if (stale && u_original.active && (u_original.mode == 2'd2) && (u_original.template_phase == watch_phase)
        && !u_original.overrun) begin
      assert ((watch_beat >= u_original.beat_index) || this_write);
    end
  end

endmodule

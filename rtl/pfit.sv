module pfit
  import pfit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,

  input  logic [95:0] trace_in_data,
  input  logic        trace_in_valid,
  output logic [95:0] trace_out_data,
  output logic        trace_out_valid,

  input  logic [7:0]  ring_din,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic [7:0]  ring_dout,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                  core_rst_n;
  logic                  ring_domain_rst_n;

  logic                  rec_wr_en;
  logic                  rec_wr_buf;
  logic [8:0]            rec_wr_beat;
  logic [31:0]           rec_wr_data;
  logic                  rec_rd_en;
  logic [8:0]            rec_rd_addr;
  logic [63:0]           rec_rd_data;

  logic                  tmpl_wr_en;
  logic [1:0]            tmpl_wr_phase;
  logic [8:0]            tmpl_wr_beat;
  logic [31:0]           tmpl_wr_data;
  logic [3:0]            tmpl_rd_en;
  logic [3:0][8:0]       tmpl_rd_addr;
  logic [3:0][31:0]      tmpl_rd_data;

  logic                  res_wr_en;
  logic [7:0]            res_wr_addr;
  logic [63:0]           res_wr_data;
  logic                  res_rd_en;
  logic [7:0]            res_rd_addr;
  logic [63:0]           res_rd_data;

  logic [5:0]            sel_pixel;
  logic [15:0]           sel_thr;
  logic [9:0]            sel_holdoff;
  logic [7:0]            sel_lead;
  logic [7:0]            sel_window;

  logic [1:0]            rec_full;
  logic [1:0][5:0]       rec_pixel;
  logic [1:0][15:0]      rec_thr;
  logic [1:0][9:0]       rec_holdoff;
  logic [1:0][7:0]       rec_lead;
  logic [1:0][7:0]       rec_window;
  logic [1:0]            rec_single;
  logic                  rec_release;

  logic                  pass_start;
  pass_cmd_t             pass_cmd;
  logic                  pass_done;
  logic signed [31:0]    sum_a;
  logic signed [31:0]    sum_b;
  logic [40:0]           energy;

  logic                  det_valid;
  logic [7:0]            det_index;
  logic [3:0][15:0]      det_sample;
  logic [15:0]           det_thr;
  logic [9:0]            det_holdoff;
  logic [7:0]            det_lead;
  logic [7:0]            det_window;
  logic                  det_start;
  logic [2:0]            det_allowed;
  logic                  det_redetect;
  logic [3:0]            excl_valid;
  logic [3:0][9:0]       excl_onset;
  logic                  found_valid;
  logic [9:0]            found_onset;
  logic [1:0]            found_phase;
  logic                  det_done;

  logic                  solve_start;
  logic [2:0]            solve_count;
  logic [3:0][3:0][31:0] solve_g;
  logic [3:0][31:0]      solve_c;
  logic                  solve_done;
  logic [3:0]            solve_keep;
  logic [3:0][31:0]      solve_amp;

  logic                  push_valid;
  logic [63:0]           push_word;
  logic                  push_ready;

  // resets
  pfit_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  pfit_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // record stream
  pfit_ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .rec_wr_en    (rec_wr_en),
    .rec_wr_buf   (rec_wr_buf),
    .rec_wr_beat  (rec_wr_beat),
    .rec_wr_data  (rec_wr_data),
    .tmpl_wr_en   (tmpl_wr_en),
    .tmpl_wr_phase(tmpl_wr_phase),
    .tmpl_wr_beat (tmpl_wr_beat),
    .tmpl_wr_data (tmpl_wr_data),
    .sel_pixel    (sel_pixel),
    .sel_thr      (sel_thr),
    .sel_holdoff  (sel_holdoff),
    .sel_lead     (sel_lead),
    .sel_window   (sel_window),
    .rec_full     (rec_full),
    .rec_pixel    (rec_pixel),
    .rec_thr      (rec_thr),
    .rec_holdoff  (rec_holdoff),
    .rec_lead     (rec_lead),
    .rec_window   (rec_window),
    .rec_single   (rec_single),
    .rec_release  (rec_release)
  );

  // memories
  pfit_rec_store u_rec_store (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .wr_en  (rec_wr_en),
    .wr_buf (rec_wr_buf),
    .wr_beat(rec_wr_beat),
    .wr_data(rec_wr_data),
    .rd_en  (rec_rd_en),
    .rd_addr(rec_rd_addr),
    .rd_data(rec_rd_data)
  );

  pfit_tmpl_bank u_tmpl_bank (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (tmpl_wr_en),
    .wr_phase(tmpl_wr_phase),
    .wr_beat (tmpl_wr_beat),
    .wr_data (tmpl_wr_data),
    .rd_en   (tmpl_rd_en),
    .rd_addr (tmpl_rd_addr),
    .rd_data (tmpl_rd_data)
  );

  pfit_res_store u_res_store (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .wr_en  (res_wr_en),
    .wr_addr(res_wr_addr),
    .wr_data(res_wr_data),
    .rd_en  (res_rd_en),
    .rd_addr(res_rd_addr),
    .rd_data(res_rd_data)
  );

  // datapath
  pfit_mac u_mac (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_cmd    (pass_cmd),
    .pass_done   (pass_done),
    .sum_a       (sum_a),
    .sum_b       (sum_b),
    .energy      (energy),
    .det_valid   (det_valid),
    .det_index   (det_index),
    .det_sample  (det_sample),
    .rec_rd_en   (rec_rd_en),
    .rec_rd_addr (rec_rd_addr),
    .rec_rd_data (rec_rd_data),
    .res_rd_en   (res_rd_en),
    .res_rd_addr (res_rd_addr),
    .res_rd_data (res_rd_data),
    .res_wr_en   (res_wr_en),
    .res_wr_addr (res_wr_addr),
    .res_wr_data (res_wr_data),
    .tmpl_rd_en  (tmpl_rd_en),
    .tmpl_rd_addr(tmpl_rd_addr),
    .tmpl_rd_data(tmpl_rd_data)
  );

  pfit_detect u_detect (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .thr        (det_thr),
    .holdoff    (det_holdoff),
    .lead       (det_lead),
    .window     (det_window),
    .start      (det_start),
    .allowed    (det_allowed),
    .redetect   (det_redetect),
    .excl_valid (excl_valid),
    .excl_onset (excl_onset),
    .in_valid   (det_valid),
    .in_index   (det_index),
    .in_sample  (det_sample),
    .found_valid(found_valid),
    .found_onset(found_onset),
    .found_phase(found_phase),
    .done       (det_done)
  );

  pfit_solver u_solver (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .start  (solve_start),
    .count  (solve_count),
    .g      (solve_g),
    .c      (solve_c),
    .done   (solve_done),
    .keep   (solve_keep),
    .amp    (solve_amp)
  );

  // control
  pfit_seq u_seq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rec_full    (rec_full),
    .rec_pixel   (rec_pixel),
    .rec_thr     (rec_thr),
    .rec_holdoff (rec_holdoff),
    .rec_lead    (rec_lead),
    .rec_window  (rec_window),
    .rec_single  (rec_single),
    .rec_release (rec_release),
    .pass_start  (pass_start),
    .pass_cmd    (pass_cmd),
    .pass_done   (pass_done),
    .sum_a       (sum_a),
    .sum_b       (sum_b),
    .energy      (energy),
    .det_thr     (det_thr),
    .det_holdoff (det_holdoff),
    .det_lead    (det_lead),
    .det_window  (det_window),
    .det_start   (det_start),
    .det_allowed (det_allowed),
    .det_redetect(det_redetect),
    .excl_valid  (excl_valid),
    .excl_onset  (excl_onset),
    .found_valid (found_valid),
    .found_onset (found_onset),
    .found_phase (found_phase),
    .det_done    (det_done),
    .solve_start (solve_start),
    .solve_count (solve_count),
    .solve_g     (solve_g),
    .solve_c     (solve_c),
    .solve_done  (solve_done),
    .solve_keep  (solve_keep),
    .solve_amp   (solve_amp),
    .push_valid  (push_valid),
    .push_word   (push_word),
    .push_ready  (push_ready)
  );

  // events
  pfit_event u_event (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push_valid(push_valid),
    .push_word (push_word),
    .push_ready(push_ready),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready)
  );

  // configuration ring
  pfit_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_domain_rst_n),
    .clk        (clk),
    .rst_n      (core_rst_n),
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

  // raw-trace pass-through
  pfit_trace u_trace (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_data  (trace_in_data),
    .in_valid (trace_in_valid),
    .out_data (trace_out_data),
    .out_valid(trace_out_valid)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule

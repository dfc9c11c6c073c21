module seq_equal
  import pfit_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            rec_full,
  input  logic [1:0][5:0]       rec_pixel,
  input  logic [1:0][15:0]      rec_thr,
  input  logic [1:0][9:0]       rec_holdoff,
  input  logic [1:0][7:0]       rec_lead,
  input  logic [1:0][7:0]       rec_window,
  input  logic [1:0]            rec_single,
  input  logic                  pass_done,
  input  logic signed [31:0]    sum_a,
  input  logic signed [31:0]    sum_b,
  input  logic [40:0]           energy,
  input  logic                  found_valid,
  input  logic [9:0]            found_onset,
  input  logic [1:0]            found_phase,
  input  logic                  det_done,
  input  logic                  solve_done,
  input  logic [3:0]            solve_keep,
  input  logic [3:0][31:0]      solve_amp,
  input  logic                  push_ready
);

  // outputs of the two copies
  typedef struct packed {
    logic                  rec_release;
    logic                  pass_start;
    pass_cmd_t             pass_cmd;
    logic [15:0]           det_thr;
    logic [9:0]            det_holdoff;
    logic [7:0]            det_lead;
    logic [7:0]            det_window;
    logic                  det_start;
    logic [2:0]            det_allowed;
    logic                  det_redetect;
    logic [3:0]            excl_valid;
    logic [3:0][9:0]       excl_onset;
    logic                  solve_start;
    logic [2:0]            solve_count;
    logic [3:0][3:0][31:0] solve_g;
    logic [3:0][31:0]      solve_c;
    logic                  push_valid;
    logic [63:0]           push_word;
  } seq_out_t;

  seq_out_t original;
  seq_out_t mutant;

  // the unit as written and the mutant, on the same inputs
  pfit_seq u_original (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .rec_full(rec_full), .rec_pixel(rec_pixel), .rec_thr(rec_thr), .rec_holdoff(rec_holdoff),
    .rec_lead(rec_lead), .rec_window(rec_window), .rec_single(rec_single), .rec_release(original.rec_release),
    .pass_start(original.pass_start), .pass_cmd(original.pass_cmd), .pass_done(pass_done),
    .sum_a(sum_a), .sum_b(sum_b), .energy(energy),
    .det_thr(original.det_thr), .det_holdoff(original.det_holdoff), .det_lead(original.det_lead),
    .det_window(original.det_window), .det_start(original.det_start), .det_allowed(original.det_allowed),
    .det_redetect(original.det_redetect), .excl_valid(original.excl_valid), .excl_onset(original.excl_onset),
    .found_valid(found_valid), .found_onset(found_onset), .found_phase(found_phase), .det_done(det_done),
    .solve_start(original.solve_start), .solve_count(original.solve_count), .solve_g(original.solve_g),
    .solve_c(original.solve_c), .solve_done(solve_done), .solve_keep(solve_keep), .solve_amp(solve_amp),
    .push_valid(original.push_valid), .push_word(original.push_word), .push_ready(push_ready)
  );

  pfit_seq_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .rec_full(rec_full), .rec_pixel(rec_pixel), .rec_thr(rec_thr), .rec_holdoff(rec_holdoff),
    .rec_lead(rec_lead), .rec_window(rec_window), .rec_single(rec_single), .rec_release(mutant.rec_release),
    .pass_start(mutant.pass_start), .pass_cmd(mutant.pass_cmd), .pass_done(pass_done),
    .sum_a(sum_a), .sum_b(sum_b), .energy(energy),
    .det_thr(mutant.det_thr), .det_holdoff(mutant.det_holdoff), .det_lead(mutant.det_lead),
    .det_window(mutant.det_window), .det_start(mutant.det_start), .det_allowed(mutant.det_allowed),
    .det_redetect(mutant.det_redetect), .excl_valid(mutant.excl_valid), .excl_onset(mutant.excl_onset),
    .found_valid(found_valid), .found_onset(found_onset), .found_phase(found_phase), .det_done(det_done),
    .solve_start(mutant.solve_start), .solve_count(mutant.solve_count), .solve_g(mutant.solve_g),
    .solve_c(mutant.solve_c), .solve_done(solve_done), .solve_keep(solve_keep), .solve_amp(solve_amp),
    .push_valid(mutant.push_valid), .push_word(mutant.push_word), .push_ready(push_ready)
  );

  clock_toggle u_clock (.clk(clk));

  // every register of the unit
  `define SEQ_STATE(u) { \
    u.state, u.step, u.record_buf, u.pixel, u.count, u.old_count, u.found, u.iteration, \
    u.fit_index, u.mac_wait, u.det_wait, u.pass_detect, u.pass_energy, u.onset, u.phase, \
    u.amp, u.corr, u.gram, u.keep, u.record_energy, u.residual_energy, u.energy_known, \
    u.empty, u.energy_field, u.event_index, u.fit, u.rec_release, u.pass_start, u.pass_cmd, \
    u.det_thr, u.det_holdoff, u.det_lead, u.det_window, u.det_start, u.det_allowed, \
    u.det_redetect, u.excl_valid, u.solve_start, u.push_valid, u.push_word }

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // power-up: one start state for both, core reset low
  always_comb begin
    if (!started) begin
      assume (`SEQ_STATE(u_original) == `SEQ_STATE(u_mutant));
      assume (!rst_n);
    end
  end

  // outputs, and the registers that carry the induction
  always_comb begin
    assert (original == mutant);
    assert (`SEQ_STATE(u_original) == `SEQ_STATE(u_mutant));
  end

endmodule

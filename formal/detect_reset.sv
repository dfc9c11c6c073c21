module detect_reset
  import pfit_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [15:0]      thr,
  input  logic [9:0]       holdoff,
  input  logic [7:0]       lead,
  input  logic [7:0]       window,
  input  logic             start,
  input  logic [2:0]       allowed,
  input  logic             redetect,
  input  logic [3:0]       excl_valid,
  input  logic [3:0][9:0]  excl_onset,
  input  logic             in_valid,
  input  logic [7:0]       in_index,
  input  logic [3:0][15:0] in_sample
);

  logic       core_rst_n;
  logic       original_found_valid;
  logic [9:0] original_found_onset;
  logic [1:0] original_found_phase;
  logic       original_done;
  logic       mutant_found_valid;
  logic [9:0] mutant_found_onset;
  logic [1:0] mutant_found_phase;
  logic       mutant_done;

  // core reset as the top makes it
  pfit_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // the unit as written and the mutant
  pfit_detect u_original (
    .clk(clk), .rst_n(core_rst_n), .thr(thr), .holdoff(holdoff), .lead(lead), .window(window),
    .start(start), .allowed(allowed), .redetect(redetect), .excl_valid(excl_valid), .excl_onset(excl_onset),
    .in_valid(in_valid), .in_index(in_index), .in_sample(in_sample),
    .found_valid(original_found_valid), .found_onset(original_found_onset),
    .found_phase(original_found_phase), .done(original_done)
  );

  pfit_detect_mutant u_mutant (
    .clk(clk), .rst_n(core_rst_n), .thr(thr), .holdoff(holdoff), .lead(lead), .window(window),
    .start(start), .allowed(allowed), .redetect(redetect), .excl_valid(excl_valid), .excl_onset(excl_onset),
    .in_valid(in_valid), .in_index(in_index), .in_sample(in_sample),
    .found_valid(mutant_found_valid), .found_onset(mutant_found_onset),
    .found_phase(mutant_found_phase), .done(mutant_done)
  );

  // The script checks that found_valid, found_onset and found_phase lie
  // outside the fan-out of stage3_last, so only this path is compared: the
  // registers that feed stage3_last and those that it feeds.
  `define LAST_PATH(u) {u.stage1_valid, u.stage1_index, u.stage2_valid, u.stage2_index, u.done_count, u.done}

  // functional mode; the counter run leaves test_mode free
  always_comb begin
`ifndef TEST_MODE_FREE
    assume (!test_mode);
`endif
  end

  // one start state for both copies
  // Before the first clock edge registers change only by the reset, which acts
  // alike on both copies except on stage3_last, so that register is compared
  // only while the reset is released.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (`LAST_PATH(u_original) == `LAST_PATH(u_mutant));
      if (core_rst_n) begin
        assume (u_original.stage3_last == u_mutant.stage3_last);
      end
    end
  end

  // the output on the path, and the registers that carry the induction
  always_comb begin
    assert (original_done == mutant_done);
    assert (`LAST_PATH(u_original) == `LAST_PATH(u_mutant));
    if (core_rst_n) begin
      assert (u_original.stage3_last == u_mutant.stage3_last);
    end
  end

endmodule

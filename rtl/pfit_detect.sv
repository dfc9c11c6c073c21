module pfit_detect
  import pfit_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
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
  input  logic [3:0][15:0] in_sample,
  output logic             found_valid,
  output logic [9:0]       found_onset,
  output logic [1:0]       found_phase,
  output logic             done
);

  // cycles from the decision on the last group to done
  localparam int DONE_DELAY = 13;

  typedef logic signed [16:0] diff_t;

  function automatic diff_t maximum(diff_t a, diff_t b);
    return (a > b) ? a : b;
  endfunction

  // pass settings
  logic       redetect_pass;
  logic [2:0] allowed_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redetect_pass <= 1'b0;
      allowed_pass <= '0;
    end else if (start) begin
      redetect_pass <= redetect;
      allowed_pass <= allowed;
    end
  end

  // input register
  logic             stage1_valid;
  logic [7:0]       stage1_index;
  logic [3:0][15:0] stage1_sample;
  logic [3:0][15:0] previous_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= in_index;
    stage1_sample <= in_sample;
    previous_sample <= stage1_sample;
  end

  // difference filter
  diff_t difference [4];
  diff_t current_wide [4];
  diff_t previous_wide [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      current_wide[lane] = {stage1_sample[lane][15], stage1_sample[lane]};
      previous_wide[lane] = {previous_sample[lane][15], previous_sample[lane]};
      difference[lane] = '0;
      if (stage1_valid && stage1_index != '0) begin
        difference[lane] = current_wide[lane] - previous_wide[lane];
      end
    end
  end

  // settings sums
  // The settings and the table are static through a pass and come from far
  // away, so their sums are registered every cycle, ahead of any use.
  logic [9:0]  holdoff_effective;
  logic [10:0] holdoff_span;
  logic [10:0] window_end [4];

  assign holdoff_effective = (holdoff > 10'(MIN_HOLDOFF)) ? holdoff : 10'(MIN_HOLDOFF);

  always_ff @(posedge clk) begin
    holdoff_span <= {1'b0, holdoff_effective} + 11'd1;
    for (int entry = 0; entry < 4; entry++) begin
      window_end[entry] <= {1'b0, excl_onset[entry]} + {3'b000, window};
    end
  end

  // exclusion windows
  // Each bound is compared once per group on the upper index bits, and the
  // two low bits then decide for each lane.
  logic [3:0]  excluded;
  logic        after_onset;
  logic        at_onset;
  logic        before_end;
  logic        at_end;
  logic        from_onset;
  logic        to_end;

  always_comb begin
    excluded = '0;
    for (int entry = 0; entry < 4; entry++) begin
      after_onset = stage1_index > excl_onset[entry][9:2];
      at_onset = stage1_index == excl_onset[entry][9:2];
      before_end = {1'b0, stage1_index} < window_end[entry][10:2];
      at_end = {1'b0, stage1_index} == window_end[entry][10:2];
      for (int lane = 0; lane < 4; lane++) begin
        from_onset = after_onset || (at_onset && 2'(lane) >= excl_onset[entry][1:0]);
        to_end = before_end || (at_end && 2'(lane) <= window_end[entry][1:0]);
        if (excl_valid[entry] && from_onset && to_end) begin
          excluded[lane] = redetect_pass;
        end
      end
    end
  end

  logic        stage2_valid;
  logic [7:0]  stage2_index;
  diff_t       stage2_diff [4];
  logic [3:0]  stage2_excluded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_index <= stage1_index;
    stage2_diff <= difference;
    stage2_excluded <= excluded;
  end

  // threshold compare
  logic [3:0]  above;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      above[lane] = !stage2_diff[lane][16] && stage2_diff[lane][15:0] > thr;
    end
  end

  logic [3:0]  stage3_candidate;
  logic        stage3_last;
  logic [7:0]  stage3_index;
  diff_t       stage3_diff [4];
  logic [10:0] stage3_holdoff_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_candidate <= '0;
      stage3_last <= 1'b0;
    end else begin
      stage3_candidate <= above & ~stage2_excluded & {4{stage2_valid}};
      stage3_last <= stage2_valid && stage2_index == 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    stage3_index <= stage2_index;
    stage3_diff <= stage2_diff;
    stage3_holdoff_base <= {1'b0, stage2_index, 2'b00} + holdoff_span;
  end

  // holdoff decision
  logic [10:0] next_allowed;
  logic [2:0]  trigger_count;
  logic [3:0]  eligible;
  logic        pick_valid;
  logic [1:0]  pick_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      eligible[lane] = stage3_candidate[lane] && {1'b0, stage3_index, 2'(lane)} >= next_allowed;
    end
    pick_valid = (|eligible) && trigger_count < allowed_pass;
    pick_lane = 2'd3;
    for (int lane = 2; lane >= 0; lane--) begin
      if (eligible[lane]) begin
        pick_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_allowed <= '0;
      trigger_count <= '0;
    end else if (start) begin
      next_allowed <= '0;
      trigger_count <= '0;
    end else if (pick_valid) begin
      next_allowed <= stage3_holdoff_base + {9'd0, pick_lane};
      trigger_count <= trigger_count + 3'd1;
    end
  end

  // group maxima for the peak
  diff_t prefix1;
  diff_t prefix2;
  diff_t suffix1;
  diff_t suffix2;
  diff_t total;

  always_comb begin
    prefix1 = maximum(stage3_diff[0], stage3_diff[1]);
    prefix2 = maximum(prefix1, stage3_diff[2]);
    suffix2 = maximum(stage3_diff[2], stage3_diff[3]);
    suffix1 = maximum(stage3_diff[1], suffix2);
    total = maximum(prefix1, suffix2);
  end

  logic       trigger_valid;
  logic [1:0] trigger_lane;
  logic [7:0] trigger_index;
  diff_t      stage4_diff [4];
  diff_t      stage4_prefix1;
  diff_t      stage4_prefix2;
  diff_t      stage4_suffix1;
  diff_t      stage4_suffix2;
  diff_t      stage4_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
    end else begin
      trigger_valid <= pick_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    trigger_lane <= pick_lane;
    trigger_index <= stage3_index;
    stage4_diff <= stage3_diff;
    stage4_prefix1 <= prefix1;
    stage4_prefix2 <= prefix2;
    stage4_suffix1 <= suffix1;
    stage4_suffix2 <= suffix2;
    stage4_total <= total;
  end

  // peak over n0 .. n0+15
  // The window spans five groups. The accumulator takes the trigger's own
  // lanes of the first group, whole groups after it, and the final group's
  // lanes below the trigger lane are added when the peak is handed on.
  diff_t      running;
  diff_t      peak_start;
  diff_t      peak_end;
  diff_t      peak_final;
  logic [4:1] tail_valid;
  logic [1:0] tail_lane [1:4];
  logic [7:0] tail_index [1:4];

  always_comb begin
    case (trigger_lane)
      2'd0: peak_start = stage4_total;
      2'd1: peak_start = stage4_suffix1;
      2'd2: peak_start = stage4_suffix2;
      default: peak_start = stage4_diff[3];
    endcase
    case (tail_lane[4])
      2'd0: peak_end = '0;
      2'd1: peak_end = stage4_diff[0];
      2'd2: peak_end = stage4_prefix1;
      default: peak_end = stage4_prefix2;
    endcase
    peak_final = maximum(running, peak_end);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= '0;
    end else if (start) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[3:1], trigger_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_valid) begin
      running <= peak_start;
    end else begin
      running <= maximum(running, stage4_total);
    end
    tail_lane[1] <= trigger_lane;
    tail_index[1] <= trigger_index;
    for (int k = 2; k <= 4; k++) begin
      tail_lane[k] <= tail_lane[k-1];
      tail_index[k] <= tail_index[k-1];
    end
  end

  // difference history
  diff_t history [1:7][4];

  always_ff @(posedge clk) begin
    history[1] <= stage4_diff;
    for (int age = 2; age <= 7; age++) begin
      history[age] <= history[age-1];
    end
  end

  // half-peak search
  // The history covers n0-8 .. n0+15 when the peak is known. The search
  // reads two groups a cycle, oldest first, so it ends within four cycles,
  // before the next trigger's window can be complete.
  logic [4:1]  step;
  logic [15:0] search_peak;
  logic [1:0]  search_lane;
  logic [9:0]  search_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= '0;
    end else begin
      step <= {step[3:1], tail_valid[4]};
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid[4]) begin
      search_peak <= peak_final[15:0];
      search_lane <= tail_lane[4];
      search_base <= {tail_index[4], 2'b00} - 10'd8;
    end else begin
      search_base <= search_base + 10'd8;
    end
  end

  // taps: 0 is the sample before the pair of groups, 1 to 8 the pair
  diff_t      taps [9];
  logic [7:0] candidate;
  logic [7:0] hit;
  logic [2:0] select;

  always_comb begin
    taps[0] = '0;
    for (int lane = 0; lane < 4; lane++) begin
      taps[lane+1] = history[7][lane];
      taps[lane+5] = history[6][lane];
    end
    if (step[2]) begin
      taps[0] = history[7][3];
      for (int lane = 0; lane < 4; lane++) begin
        taps[lane+1] = history[6][lane];
        taps[lane+5] = history[5][lane];
      end
    end
    if (step[3]) begin
      taps[0] = history[6][3];
      for (int lane = 0; lane < 4; lane++) begin
        taps[lane+1] = history[5][lane];
        taps[lane+5] = history[4][lane];
      end
    end
    if (step[4]) begin
      taps[0] = history[5][3];
      for (int lane = 0; lane < 4; lane++) begin
        taps[lane+1] = history[4][lane];
      end
    end

    // The half-peak sample never lies after the peak, so the search needs no
    // upper bound within the window and ends in the fourth step's first group.
    for (int q = 0; q < 8; q++) begin
      candidate[q] = step[2] || step[3] || (step[4] && q < 4);
      if (step[1]) begin
        candidate[q] = 3'(q) > {1'b0, search_lane};
      end
      hit[q] = candidate[q] && !taps[q+1][16] && {taps[q+1][15:0], 1'b0} >= {1'b0, search_peak};
    end

    select = 3'd7;
    for (int q = 6; q >= 0; q--) begin
      if (hit[q]) begin
        select = 3'(q);
      end
    end
  end

  logic        located;
  logic        take;
  logic [9:0]  result_m;
  diff_t       result_at;
  diff_t       result_before;
  logic [15:0] result_peak;
  logic        result_valid;

  assign take = (|hit) && (step[1] || !located);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      located <= 1'b0;
      result_valid <= 1'b0;
    end else if (start) begin
      located <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (step[1]) begin
        located <= |hit;
      end else if (|hit) begin
        located <= 1'b1;
      end
      result_valid <= step[4];
    end
  end

  // one trigger in the search at a time, and every search ends on a sample
  assert property (@(posedge clk) disable iff (!rst_n) tail_valid[4] |-> step[3:1] == '0);
  assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> located);

  always_ff @(posedge clk) begin
    if (take) begin
      result_m <= search_base + {7'd0, select};
      result_at <= taps[{1'b0, select} + 4'd1];
      result_before <= taps[{1'b0, select}];
      result_peak <= search_peak;
    end
  end

  // crossing fraction
  logic signed [18:0] numerator;
  logic signed [18:0] denominator;
  logic signed [18:0] peak_wide;
  logic signed [18:0] before_twice;
  logic signed [18:0] at_twice;

  always_comb begin
    peak_wide = {3'b000, result_peak};
    before_twice = {result_before[16], result_before, 1'b0};
    at_twice = {result_at[16], result_at, 1'b0};
    numerator = peak_wide - before_twice;
    denominator = at_twice - before_twice;
  end

  logic               fraction_valid;
  logic signed [18:0] fraction_num;
  logic signed [18:0] fraction_den;
  logic [9:0]         fraction_m;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_valid <= 1'b0;
    end else if (start) begin
      fraction_valid <= 1'b0;
    end else begin
      fraction_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    fraction_num <= numerator;
    fraction_den <= denominator;
    fraction_m <= result_m;
  end

  // quarter-sample rounding
  // Each test 8 num >= (2i-1) den is one three-term sum and its sign, which
  // keeps the stage to a single carry chain.
  logic signed [22:0] scaled_num;
  logic signed [22:0] den_wide;
  logic signed [22:0] margin [4];
  logic [2:0]         quarters;

  always_comb begin
    scaled_num = {{4{fraction_num[18]}}, fraction_num} <<< 3;
    den_wide = {{4{fraction_den[18]}}, fraction_den};
    margin[0] = scaled_num - den_wide;
    margin[1] = scaled_num - (den_wide <<< 2) + den_wide;
    margin[2] = scaled_num - (den_wide <<< 2) - den_wide;
    margin[3] = scaled_num - (den_wide <<< 3) + den_wide;
    quarters = '0;
    if (fraction_den > 0) begin
      for (int i = 0; i < 4; i++) begin
        if (!margin[i][22]) begin
          quarters = quarters + 3'd1;
        end
      end
    end
  end

  logic       quarter_valid;
  logic [2:0] quarter_count;
  logic [9:0] quarter_m;
  logic [9:0] quarter_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else if (start) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= fraction_valid;
    end
  end

  always_ff @(posedge clk) begin
    quarter_count <= quarters;
    quarter_m <= fraction_m;
    quarter_before <= fraction_m - 10'd1;
  end

  // onset and phase
  // Both crossings, at the sample and one before it, are taken past the lead
  // side by side, and the rounding only picks one. Picking first put the
  // rounding's select ahead of two carry chains, the worst path at 10 ns.
  logic [9:0] onset_at;
  logic [9:0] onset_before;
  logic [1:0] phase;
  logic [9:0] onset;

  always_comb begin
    onset_at = '0;
    if (quarter_m >= {2'b00, lead}) begin
      onset_at = quarter_m - {2'b00, lead};
    end
    onset_before = '0;
    if (quarter_before >= {2'b00, lead}) begin
      onset_before = quarter_before - {2'b00, lead};
    end
    onset = onset_before;
    phase = quarter_count[1:0];
    if (quarter_count[2]) begin
      onset = onset_at;
      phase = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_onset <= '0;
      found_phase <= '0;
    end else begin
      found_valid <= quarter_valid && !start;
      if (quarter_valid) begin
        found_onset <= onset;
        found_phase <= phase;
      end
    end
  end

  // end of pass
  logic [3:0] done_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
      done <= 1'b0;
    end else if (start) begin
      done_count <= '0;
      done <= 1'b0;
    end else begin
      if (stage3_last) begin
        done_count <= 4'(DONE_DELAY);
      end else if (done_count != '0) begin
        done_count <= done_count - 4'd1;
      end
      done <= done_count == 4'd1;
    end
  end

endmodule

module pfit_seq
  import pfit_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [1:0]                rec_full,
  input  logic [1:0][5:0]           rec_pixel,
  input  logic [1:0][15:0]          rec_thr,
  input  logic [1:0][9:0]           rec_holdoff,
  input  logic [1:0][7:0]           rec_lead,
  input  logic [1:0][7:0]           rec_window,
  input  logic [1:0]                rec_single,
  output logic                      rec_release,

  output logic                      pass_start,
  output pass_cmd_t                 pass_cmd,
  input  logic                      pass_done,
  input  logic signed [31:0]        sum_a,
  input  logic signed [31:0]        sum_b,
  input  logic [40:0]               energy,

  output logic [15:0]               det_thr,
  output logic [9:0]                det_holdoff,
  output logic [7:0]                det_lead,
  output logic [7:0]                det_window,
  output logic                      det_start,
  output logic [2:0]                det_allowed,
  output logic                      det_redetect,
  output logic [3:0]                excl_valid,
  output logic [3:0][9:0]           excl_onset,
  input  logic                      found_valid,
  input  logic [9:0]                found_onset,
  input  logic [1:0]                found_phase,
  input  logic                      det_done,

  output logic                      solve_start,
  output logic [2:0]                solve_count,
  output logic [3:0][3:0][31:0]     solve_g,
  output logic [3:0][31:0]          solve_c,
  input  logic                      solve_done,
  input  logic [3:0]                solve_keep,
  input  logic [3:0][31:0]          solve_amp,

  output logic                      push_valid,
  output logic [63:0]               push_word,
  input  logic                      push_ready
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_PREPARE,
    S_ISSUE,
    S_PASS,
    S_SOLVE,
    S_DROP,
    S_WRAP,
    S_EVENT
  } state_e;

  typedef enum logic [2:0] {
    STEP_DETECT,
    STEP_FIT,
    STEP_SUB_FIRST,
    STEP_SUB_LAST,
    STEP_ENERGY
  } step_e;

  typedef struct packed {
    logic       last;
    logic [1:0] t1;
    logic [1:0] t2;
    logic       t2_enable;
    sum_sel_e   sel_a;
    logic       b_enable;
    sum_sel_e   sel_b;
  } fit_step_t;

  state_e                   state;
  step_e                    step;
  logic                     record_buf;
  logic [5:0]               pixel;

  logic [2:0]               count;
  logic [2:0]               old_count;
  logic [2:0]               found;
  logic [1:0]               iteration;
  logic [2:0]               fit_index;
  logic                     mac_wait;
  logic                     det_wait;
  logic                     pass_detect;
  logic                     pass_energy;

  logic [3:0][9:0]          onset;
  logic [3:0][1:0]          phase;
  logic [3:0][31:0]         amp;
  logic [3:0][31:0]         corr;
  logic [3:0][3:0][31:0]    gram;
  logic [3:0]               keep;

  logic [40:10]             record_energy;
  logic [2:0]               trigger_count;
  logic [40:10]             residual_energy;
  logic                     energy_known;
  logic                     empty;
  logic [23:0]              energy_field;
  logic [2:0]               event_index;

  logic [2:0]               new_count;
  logic [3:0]               table_mask;
  fit_step_t                fit;
  fit_step_t                fit_next;
  logic                     issue_detect;
  logic                     pass_complete;
  logic [1:0]               drop_row;
  logic                     drop_any;
  logic [2:0]               found_slot;
  logic [2:0]               event_count;
  logic [40:10]             final_energy;

  function automatic fit_step_t fit_entry(input logic [1:0] t1, input logic [1:0] t2,
                                          input logic t2_enable, input sum_sel_e sel_a,
                                          input sum_sel_e sel_b, input logic b_enable,
                                          input logic last);
    fit_step_t entry;
    entry.last = last;
    entry.t1 = t1;
    entry.t2 = t2;
    entry.t2_enable = t2_enable;
    entry.sel_a = sel_a;
    entry.b_enable = b_enable;
    entry.sel_b = sel_b;
    return entry;
  endfunction

  function automatic logic signed [15:0] subtract_amp(input logic signed [27:0] shifted);
    if (shifted > 28'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -28'sd32768) begin
      return 16'sh8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  function automatic logic [19:0] event_amp(input logic signed [31:0] value);
    if (value > 32'sd524287) begin
      return 20'h7ffff;
    end else if (value < -32'sd524288) begin
      return 20'h80000;
    end else begin
      return value[19:0];
    end
  endfunction

  function automatic pass_pulse_t pulse(input logic [9:0] pulse_onset, input logic [1:0] pulse_phase,
                                        input logic [27:0] pulse_amp, input logic enable);
    pass_pulse_t entry;
    entry.enable = enable;
    entry.onset = pulse_onset;
    entry.phase = pulse_phase;
    entry.amp = subtract_amp(pulse_amp);
    return entry;
  endfunction

  assign new_count = count - old_count;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      table_mask[j] = (j < count);
    end
  end

  // fit pass schedule
  // Each entry forms two of the sums that the new pulses lack, and every case
  // takes the fewest passes that two sums a pass allow. The entry is
  // registered, so a fit pass is issued one cycle after its index changes.
  always_comb begin
    fit_next = fit_entry(2'd0, 2'd0, 1'b0, SUM_XT1, SUM_T11, 1'b1, 1'b1);
    case ({old_count[1:0], new_count})
      {2'd0, 3'd1}: begin
        fit_next = fit_entry(2'd0, 2'd0, 1'b0, SUM_XT1, SUM_T11, 1'b1, 1'b1);
      end
      {2'd1, 3'd1}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd1, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd1, 2'd0, 1'b0, SUM_T11, SUM_T11, 1'b0, 1'b1);
        endcase
      end
      {2'd2, 3'd1}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd2, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd2, 2'd1, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b1);
        endcase
      end
      {2'd3, 3'd1}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd3, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd1:    fit_next = fit_entry(2'd3, 2'd1, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd3, 2'd2, 1'b1, SUM_T12, SUM_T12, 1'b0, 1'b1);
        endcase
      end
      {2'd0, 3'd2}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd1, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd1:    fit_next = fit_entry(2'd0, 2'd1, 1'b0, SUM_XT1, SUM_T11, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd1, 2'd0, 1'b0, SUM_T11, SUM_T11, 1'b0, 1'b1);
        endcase
      end
      {2'd1, 3'd2}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd1, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd1:    fit_next = fit_entry(2'd2, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd2:    fit_next = fit_entry(2'd1, 2'd2, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd2, 2'd0, 1'b0, SUM_T11, SUM_T11, 1'b0, 1'b1);
        endcase
      end
      {2'd2, 3'd2}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd2, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd1:    fit_next = fit_entry(2'd3, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd2:    fit_next = fit_entry(2'd2, 2'd1, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          3'd3:    fit_next = fit_entry(2'd3, 2'd1, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd3, 2'd2, 1'b1, SUM_T12, SUM_T12, 1'b0, 1'b1);
        endcase
      end
      {2'd0, 3'd3}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd1, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd1:    fit_next = fit_entry(2'd2, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd2:    fit_next = fit_entry(2'd0, 2'd1, 1'b0, SUM_XT1, SUM_T11, 1'b1, 1'b0);
          3'd3:    fit_next = fit_entry(2'd1, 2'd2, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd2, 2'd0, 1'b0, SUM_T11, SUM_T11, 1'b0, 1'b1);
        endcase
      end
      {2'd1, 3'd3}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd1, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd1:    fit_next = fit_entry(2'd2, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd2:    fit_next = fit_entry(2'd3, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd3:    fit_next = fit_entry(2'd1, 2'd2, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          3'd4:    fit_next = fit_entry(2'd3, 2'd1, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd2, 2'd3, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b1);
        endcase
      end
      {2'd0, 3'd4}: begin
        case (fit_index)
          3'd0:    fit_next = fit_entry(2'd1, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd1:    fit_next = fit_entry(2'd2, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd2:    fit_next = fit_entry(2'd3, 2'd0, 1'b1, SUM_XT1, SUM_T12, 1'b1, 1'b0);
          3'd3:    fit_next = fit_entry(2'd0, 2'd1, 1'b0, SUM_XT1, SUM_T11, 1'b1, 1'b0);
          3'd4:    fit_next = fit_entry(2'd1, 2'd2, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          3'd5:    fit_next = fit_entry(2'd3, 2'd1, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b0);
          default: fit_next = fit_entry(2'd2, 2'd3, 1'b1, SUM_T11, SUM_T12, 1'b1, 1'b1);
        endcase
      end
      default: begin
        fit_next = fit_entry(2'd0, 2'd0, 1'b0, SUM_XT1, SUM_T11, 1'b1, 1'b1);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    fit <= fit_next;
  end

  // lowest dropped row
  always_comb begin
    drop_any = 1'b0;
    drop_row = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (table_mask[j] && !keep[j]) begin
        drop_any = 1'b1;
        drop_row = j[1:0];
      end
    end
  end

  // the last subtract pass of the first two iterations re-detects unless the
  // table is full or the record is a single-pass one
  assign issue_detect = (step == STEP_DETECT) ||
                        ((step == STEP_SUB_LAST) && (iteration != 2'd3) && (count != 3'd4) && !rec_single[record_buf]);
  assign pass_complete = !mac_wait && !det_wait;
  assign found_slot = count + found;
  assign event_count = empty ? 3'd1 : count;
  assign final_energy = empty ? record_energy : residual_energy;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= STEP_DETECT;
      record_buf <= 1'b0;
      count <= '0;
      old_count <= '0;
      found <= '0;
      iteration <= '0;
      fit_index <= '0;
      mac_wait <= 1'b0;
      det_wait <= 1'b0;
      pass_detect <= 1'b0;
      pass_energy <= 1'b0;
      keep <= '0;
      energy_known <= 1'b0;
      empty <= 1'b0;
      event_index <= '0;
      pass_start <= 1'b0;
      det_start <= 1'b0;
      det_allowed <= '0;
      det_redetect <= 1'b0;
      excl_valid <= '0;
      solve_start <= 1'b0;
      push_valid <= 1'b0;
      rec_release <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      det_start <= 1'b0;
      solve_start <= 1'b0;
      rec_release <= 1'b0;

      if (pass_done) begin
        mac_wait <= 1'b0;
      end
      if (det_done) begin
        det_wait <= 1'b0;
      end
      if (found_valid && det_wait) begin
        found <= found + 3'd1;
      end

      case (state)
        S_IDLE: begin
          if (rec_full[record_buf]) begin
            count <= '0;
            old_count <= '0;
            iteration <= '0;
            energy_known <= 1'b0;
            empty <= 1'b0;
            step <= STEP_DETECT;
            state <= S_ISSUE;
          end
        end

        S_PREPARE: begin
          state <= S_ISSUE;
        end

        S_ISSUE: begin
          pass_start <= 1'b1;
          det_start <= issue_detect;
          mac_wait <= 1'b1;
          det_wait <= issue_detect;
          pass_detect <= issue_detect;
          pass_energy <= (step == STEP_SUB_LAST) && count[0];
          det_allowed <= 3'd4 - count;
          det_redetect <= (step != STEP_DETECT);
          excl_valid <= (step == STEP_DETECT) ? 4'b0000 : table_mask;
          found <= '0;
          state <= S_PASS;
        end

        S_PASS: begin
          if (pass_complete) begin
            case (step)
              STEP_DETECT: begin
                if (found == 3'd0) begin
                  empty <= 1'b1;
                  state <= S_WRAP;
                end else begin
                  count <= found;
                  old_count <= '0;
                  iteration <= 2'd1;
                  fit_index <= '0;
                  step <= STEP_FIT;
                  state <= S_PREPARE;
                end
              end
              STEP_FIT: begin
                if (fit.last) begin
                  solve_start <= 1'b1;
                  state <= S_SOLVE;
                end else begin
                  fit_index <= fit_index + 3'd1;
                  state <= S_PREPARE;
                end
              end
              STEP_SUB_FIRST: begin
                step <= STEP_SUB_LAST;
                state <= S_ISSUE;
              end
              STEP_SUB_LAST: begin
                energy_known <= pass_energy;
                if (pass_detect && (found != 3'd0)) begin
                  old_count <= count;
                  count <= found_slot;
                  iteration <= iteration + 2'd1;
                  fit_index <= '0;
                  step <= STEP_FIT;
                  state <= S_PREPARE;
                end else if (pass_energy) begin
                  state <= S_WRAP;
                end else begin
                  step <= STEP_ENERGY;
                  state <= S_ISSUE;
                end
              end
              default: begin
                energy_known <= 1'b1;
                state <= S_WRAP;
              end
            endcase
          end
        end

        S_SOLVE: begin
          if (solve_done) begin
            keep <= solve_keep;
            state <= S_DROP;
          end
        end

        // one dropped row leaves the table each cycle
        S_DROP: begin
          if (drop_any) begin
            for (int j = 0; j < 3; j++) begin
              if (j >= drop_row) begin
                keep[j] <= keep[j+1];
              end
            end
            count <= count - 3'd1;
            if ({1'b0, drop_row} < old_count) begin
              old_count <= old_count - 3'd1;
            end
          end else if (count == 3'd0) begin
            empty <= 1'b1;
            state <= S_WRAP;
          end else if (count == old_count) begin
            if (energy_known) begin
              state <= S_WRAP;
            end else begin
              step <= STEP_ENERGY;
              state <= S_ISSUE;
            end
          end else begin
            step <= (count > 3'd2) ? STEP_SUB_FIRST : STEP_SUB_LAST;
            state <= S_ISSUE;
          end
        end

        S_WRAP: begin
          event_index <= '0;
          state <= S_EVENT;
        end

        S_EVENT: begin
          if (!push_valid || push_ready) begin
            if (event_index != event_count) begin
              push_valid <= 1'b1;
              event_index <= event_index + 3'd1;
            end else begin
              push_valid <= 1'b0;
              rec_release <= 1'b1;
              record_buf <= !record_buf;
              state <= S_IDLE;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // settings held for the record
  logic settings_clock;

  pfit_clock_gate u_settings_gate (
    .clk    (clk),
    .enable ((state == S_IDLE) && rec_full[record_buf]),
    .scan_en(scan_en),
    .gclk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    pixel <= rec_pixel[record_buf];
    det_thr <= rec_thr[record_buf];
    det_holdoff <= rec_holdoff[record_buf];
    det_lead <= rec_lead[record_buf];
    det_window <= rec_window[record_buf];
  end

  // pass command
  logic command_clock;

  pfit_clock_gate u_command_gate (
    .clk    (clk),
    .enable (state == S_ISSUE),
    .scan_en(scan_en),
    .gclk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    pass_cmd <= '0;
    pass_cmd.rec_buf <= record_buf;
    pass_cmd.sum_a <= SUM_XT1;
    pass_cmd.sum_b <= SUM_XT1;
    case (step)
      STEP_DETECT: begin
        pass_cmd.kind <= PASS_DETECT;
        pass_cmd.energy <= 1'b1;
        pass_cmd.detect <= 1'b1;
      end
      STEP_FIT: begin
        pass_cmd.kind <= PASS_FIT;
        pass_cmd.sum_a <= fit.sel_a;
        pass_cmd.sum_b <= fit.sel_b;
        pass_cmd.t1 <= pulse(onset[fit.t1], phase[fit.t1], amp[fit.t1][31:4], 1'b1);
        pass_cmd.t2 <= pulse(onset[fit.t2], phase[fit.t2], amp[fit.t2][31:4], fit.t2_enable);
      end
      STEP_SUB_FIRST: begin
        pass_cmd.kind <= PASS_SUBTRACT;
        pass_cmd.write_residual <= 1'b1;
        pass_cmd.t1 <= pulse(onset[0], phase[0], amp[0][31:4], 1'b1);
        pass_cmd.t2 <= pulse(onset[1], phase[1], amp[1][31:4], 1'b1);
      end
      STEP_SUB_LAST: begin
        pass_cmd.kind <= PASS_SUBTRACT;
        pass_cmd.write_residual <= 1'b1;
        pass_cmd.from_residual <= (count > 3'd2);
        pass_cmd.energy <= count[0];
        pass_cmd.detect <= issue_detect;
        if (count > 3'd2) begin
          pass_cmd.t1 <= pulse(onset[2], phase[2], amp[2][31:4], 1'b1);
          pass_cmd.t2 <= pulse(onset[3], phase[3], amp[3][31:4], count == 3'd4);
        end else begin
          pass_cmd.t1 <= pulse(onset[0], phase[0], amp[0][31:4], 1'b1);
          pass_cmd.t2 <= pulse(onset[1], phase[1], amp[1][31:4], count == 3'd2);
        end
      end
      default: begin
        pass_cmd.kind <= PASS_ENERGY;
        pass_cmd.from_residual <= 1'b1;
        pass_cmd.energy <= 1'b1;
      end
    endcase
  end

  assign excl_onset = onset;

  // pulse table
  // A dropped row moves the rows above it down. Any other edge of a part's
  // clock writes a detection, a solve or a fit pass into that part.
  logic drop_shift;
  logic found_write;
  logic solve_write;
  logic fit_write;
  logic onset_clock;
  logic amp_clock;
  logic sums_clock;

  assign drop_shift = (state == S_DROP) && drop_any;
  assign found_write = (state == S_PASS) && found_valid && det_wait && (found_slot < 3'd4);
  assign solve_write = (state == S_SOLVE) && solve_done;
  assign fit_write = (state == S_PASS) && (step == STEP_FIT) && pass_complete;

  pfit_clock_gate u_onset_gate (
    .clk    (clk),
    .enable (found_write || drop_shift),
    .scan_en(scan_en),
    .gclk   (onset_clock)
  );

  pfit_clock_gate u_amp_gate (
    .clk    (clk),
    .enable (solve_write || drop_shift),
    .scan_en(scan_en),
    .gclk   (amp_clock)
  );

  pfit_clock_gate u_sums_gate (
    .clk    (clk),
    .enable (fit_write || drop_shift),
    .scan_en(scan_en),
    .gclk   (sums_clock)
  );

  // onsets and phases
  always_ff @(posedge onset_clock) begin
    if (state == S_DROP) begin
      for (int j = 0; j < 3; j++) begin
        if (j >= drop_row) begin
          onset[j] <= onset[j+1];
          phase[j] <= phase[j+1];
        end
      end
    end else begin
      onset[found_slot[1:0]] <= found_onset;
      phase[found_slot[1:0]] <= found_phase;
    end
  end

  // amplitudes
  always_ff @(posedge amp_clock) begin
    if (state == S_DROP) begin
      for (int j = 0; j < 3; j++) begin
        if (j >= drop_row) begin
          amp[j] <= amp[j+1];
        end
      end
    end else begin
      amp <= solve_amp;
    end
  end

  // correlations and the Gram matrix
  always_ff @(posedge sums_clock) begin
    if (state == S_DROP) begin
      for (int j = 0; j < 3; j++) begin
        if (j >= drop_row) begin
          corr[j] <= corr[j+1];
        end
      end
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k <= j; k++) begin
          if (j >= drop_row) begin
            if (k >= drop_row) begin
              gram[j][k] <= gram[j+1][k+1];
            end else begin
              gram[j][k] <= gram[j+1][k];
            end
          end
        end
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        if ((fit.sel_a == SUM_XT1) && (fit.t1 == j[1:0])) begin
          corr[j] <= sum_a;
        end
        for (int k = 0; k <= j; k++) begin
          if ((fit.sel_a == SUM_T11) && (fit.t1 == j[1:0]) && (j == k)) begin
            gram[j][k] <= sum_a;
          end
          if ((fit.sel_a == SUM_T12) && (((fit.t1 == j[1:0]) && (fit.t2 == k[1:0])) ||
                                         ((fit.t2 == j[1:0]) && (fit.t1 == k[1:0])))) begin
            gram[j][k] <= sum_a;
          end
          if (fit.b_enable && (fit.sel_b == SUM_T11) && (fit.t1 == j[1:0]) && (j == k)) begin
            gram[j][k] <= sum_b;
          end
          if (fit.b_enable && (fit.sel_b == SUM_T12) && (((fit.t1 == j[1:0]) && (fit.t2 == k[1:0])) ||
                                                         ((fit.t2 == j[1:0]) && (fit.t1 == k[1:0])))) begin
            gram[j][k] <= sum_b;
          end
        end
      end
    end
  end

  // solver operands
  always_comb begin
    solve_count = count;
    solve_c = corr;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        solve_g[j][k] = (k <= j) ? gram[j][k] : 32'd0;
      end
    end
  end

  // energies
  logic energy_write;
  logic energy_clock;

  assign energy_write = (state == S_PASS) && pass_complete &&
                        ((step == STEP_DETECT) || ((step == STEP_SUB_LAST) && pass_energy) || (step == STEP_ENERGY));

  pfit_clock_gate u_energy_gate (
    .clk    (clk),
    .enable (energy_write || (state == S_WRAP)),
    .scan_en(scan_en),
    .gclk   (energy_clock)
  );

  always_ff @(posedge energy_clock) begin
    if (state == S_WRAP) begin
      energy_field <= (|final_energy[40:34]) ? 24'hffffff : final_energy[33:10];
    end else if (step == STEP_DETECT) begin
      record_energy <= energy[40:10];
      trigger_count <= found;
    end else begin
      residual_energy <= energy[40:10];
    end
  end

  // event words
  logic push_clock;

  pfit_clock_gate u_push_gate (
    .clk    (clk),
    .enable ((state == S_EVENT) && (!push_valid || push_ready) && (event_index != event_count)),
    .scan_en(scan_en),
    .gclk   (push_clock)
  );

  always_ff @(posedge push_clock) begin
    push_word[63:58] <= pixel;
    push_word[45] <= (event_index == event_count - 3'd1);
    push_word[44] <= empty;
    push_word[23:0] <= energy_field;
    // an empty event counts the triggers of the detect pass, all dropped
    if (empty) begin
      push_word[57:48] <= {7'd0, trigger_count};
      push_word[47:46] <= '0;
      push_word[43:24] <= '0;
    end else begin
      push_word[57:48] <= onset[event_index[1:0]];
      push_word[47:46] <= phase[event_index[1:0]];
      push_word[43:24] <= event_amp(amp[event_index[1:0]]);
    end
  end

endmodule

module pfit_ingest
  import pfit_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [31:0]          s_axis_tdata,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  input  logic [7:0]           s_axis_tuser,
  output logic                 s_axis_tready,

  output logic                 rec_wr_en,
  output logic                 rec_wr_buf,
  output logic [8:0]           rec_wr_beat,
  output logic [31:0]          rec_wr_data,

  output logic                 tmpl_wr_en,
  output logic [1:0]           tmpl_wr_phase,
  output logic [8:0]           tmpl_wr_beat,
  output logic [31:0]          tmpl_wr_data,

  output logic [5:0]           sel_pixel,
  input  logic [15:0]          sel_thr,
  input  logic [9:0]           sel_holdoff,
  input  logic [7:0]           sel_lead,
  input  logic [7:0]           sel_window,

  output logic [1:0]           rec_full,
  output logic [1:0][5:0]      rec_pixel,
  output logic [1:0][15:0]     rec_thr,
  output logic [1:0][9:0]      rec_holdoff,
  output logic [1:0][7:0]      rec_lead,
  output logic [1:0][7:0]      rec_window,
  output logic [1:0]           rec_single,
  input  logic                 rec_release
);

  typedef enum logic [1:0] {
    MODE_DISCARD,
    MODE_PULSE,
    MODE_TEMPLATE
  } mode_e;

  logic        ready;
  logic        beat_take;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [7:0]  beat_user;

  logic        active;
  mode_e       mode;
  logic [8:0]  beat_index;
  logic        overrun;
  logic [1:0]  template_phase;
  logic [3:0]  phase_valid;
  logic        write_buf;
  logic        release_buf;

  logic        first_beat;
  mode_e       first_mode;
  mode_e       beat_mode;
  logic        record_end;
  logic        well_formed;
  logic        pending_pulse;
  logic        pending_set;
  logic [3:0]  phase_valid_ahead;
  logic        pulse_room;
  logic        start_ok;
  logic        capture_select;
  logic        capture_meta;
  logic        first_pulse;
  logic        sel_single;
  logic        start_pulse;

  // beat registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_take <= 1'b0;
    end else begin
      beat_take <= s_axis_tvalid && ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

  // record kind at the first beat
  assign first_beat = beat_take && !active;

  // a single-pass record is a pulse record that the sequencer fits once
  assign first_pulse = (beat_user[7:6] == KIND_PULSE) || (beat_user[7:6] == KIND_SINGLE);

  always_comb begin
    first_mode = MODE_DISCARD;
    if (first_pulse) begin
      if ((&phase_valid) && !rec_full[write_buf]) begin
        first_mode = MODE_PULSE;
      end
    end else if (beat_user[7:6] == KIND_TEMPLATE) begin
      if (rec_full == 2'b00) begin
        first_mode = MODE_TEMPLATE;
      end
    end
  end

  assign beat_mode = active ? mode : first_mode;
  assign record_end = beat_take && beat_last;
  assign well_formed = (beat_index == 9'd511) && !overrun;

  // ready
  // The beat that carries tlast drops ready at the edge that takes it, and the
  // first beat of the next record is examined at the pins in the cycle after.
  // The effects of the record ending in that cycle are counted in ahead, so
  // that the next record does not wait an extra cycle.
  assign pending_pulse = record_end && active && (mode == MODE_PULSE);
  assign pending_set = record_end && active && (mode == MODE_TEMPLATE) && well_formed;

  always_comb begin
    phase_valid_ahead = phase_valid;
    if (pending_set) begin
      phase_valid_ahead[template_phase] = 1'b1;
    end
  end

  assign pulse_room = pending_pulse ? !rec_full[!write_buf] : !rec_full[write_buf];

  assign start_pulse = (s_axis_tuser[7:6] == KIND_PULSE) || (s_axis_tuser[7:6] == KIND_SINGLE);

  always_comb begin
    start_ok = 1'b1;
    if (start_pulse) begin
      start_ok = !(&phase_valid_ahead) || pulse_room;
    end else if (s_axis_tuser[7:6] == KIND_TEMPLATE) begin
      start_ok = (rec_full == 2'b00) && !pending_pulse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (ready) begin
      ready <= !(s_axis_tvalid && s_axis_tlast);
    end else begin
      ready <= s_axis_tvalid && start_ok;
    end
  end

  assign s_axis_tready = ready;

  // record state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode <= MODE_DISCARD;
      beat_index <= '0;
      overrun <= 1'b0;
      template_phase <= '0;
    end else if (beat_take) begin
      if (first_beat) begin
        mode <= first_mode;
        template_phase <= beat_user[1:0];
      end
      if (beat_last) begin
        active <= 1'b0;
        beat_index <= '0;
        overrun <= 1'b0;
      end else begin
        active <= 1'b1;
        beat_index <= beat_index + 9'd1;
        if (beat_index == 9'd511) begin
          overrun <= 1'b1;
        end
      end
    end
  end

  // template valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= '0;
    end else if (first_beat && (first_mode == MODE_TEMPLATE)) begin
      phase_valid[beat_user[1:0]] <= 1'b0;
    end else if (pending_set) begin
      phase_valid[template_phase] <= 1'b1;
    end
  end

  // store writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr_en <= 1'b0;
      tmpl_wr_en <= 1'b0;
    end else begin
      rec_wr_en <= beat_take && (beat_mode == MODE_PULSE) && !overrun;
      tmpl_wr_en <= beat_take && (beat_mode == MODE_TEMPLATE) && !overrun;
    end
  end

  logic beat_clock;

  pfit_clock_gate u_beat_gate (
    .clk    (clk),
    .enable (beat_take),
    .scan_en(scan_en),
    .gclk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    rec_wr_buf <= write_buf;
    rec_wr_beat <= beat_index;
    rec_wr_data <= beat_data;
    tmpl_wr_phase <= first_beat ? beat_user[1:0] : template_phase;
    tmpl_wr_beat <= beat_index;
    tmpl_wr_data <= beat_data;
  end

  // buffer hand-over and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_full <= '0;
      write_buf <= 1'b0;
      release_buf <= 1'b0;
    end else begin
      if (pending_pulse && well_formed) begin
        rec_full[write_buf] <= 1'b1;
        write_buf <= !write_buf;
      end
      if (rec_release) begin
        rec_full[release_buf] <= 1'b0;
        release_buf <= !release_buf;
      end
    end
  end

  // settings snapshot at the first beat
  // The pixel goes to the ring's registered select, and the selected
  // threshold and settings come back one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_select <= 1'b0;
      capture_meta <= 1'b0;
    end else begin
      capture_select <= first_beat && (first_mode == MODE_PULSE);
      capture_meta <= capture_select;
    end
  end

  // tuser[7] tells a single-pass record from a pulse record once the decode
  // has taken both as pulse records
  always_ff @(posedge clk) begin
    if (first_beat) begin
      sel_pixel <= beat_user[5:0];
      sel_single <= beat_user[7];
    end
  end

  logic meta_clock;

  pfit_clock_gate u_meta_gate (
    .clk    (clk),
    .enable (capture_meta),
    .scan_en(scan_en),
    .gclk   (meta_clock)
  );

  always_ff @(posedge meta_clock) begin
    rec_pixel[write_buf] <= sel_pixel;
    rec_thr[write_buf] <= sel_thr;
    rec_holdoff[write_buf] <= sel_holdoff;
    rec_lead[write_buf] <= sel_lead;
    rec_window[write_buf] <= sel_window;
    rec_single[write_buf] <= sel_single;
  end

endmodule

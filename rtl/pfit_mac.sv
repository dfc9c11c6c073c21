module pfit_mac
  import pfit_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    pass_start,
  input  pass_cmd_t               pass_cmd,
  output logic                    pass_done,
  output logic signed [31:0]      sum_a,
  output logic signed [31:0]      sum_b,
  output logic [40:0]             energy,
  output logic                    det_valid,
  output logic [7:0]              det_index,
  output logic [3:0][15:0]        det_sample,
  output logic                    rec_rd_en,
  output logic [8:0]              rec_rd_addr,
  input  logic [63:0]             rec_rd_data,
  output logic                    res_rd_en,
  output logic [7:0]              res_rd_addr,
  input  logic [63:0]             res_rd_data,
  output logic                    res_wr_en,
  output logic [7:0]              res_wr_addr,
  output logic [63:0]             res_wr_data,
  output logic [3:0]              tmpl_rd_en,
  output logic [3:0][8:0]         tmpl_rd_addr,
  input  logic [3:0][31:0]        tmpl_rd_data
);

  // operand codes of the first input of a multiplier
  localparam logic [1:0] OPERAND_SAMPLE = 2'd0;
  localparam logic [1:0] OPERAND_FIRST = 2'd1;
  localparam logic [1:0] OPERAND_SECOND = 2'd2;
  localparam logic [1:0] OPERAND_AMP = 2'd3;

  // issue slots per pass: two early template slots, then one per sample word
  localparam int LAST_SLOT = PASS_CYCLES + 1;

  // carry-save 16x16 signed product, Baugh-Wooley rows in a Wallace tree
  function automatic logic [63:0] carry_save(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [63:0] product_vectors(input logic [15:0] a, input logic [15:0] b);
    logic [31:0] level0 [16];
    logic [31:0] level1 [11];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];
    logic        bit_product;

    // partial products
    for (int i = 0; i < 16; i++) begin
      level0[i] = '0;
      for (int j = 0; j < 16; j++) begin
        bit_product = a[j] & b[i];
        if ((i == 15) != (j == 15)) begin
          bit_product = !bit_product;
        end
        level0[i][i + j] = bit_product;
      end
    end

    // sign correction constant in the free bits of the first row
    level0[0][16] = 1'b1;
    level0[0][31] = 1'b1;

    // compression, 16 rows to 2
    for (int g = 0; g < 5; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = carry_save(level0[3 * g], level0[3 * g + 1], level0[3 * g + 2]);
    end
    level1[10] = level0[15];

    for (int g = 0; g < 3; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = carry_save(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int g = 0; g < 2; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = carry_save(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      {level4[2 * g + 1], level4[2 * g]} = carry_save(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end

    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    return carry_save(level5[0], level5[1], level5[2]);
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end
    if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [32:0] value);
    if (value[32:31] == 2'b01) begin
      return 32'h7fff_ffff;
    end
    if (value[32:31] == 2'b10) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // command decode
  logic             start_fit;
  logic             start_subtract;
  logic             start_energy;
  logic             start_swap;
  pass_pulse_t      start_first;
  logic             start_second_enable;
  logic [1:0]       start_operand_a1;
  logic [1:0]       start_operand_a2;
  logic             start_operand_b1;
  logic             start_operand_b2;

  always_comb begin
    start_fit = pass_cmd.kind == PASS_FIT;
    start_subtract = pass_cmd.kind == PASS_SUBTRACT;
    start_energy = !start_fit && (pass_cmd.energy || pass_cmd.kind == PASS_ENERGY);

    // with energy on, the second multiplier squares, so a lone second pulse moves to the first
    start_swap = start_subtract && start_energy && !pass_cmd.t1.enable;
    start_first = start_swap ? pass_cmd.t2 : pass_cmd.t1;
    start_first.enable = (start_fit || start_subtract) && start_first.enable;
    start_second_enable = pass_cmd.t2.enable && (start_fit || (start_subtract && !start_energy));

    start_operand_a1 = OPERAND_AMP;
    start_operand_b1 = 1'b0;
    start_operand_a2 = OPERAND_AMP;
    start_operand_b2 = 1'b1;
    if (start_fit) begin
      case (pass_cmd.sum_a)
        SUM_XT2: begin
          start_operand_a1 = OPERAND_SAMPLE;
          start_operand_b1 = 1'b1;
        end
        SUM_T11: begin
          start_operand_a1 = OPERAND_FIRST;
          start_operand_b1 = 1'b0;
        end
        SUM_T12: begin
          start_operand_a1 = OPERAND_FIRST;
          start_operand_b1 = 1'b1;
        end
        SUM_T22: begin
          start_operand_a1 = OPERAND_SECOND;
          start_operand_b1 = 1'b1;
        end
        default: begin
          start_operand_a1 = OPERAND_SAMPLE;
          start_operand_b1 = 1'b0;
        end
      endcase
      case (pass_cmd.sum_b)
        SUM_XT2: begin
          start_operand_a2 = OPERAND_SAMPLE;
          start_operand_b2 = 1'b1;
        end
        SUM_T11: begin
          start_operand_a2 = OPERAND_FIRST;
          start_operand_b2 = 1'b0;
        end
        SUM_T12: begin
          start_operand_a2 = OPERAND_FIRST;
          start_operand_b2 = 1'b1;
        end
        SUM_T22: begin
          start_operand_a2 = OPERAND_SECOND;
          start_operand_b2 = 1'b1;
        end
        default: begin
          start_operand_a2 = OPERAND_SAMPLE;
          start_operand_b2 = 1'b0;
        end
      endcase
    end
  end

  // command registers
  logic             command_clock;
  logic             fit_mode;
  logic             square_mode;
  logic             detect_mode;
  logic             subtract_first;
  logic             subtract_second;
  logic             write_mode;
  logic             source_residual;
  logic             record_buffer;
  logic [1:0]       operand_a1;
  logic [1:0]       operand_a2;
  logic             operand_b1;
  logic             operand_b2;
  logic [1:0]       pulse_enable;
  logic [1:0][1:0]  pulse_phase;
  logic [1:0][9:0]  pulse_onset;
  logic [1:0][15:0] pulse_amp;

  pfit_clock_gate u_command_gate (
    .clk    (clk),
    .enable (pass_start),
    .scan_en(scan_en),
    .gclk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    fit_mode <= start_fit;
    square_mode <= start_energy;
    detect_mode <= pass_cmd.detect || pass_cmd.kind == PASS_DETECT;
    subtract_first <= !start_fit;
    subtract_second <= !start_fit && !start_energy;
    write_mode <= start_subtract && pass_cmd.write_residual;
    source_residual <= !start_fit && pass_cmd.kind != PASS_DETECT && pass_cmd.from_residual;
    record_buffer <= pass_cmd.rec_buf;
    operand_a1 <= start_operand_a1;
    operand_a2 <= start_operand_a2;
    operand_b1 <= start_operand_b1;
    operand_b2 <= start_operand_b2;
    pulse_enable <= {start_second_enable, start_first.enable};
    pulse_phase <= {pass_cmd.t2.phase, start_first.phase};
    pulse_onset <= {pass_cmd.t2.onset, start_first.onset};
    pulse_amp <= {pass_cmd.t2.amp, start_first.amp};
  end

  // template alignment
  // Macro m holds the template values k with k mod 4 = m. For a pulse with onset
  // 4q + r it feeds lane (m + r) mod 4, and its value k = 4j + m is needed in
  // cycle j + q + wrap, where wrap is set when m + r >= 4.
  logic [1:0][3:0]  macro_wrap;
  logic [1:0][3:0]  straddle;
  logic [1:0][3:0][1:0] word_lag;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int m = 0; m < 4; m++) begin
        macro_wrap[p][m] = (m + int'(pulse_onset[p][1:0])) >= 4;

        // The first pulse reads in even slots and the second in odd ones. When the
        // lag q + wrap has the other parity, a word's two values straddle two reads.
        straddle[p][m] = pulse_onset[p][2] ^ macro_wrap[p][m] ^ p[0];

        if (p == 0) begin
          word_lag[p][m] = 2'd1 + {1'b0, pulse_onset[p][2] & macro_wrap[p][m]};
        end else begin
          word_lag[p][m] = {1'b0, pulse_onset[p][2] | macro_wrap[p][m]};
        end
      end
    end
  end

  // issue counter
  logic       issue_run;
  logic [8:0] issue_slot;
  logic       busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_run <= 1'b0;
      issue_slot <= '0;
    end else if (pass_start) begin
      issue_run <= 1'b1;
      issue_slot <= '0;
    end else if (issue_run) begin
      issue_slot <= issue_slot + 9'd1;
      if (issue_slot == 9'(LAST_SLOT)) begin
        issue_run <= 1'b0;
      end
    end
  end

  // read addresses
  // Slot e reads the first pulse's template when e is even and the second's when
  // odd, at word e/2 - (onset div 8) - word_lag. A word out of range reads as zero.
  logic             issue_pulse;
  logic [7:0]       issue_pair;
  logic signed [9:0] issue_base;
  logic [3:0]       issue_read;
  logic [3:0][8:0]  issue_address;
  logic             issue_sample;
  logic [7:0]       issue_index;

  always_comb begin
    issue_pulse = issue_slot[0];
    issue_pair = issue_slot[8:1];
    issue_base = $signed({2'b00, issue_pair}) - $signed({3'b000, pulse_onset[issue_pulse][9:3]});
    for (int m = 0; m < 4; m++) begin
      logic signed [9:0] word;
      word = issue_base - $signed({8'd0, word_lag[issue_pulse][m]});
      issue_read[m] = issue_run && pulse_enable[issue_pulse] && word >= 0 && word <= 127;
      issue_address[m] = {pulse_phase[issue_pulse], word[6:0]};
    end
    issue_sample = issue_run && issue_slot >= 9'd2;
    issue_index = 8'(issue_slot - 9'd2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_rd_en <= '0;
      rec_rd_en <= 1'b0;
      res_rd_en <= 1'b0;
    end else begin
      tmpl_rd_en <= issue_read;
      rec_rd_en <= issue_sample && !source_residual;
      res_rd_en <= issue_sample && source_residual;
    end
  end

  always_ff @(posedge clk) begin
    tmpl_rd_addr <= issue_address;
    rec_rd_addr <= {record_buffer, issue_index};
    res_rd_addr <= issue_index;
  end

  // slot tags through the macro access
  logic [2:0]       slot_valid;
  logic [2:0]       slot_pulse;
  logic [1:0][3:0]  slot_read;
  logic             slot_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_pulse <= '0;
      slot_read <= '0;
      slot_fresh <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[1:0], issue_run};
      slot_pulse <= {slot_pulse[1:0], issue_pulse};
      slot_read <= {slot_read[0], tmpl_rd_en};
      slot_fresh <= slot_pulse[2];
    end
  end

  // sample tags; stage 2 selects, stage 6 holds the lane output
  localparam int STAGES = 7;
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][7:0] stage_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_index <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], rec_rd_en || res_rd_en};
      stage_index <= {stage_index[STAGES-2:0], res_rd_addr};
    end
  end

  // square tags, set only in a pass with energy so that none outlives its pass
  logic [3:0] square_valid;
  logic [2:0] square_first;
  logic [3:0] square_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= '0;
      square_first <= '0;
      square_last <= '0;
    end else begin
      square_valid <= {square_valid[2:0], stage_valid[6] && square_mode};
      square_first <= {square_first[1:0], stage_index[6] == 8'd0};
      square_last <= {square_last[2:0], stage_index[6] == 8'd255};
    end
  end

  // datapath clock, running from the start of a pass to its end
  logic datapath_clock;

  pfit_clock_gate u_datapath_gate (
    .clk    (clk),
    .enable (busy),
    .scan_en(scan_en),
    .gclk   (datapath_clock)
  );

  // template words, one hold register and one upper half per macro and pulse
  logic [1:0]            hold_clock;
  logic [1:0][3:0][31:0] hold_word;
  logic [1:0][3:0][15:0] hold_upper;

  for (genvar p = 0; p < 2; p++) begin : g_hold
    pfit_clock_gate u_hold_gate (
      .clk    (clk),
      .enable (slot_valid[2] && slot_pulse[2] == p[0]),
      .scan_en(scan_en),
      .gclk   (hold_clock[p])
    );

    logic [3:0][31:0] word;
    logic [3:0][15:0] upper;

    always_ff @(posedge hold_clock[p]) begin
      for (int m = 0; m < 4; m++) begin
        word[m] <= slot_read[1][m] ? tmpl_rd_data[m] : 32'd0;
        upper[m] <= word[m][31:16];
      end
    end

    assign hold_word[p] = word;
    assign hold_upper[p] = upper;
  end

  // sample words
  logic [3:0][15:0] sample_word;

  always_ff @(posedge datapath_clock) begin
    sample_word <= source_residual ? res_rd_data : rec_rd_data;
  end

  // stage 2: alignment and operand selection
  logic [1:0][3:0][15:0] macro_value;
  logic [1:0][3:0][15:0] lane_template;
  logic [3:0][15:0]      next_a1;
  logic [3:0][15:0]      next_b1;
  logic [3:0][15:0]      next_a2;
  logic [3:0][15:0]      next_b2;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int m = 0; m < 4; m++) begin
        logic fresh;
        fresh = slot_fresh == p[0];
        if (straddle[p][m]) begin
          macro_value[p][m] = fresh ? hold_upper[p][m] : hold_word[p][m][15:0];
        end else begin
          macro_value[p][m] = fresh ? hold_word[p][m][15:0] : hold_word[p][m][31:16];
        end
      end
      for (int l = 0; l < 4; l++) begin
        lane_template[p][l] = macro_value[p][2'(l - pulse_onset[p][1:0])];
      end
    end

    for (int l = 0; l < 4; l++) begin
      case (operand_a1)
        OPERAND_SAMPLE: next_a1[l] = sample_word[l];
        OPERAND_FIRST: next_a1[l] = lane_template[0][l];
        OPERAND_SECOND: next_a1[l] = lane_template[1][l];
        default: next_a1[l] = pulse_amp[0];
      endcase
      case (operand_a2)
        OPERAND_SAMPLE: next_a2[l] = sample_word[l];
        OPERAND_FIRST: next_a2[l] = lane_template[0][l];
        OPERAND_SECOND: next_a2[l] = lane_template[1][l];
        default: next_a2[l] = pulse_amp[1];
      endcase
      next_b1[l] = operand_b1 ? lane_template[1][l] : lane_template[0][l];
      next_b2[l] = operand_b2 ? lane_template[1][l] : lane_template[0][l];
    end
  end

  // operand registers; in a square pass the second multiplier takes the lane output
  logic [3:0][15:0] operand_a1_q;
  logic [3:0][15:0] operand_b1_q;
  logic [3:0][15:0] operand_a2_q;
  logic [3:0][15:0] operand_b2_q;
  logic [3:0][15:0] source_operand;
  logic [3:0][15:0] lane_out;

  always_ff @(posedge datapath_clock) begin
    operand_a1_q <= next_a1;
    operand_b1_q <= next_b1;
    operand_a2_q <= square_mode ? lane_out : next_a2;
    operand_b2_q <= square_mode ? lane_out : next_b2;
    source_operand <= sample_word;
  end

  // products, compression then final add
  logic [3:0][63:0] vectors1;
  logic [3:0][63:0] vectors2;
  logic [3:0][15:0] source_vectors;
  logic [3:0][31:0] product1;
  logic [3:0][31:0] product2;
  logic [3:0][15:0] source_product;

  always_ff @(posedge datapath_clock) begin
    for (int l = 0; l < 4; l++) begin
      vectors1[l] <= product_vectors(operand_a1_q[l], operand_b1_q[l]);
      vectors2[l] <= product_vectors(operand_a2_q[l], operand_b2_q[l]);
    end
    source_vectors <= source_operand;
  end

  always_ff @(posedge datapath_clock) begin
    for (int l = 0; l < 4; l++) begin
      product1[l] <= vectors1[l][63:32] + vectors1[l][31:0];
      product2[l] <= vectors2[l][63:32] + vectors2[l][31:0];
    end
    source_product <= source_vectors;
  end

  // lane sums and subtraction; a fit pass streams its samples unchanged
  logic signed [33:0] lane_sum_a;
  logic signed [33:0] lane_sum_b;

  always_ff @(posedge datapath_clock) begin
    lane_sum_a <= 34'($signed(product1[0])) + 34'($signed(product1[1])) + 34'($signed(product1[2])) + 34'($signed(product1[3]));
    lane_sum_b <= 34'($signed(product2[0])) + 34'($signed(product2[1])) + 34'($signed(product2[2])) + 34'($signed(product2[3]));
    for (int l = 0; l < 4; l++) begin
      logic signed [21:0] fitted1;
      logic signed [21:0] fitted2;
      fitted1 = subtract_first ? 22'($signed(product1[l][31:12])) : 22'sd0;
      fitted2 = subtract_second ? 22'($signed(product2[l][31:12])) : 22'sd0;
      lane_out[l] <= saturate16(22'($signed(source_product[l])) - fitted1 - fitted2);
    end
  end

  // pass output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_index <= '0;
      res_wr_en <= 1'b0;
      res_wr_addr <= '0;
    end else begin
      det_valid <= stage_valid[5] && detect_mode;
      det_index <= stage_index[5];
      res_wr_en <= stage_valid[5] && write_mode;
      res_wr_addr <= stage_index[5];
    end
  end

  assign det_sample = lane_out;
  assign res_wr_data = lane_out;

  // accumulators
  logic               load_a;
  logic               load_b;
  logic               first_a;
  logic               first_b;
  logic               clock_a;
  logic               clock_b;
  logic signed [41:0] accumulator_a;
  logic signed [41:0] accumulator_b;

  assign load_a = fit_mode && stage_valid[6];
  assign load_b = load_a || square_valid[3];

  // first word flags, decoded a cycle early to keep them off the adder path
  always_ff @(posedge clk) begin
    first_a <= stage_index[5] == 8'd0;
    first_b <= square_valid[2] ? square_first[2] : stage_index[5] == 8'd0;
  end

  pfit_clock_gate u_accumulator_a_gate (
    .clk    (clk),
    .enable (load_a),
    .scan_en(scan_en),
    .gclk   (clock_a)
  );

  pfit_clock_gate u_accumulator_b_gate (
    .clk    (clk),
    .enable (load_b),
    .scan_en(scan_en),
    .gclk   (clock_b)
  );

  always_ff @(posedge clock_a) begin
    accumulator_a <= (first_a ? 42'sd0 : accumulator_a) + 42'(lane_sum_a);
  end

  always_ff @(posedge clock_b) begin
    accumulator_b <= (first_b ? 42'sd0 : accumulator_b) + 42'(lane_sum_b);
  end

  // pass end
  logic final_sums;
  logic final_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_sums <= 1'b0;
      final_energy <= 1'b0;
      pass_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      final_sums <= stage_valid[6] && stage_index[6] == 8'd255;
      final_energy <= square_valid[3] && square_last[3];
      pass_done <= (final_sums && !square_mode) || final_energy;
      if (pass_start) begin
        busy <= 1'b1;
      end else if (pass_done) begin
        busy <= 1'b0;
      end
    end
  end

  // result registers
  logic sums_clock;
  logic energy_clock;

  pfit_clock_gate u_sums_gate (
    .clk    (clk),
    .enable (final_sums && fit_mode),
    .scan_en(scan_en),
    .gclk   (sums_clock)
  );

  pfit_clock_gate u_energy_gate (
    .clk    (clk),
    .enable (final_energy),
    .scan_en(scan_en),
    .gclk   (energy_clock)
  );

  always_ff @(posedge sums_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      sum_a <= saturate32(accumulator_a[41:9]);
      sum_b <= saturate32(accumulator_b[41:9]);
    end
  end

  always_ff @(posedge energy_clock or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      energy <= accumulator_b[40:0];
    end
  end

  // a pass starts at the earliest in the cycle of the previous pass_done
  assert property (@(posedge clk) disable iff (!rst_n) !(pass_start && busy && !pass_done));

endmodule

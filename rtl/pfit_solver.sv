module pfit_solver
  import pfit_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [2:0]            count,
  input  logic [3:0][3:0][31:0] g,
  input  logic [3:0][31:0]      c,
  output logic                  done,
  output logic [3:0]            keep,
  output logic [3:0][31:0]      amp
);

  localparam int DIVIDE_STEPS = 31;
  localparam logic signed [31:0] MAX32 = 32'sh7fff_ffff;
  localparam logic signed [31:0] MIN32 = 32'sh8000_0000;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    ISSUE,
    DRAIN,
    DIVIDE,
    DIVIDE_END,
    ROW_END,
    BACK_SCAN
  } state_e;

  // what the accumulator builds
  typedef enum logic [1:0] {
    GROUP_COLUMN,
    GROUP_DIAGONAL,
    GROUP_FORWARD,
    GROUP_BACK
  } group_e;

  // lower triangle of the factor, (1,0) (2,0) (2,1) (3,0) (3,1) (3,2)
  function automatic logic [2:0] factor_index(input logic [1:0] r, input logic [1:0] k);
    case (r)
      2'd1: factor_index = 3'd0;
      2'd2: factor_index = 3'd1 + 3'(k);
      default: factor_index = 3'd3 + 3'(k);
    endcase
  endfunction

  function automatic logic [31:0] factor_read(input logic [5:0][31:0] f, input logic [2:0] index);
    case (index)
      3'd0: factor_read = f[0];
      3'd1: factor_read = f[1];
      3'd2: factor_read = f[2];
      3'd3: factor_read = f[3];
      3'd4: factor_read = f[4];
      3'd5: factor_read = f[5];
      default: factor_read = '0;
    endcase
  endfunction

  function automatic logic [31:0] gram_read(input logic [3:0][3:0][31:0] m, input logic [1:0] r,
                                            input logic [1:0] k);
    case ({r, k})
      4'b00_00: gram_read = m[0][0];
      4'b01_00: gram_read = m[1][0];
      4'b01_01: gram_read = m[1][1];
      4'b10_00: gram_read = m[2][0];
      4'b10_01: gram_read = m[2][1];
      4'b10_10: gram_read = m[2][2];
      4'b11_00: gram_read = m[3][0];
      4'b11_01: gram_read = m[3][1];
      4'b11_10: gram_read = m[3][2];
      4'b11_11: gram_read = m[3][3];
      default: gram_read = '0;
    endcase
  endfunction

  function automatic logic [31:0] row_read(input logic [2:0][31:0] v, input logic [1:0] index);
    case (index)
      2'd0: row_read = v[0];
      2'd1: row_read = v[1];
      2'd2: row_read = v[2];
      default: row_read = '0;
    endcase
  endfunction

  function automatic logic signed [31:0] saturate(input logic signed [40:0] value);
    if (value > 41'(MAX32)) begin
      saturate = MAX32;
    end else if (value < 41'(MIN32)) begin
      saturate = MIN32;
    end else begin
      saturate = value[31:0];
    end
  endfunction

  // control
  state_e     state;
  group_e     group;
  logic [2:0] rows;
  logic [1:0] row;
  logic [1:0] col;
  logic [2:0] term;
  logic [2:0] term_end;
  logic [4:0] div_step;
  logic       write_factor;
  logic       write_amp;
  logic [2:0] write_index;

  // factor, pivots and partial results
  logic [5:0][31:0]   factor;
  logic [3:0][30:0]   pivot;
  logic [2:0][31:0]   partial_row;
  logic [2:0][31:0]   forward;
  logic signed [31:0] acc;

  // product pipeline
  logic               mul_valid;
  logic               part_valid;
  logic               product_valid;
  logic signed [31:0] mul_x;
  logic signed [31:0] mul_y;
  logic signed [31:0] part_hh;
  logic signed [31:0] part_hl;
  logic signed [31:0] part_lh;
  logic [31:0]        part_ll;
  logic signed [39:0] product;

  // divider
  logic [30:0] div_remainder;
  logic [30:0] div_quotient;
  logic [30:0] div_divisor;
  logic        div_negative;
  logic        div_over;

  logic pipe_empty;
  logic group_done;
  logic issue_valid;
  logic div_load;

  assign pipe_empty = !mul_valid && !part_valid && !product_valid;
  assign group_done = (state == DRAIN) && pipe_empty;
  assign issue_valid = (state == ISSUE) && keep[term[1:0]];
  assign div_load = group_done && (group == GROUP_COLUMN || group == GROUP_FORWARD);

  // pivot rule on the finished diagonal
  logic signed [35:0] diagonal_scaled;
  logic signed [35:0] diagonal_gram;
  logic               pivot_ok;

  assign diagonal_scaled = 36'(acc) <<< PIVOT_RATIO_SHIFT;
  assign diagonal_gram = 36'($signed(gram_read(g, row, row)));
  assign pivot_ok = (acc >= PIVOT_FLOOR) && (diagonal_scaled >= diagonal_gram);

  // next group
  logic               group_load;
  group_e             next_group;
  logic [2:0]         next_term;
  logic [2:0]         next_term_end;
  logic signed [31:0] group_init;

  always_comb begin
    group_load = 1'b0;
    next_group = group;
    next_term = '0;
    next_term_end = '0;
    group_init = '0;
    case (state)
      SCAN: begin
        if (col == row) begin
          group_load = 1'b1;
          next_group = GROUP_DIAGONAL;
          next_term_end = 3'(row);
          group_init = gram_read(g, row, row);
        end else if (keep[col]) begin
          group_load = 1'b1;
          next_group = GROUP_COLUMN;
          next_term_end = 3'(col);
          group_init = gram_read(g, row, col);
        end
      end
      DRAIN: begin
        if (group_done && group == GROUP_DIAGONAL && pivot_ok) begin
          group_load = 1'b1;
          next_group = GROUP_FORWARD;
          next_term_end = 3'(row);
          group_init = c[row];
        end
      end
      BACK_SCAN: begin
        if (keep[row]) begin
          group_load = 1'b1;
          next_group = GROUP_BACK;
          next_term = 3'(row) + 3'd1;
          next_term_end = rows;
          group_init = amp[row];
        end
      end
      default: begin
      end
    endcase
  end

  // divider operands
  logic [31:0] div_magnitude;
  logic [55:0] div_dividend;
  logic [30:0] div_divisor_next;
  logic [3:0]  div_fits;
  logic [30:0] div_remainder_first;
  logic [30:0] div_quotient_first;
  logic [4:0]  div_step_first;

  assign div_magnitude = acc[31] ? 32'(-acc) : 32'(acc);
  assign div_dividend = 56'(div_magnitude) << ((group == GROUP_COLUMN) ? L_FRACTION : AMP_FRACTION);
  assign div_divisor_next = (group == GROUP_COLUMN) ? pivot[col] : pivot[row];

  // The division starts 8, 16 or 24 bits lower when the upper part of the dividend is already
  // below the divisor, because those quotient bits are zero. The first test is also the overflow test.
  assign div_fits[0] = 31'(div_dividend[55:31]) < div_divisor_next;
  assign div_fits[1] = div_dividend[55:23] < 33'(div_divisor_next);
  assign div_fits[2] = div_dividend[55:15] < 41'(div_divisor_next);
  assign div_fits[3] = div_dividend[55:7] < 49'(div_divisor_next);

  always_comb begin
    if (div_fits[3]) begin
      div_remainder_first = div_dividend[37:7];
      div_quotient_first = {div_dividend[6:0], 24'b0};
      div_step_first = 5'd6;
    end else if (div_fits[2]) begin
      div_remainder_first = div_dividend[45:15];
      div_quotient_first = {div_dividend[14:0], 16'b0};
      div_step_first = 5'd14;
    end else if (div_fits[1]) begin
      div_remainder_first = div_dividend[53:23];
      div_quotient_first = {div_dividend[22:0], 8'b0};
      div_step_first = 5'd22;
    end else begin
      div_remainder_first = 31'(div_dividend[55:31]);
      div_quotient_first = div_dividend[30:0];
      div_step_first = 5'(DIVIDE_STEPS - 1);
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= GROUP_COLUMN;
      rows <= '0;
      row <= '0;
      col <= '0;
      term <= '0;
      term_end <= '0;
      div_step <= '0;
      write_factor <= 1'b0;
      write_amp <= 1'b0;
      write_index <= '0;
      keep <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      write_factor <= 1'b0;
      write_amp <= 1'b0;

      if (group_load) begin
        group <= next_group;
        term <= next_term;
        term_end <= next_term_end;
        state <= (next_term == next_term_end) ? DRAIN : ISSUE;
      end

      case (state)
        IDLE: begin
          if (start) begin
            rows <= (count > 3'd4) ? 3'd4 : count;
            keep <= '0;
            row <= '0;
            col <= '0;
            state <= (count == 3'd0) ? ROW_END : SCAN;
          end
        end

        SCAN: begin
          if (!group_load) begin
            col <= col + 2'd1;
          end
        end

        ISSUE: begin
          term <= term + 3'd1;
          if (term + 3'd1 == term_end) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (group_done) begin
            case (group)
              GROUP_COLUMN, GROUP_FORWARD: begin
                div_step <= div_step_first;
                state <= DIVIDE;
              end
              GROUP_DIAGONAL: begin
                keep[row] <= pivot_ok;
                if (!pivot_ok) begin
                  state <= ROW_END;
                end
              end
              default: begin
                if (row == 2'd0) begin
                  done <= 1'b1;
                  state <= IDLE;
                end else begin
                  row <= row - 2'd1;
                  state <= BACK_SCAN;
                end
              end
            endcase
          end
        end

        DIVIDE: begin
          div_step <= div_step - 5'd1;
          if (div_over || div_step == 5'd0) begin
            state <= DIVIDE_END;
          end
        end

        // The quotient passes through the accumulator and is written a cycle later. Nothing
        // reads it before then, and the negation stays off the wide write fan-out.
        DIVIDE_END: begin
          write_index <= factor_index(row, col);
          if (group == GROUP_COLUMN) begin
            write_factor <= 1'b1;
            col <= col + 2'd1;
            state <= SCAN;
          end else begin
            write_amp <= 1'b1;
            state <= ROW_END;
          end
        end

        // a count of 0 passes here with rows = 0 and ends at once
        ROW_END: begin
          if (3'(row) + 3'd1 >= rows) begin
            if (rows == 3'd0) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= BACK_SCAN;
            end
          end else begin
            row <= row + 2'd1;
            col <= '0;
            state <= SCAN;
          end
        end

        BACK_SCAN: begin
          if (!group_load) begin
            if (row == 2'd0) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              row <= row - 2'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operand select
  logic [1:0]  factor_row;
  logic [1:0]  factor_col;
  logic [31:0] operand_y;

  always_comb begin
    case (group)
      GROUP_COLUMN: begin
        factor_row = col;
        factor_col = term[1:0];
      end
      GROUP_BACK: begin
        factor_row = term[1:0];
        factor_col = row;
      end
      default: begin
        factor_row = row;
        factor_col = term[1:0];
      end
    endcase
    case (group)
      GROUP_FORWARD: operand_y = row_read(forward, term[1:0]);
      GROUP_BACK: operand_y = amp[term[1:0]];
      default: operand_y = row_read(partial_row, term[1:0]);
    endcase
  end

  // product valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      part_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      mul_valid <= issue_valid;
      part_valid <= mul_valid;
      product_valid <= part_valid;
    end
  end

  // product as four 16x16 parts, then their sum, each stage clocked only for a valid term
  logic operand_clock;
  logic part_clock;
  logic product_clock;

  pfit_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (issue_valid),
    .scan_en(scan_en),
    .gclk   (operand_clock)
  );

  pfit_clock_gate u_part_gate (
    .clk    (clk),
    .enable (mul_valid),
    .scan_en(scan_en),
    .gclk   (part_clock)
  );

  pfit_clock_gate u_product_gate (
    .clk    (clk),
    .enable (part_valid),
    .scan_en(scan_en),
    .gclk   (product_clock)
  );

  always_ff @(posedge operand_clock) begin
    mul_x <= factor_read(factor, factor_index(factor_row, factor_col));
    mul_y <= operand_y;
  end

  always_ff @(posedge part_clock) begin
    part_hh <= $signed(mul_x[31:16]) * $signed(mul_y[31:16]);
    part_hl <= $signed(mul_x[31:16]) * $signed({1'b0, mul_y[15:0]});
    part_lh <= $signed({1'b0, mul_x[15:0]}) * $signed(mul_y[31:16]);
    part_ll <= mul_x[15:0] * mul_y[15:0];
  end

  always_ff @(posedge product_clock) begin
    product <= 40'(((64'(part_hh) <<< 32) + (64'(part_hl) <<< 16) + (64'(part_lh) <<< 16)
                    + $signed({32'b0, part_ll})) >>> L_FRACTION);
  end

  // one quotient bit a step
  logic [31:0] div_shifted;
  logic [30:0] div_trial;
  logic        div_bit;

  assign div_shifted = {div_remainder, div_quotient[30]};
  assign div_bit = div_shifted >= {1'b0, div_divisor};
  assign div_trial = 31'(div_shifted - {1'b0, div_divisor});

  logic divisor_clock;
  logic divide_clock;

  pfit_clock_gate u_divisor_gate (
    .clk    (clk),
    .enable (div_load),
    .scan_en(scan_en),
    .gclk   (divisor_clock)
  );

  pfit_clock_gate u_divide_gate (
    .clk    (clk),
    .enable (div_load || (state == DIVIDE)),
    .scan_en(scan_en),
    .gclk   (divide_clock)
  );

  always_ff @(posedge divisor_clock) begin
    div_divisor <= div_divisor_next;
    div_negative <= acc[31];
    div_over <= !div_fits[0];
  end

  always_ff @(posedge divide_clock) begin
    if (div_load) begin
      div_remainder <= div_remainder_first;
      div_quotient <= div_quotient_first;
    end else begin
      div_remainder <= div_bit ? div_trial : div_shifted[30:0];
      div_quotient <= {div_quotient[29:0], div_bit};
    end
  end

  logic signed [31:0] div_result;

  always_comb begin
    if (div_over) begin
      div_result = div_negative ? MIN32 : MAX32;
    end else if (div_negative) begin
      div_result = -$signed({1'b0, div_quotient});
    end else begin
      div_result = $signed({1'b0, div_quotient});
    end
  end

  // accumulator
  // It stays on the free clock, because its load condition runs through the
  // pivot test and would arrive at a gate too late.
  logic signed [31:0] product_sat;
  logic signed [40:0] acc_difference;

  assign product_sat = saturate(41'(product));
  assign acc_difference = 41'(acc) - 41'(product_sat);

  always_ff @(posedge clk) begin
    if (group_load) begin
      acc <= group_init;
    end else if (product_valid) begin
      acc <= saturate(acc_difference);
    end else if (state == DIVIDE_END) begin
      acc <= div_result;
    end
  end

  // results, one clock for each kind
  logic partial_clock;
  logic pivot_clock;
  logic forward_clock;
  logic factor_clock;
  logic amp_clock;

  pfit_clock_gate u_partial_gate (
    .clk    (clk),
    .enable (group_done && group == GROUP_COLUMN),
    .scan_en(scan_en),
    .gclk   (partial_clock)
  );

  pfit_clock_gate u_pivot_gate (
    .clk    (clk),
    .enable (group_done && group == GROUP_DIAGONAL),
    .scan_en(scan_en),
    .gclk   (pivot_clock)
  );

  pfit_clock_gate u_forward_gate (
    .clk    (clk),
    .enable (group_done && group == GROUP_FORWARD),
    .scan_en(scan_en),
    .gclk   (forward_clock)
  );

  pfit_clock_gate u_factor_gate (
    .clk    (clk),
    .enable (write_factor),
    .scan_en(scan_en),
    .gclk   (factor_clock)
  );

  pfit_clock_gate u_amp_gate (
    .clk    (clk),
    .enable ((state == IDLE && start) || write_amp || (group_done && group == GROUP_BACK)),
    .scan_en(scan_en),
    .gclk   (amp_clock)
  );

  always_ff @(posedge partial_clock) begin
    for (int i = 0; i < 3; i++) begin
      if (col == 2'(i)) begin
        partial_row[i] <= acc;
      end
    end
  end

  always_ff @(posedge pivot_clock) begin
    pivot[row] <= acc[30:0];
  end

  always_ff @(posedge forward_clock) begin
    for (int i = 0; i < 3; i++) begin
      if (row == 2'(i)) begin
        forward[i] <= acc;
      end
    end
  end

  always_ff @(posedge factor_clock) begin
    for (int i = 0; i < 6; i++) begin
      if (write_index == 3'(i)) begin
        factor[i] <= acc;
      end
    end
  end

  always_ff @(posedge amp_clock) begin
    if (state == IDLE) begin
      amp <= '0;
    end else begin
      amp[row] <= acc;
    end
  end

  // checks
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> state == IDLE);
  count_in_range: assert property (@(posedge clk) disable iff (!rst_n) start |-> count inside {[3'd1 : 3'd4]});
  divisor_above_floor: assert property (@(posedge clk) disable iff (!rst_n) div_load |-> div_divisor_next >= 31'(PIVOT_FLOOR));

endmodule

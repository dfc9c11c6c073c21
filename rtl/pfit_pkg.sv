package pfit_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int SAMPLES = 1024;
  localparam int BEATS = SAMPLES / 2;
  localparam int PASS_CYCLES = SAMPLES / LANES;
  localparam int PULSES = 4;
  localparam int ITERATIONS = 3;
  localparam int PIXELS = 64;
  localparam int SEGMENT_BYTES = 132;
  localparam int EVENT_DEPTH = 4;

  // fixed-point rules
  localparam int SUM_SHIFT = 9;
  localparam int L_FRACTION = 24;
  localparam int AMP_FRACTION = 16;
  localparam int SUB_FRACTION = 12;
  localparam int PIVOT_FLOOR = 1024;
  localparam int PIVOT_RATIO_SHIFT = 4;
  localparam int MIN_HOLDOFF = 16;
  localparam int ENERGY_SHIFT = 10;

  // record kinds in s_axis_tuser[7:6]
  localparam logic [1:0] KIND_PULSE = 2'b00;
  localparam logic [1:0] KIND_TEMPLATE = 2'b01;
  localparam logic [1:0] KIND_SINGLE = 2'b10;

  typedef enum logic [1:0] {
    PASS_DETECT,
    PASS_FIT,
    PASS_SUBTRACT,
    PASS_ENERGY
  } pass_kind_e;

  // the two sums of a fit pass
  typedef enum logic [2:0] {
    SUM_XT1,
    SUM_XT2,
    SUM_T11,
    SUM_T12,
    SUM_T22
  } sum_sel_e;

  typedef struct packed {
    logic               enable;
    logic [9:0]         onset;
    logic [1:0]         phase;
    logic signed [15:0] amp;
  } pass_pulse_t;

  typedef struct packed {
    pass_kind_e  kind;
    logic        rec_buf;
    logic        from_residual;
    logic        write_residual;
    logic        energy;
    logic        detect;
    sum_sel_e    sum_a;
    sum_sel_e    sum_b;
    pass_pulse_t t1;
    pass_pulse_t t2;
  } pass_cmd_t;

endpackage

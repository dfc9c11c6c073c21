module pfit_event
  import pfit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [63:0] push_word,
  output logic        push_ready,

  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready
);

  localparam int PTR_BITS = $clog2(EVENT_DEPTH);

  logic [EVENT_DEPTH-1:0][63:0] queue;
  logic [PTR_BITS-1:0]          write_ptr;
  logic [PTR_BITS-1:0]          read_ptr;
  logic [PTR_BITS:0]            count;
  logic                         push;
  logic                         pop;

  assign push_ready = (count != EVENT_DEPTH[PTR_BITS:0]);
  assign push = push_valid && push_ready;

  // The output register reloads at the edge that takes its word, so
  // evt_ready goes to its enable without a register of its own.
  assign pop = (count != '0) && (!evt_valid || evt_ready);

  // queue, one clock for each entry
  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [63:0] word;

    pfit_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (push && write_ptr == PTR_BITS'(i)),
      .scan_en(scan_en),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= push_word;
    end

    assign queue[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else if (pop) begin
      evt_valid <= 1'b1;
    end else if (evt_ready) begin
      evt_valid <= 1'b0;
    end
  end

  logic data_clock;

  pfit_clock_gate u_data_gate (
    .clk    (clk),
    .enable (pop),
    .scan_en(scan_en),
    .gclk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    evt_data <= queue[read_ptr];
  end

endmodule

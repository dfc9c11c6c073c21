module sram_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        deep_wr_en,
  input  logic [3:0]  deep_wr_mask,
  input  logic [8:0]  deep_wr_addr,
  input  logic [31:0] deep_wr_data,
  input  logic        deep_rd_en,
  input  logic [8:0]  deep_rd_addr,
  input  logic        shallow_wr_en,
  input  logic [3:0]  shallow_wr_mask,
  input  logic [7:0]  shallow_wr_addr,
  input  logic [31:0] shallow_wr_data,
  input  logic        shallow_rd_en,
  input  logic [7:0]  shallow_rd_addr
);

  logic [31:0] deep_rd_data;
  logic [31:0] shallow_rd_data;

  pfit_sram_512x32 deep (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .wr_en  (deep_wr_en),
    .wr_mask(deep_wr_mask),
    .wr_addr(deep_wr_addr),
    .wr_data(deep_wr_data),
    .rd_en  (deep_rd_en),
    .rd_addr(deep_rd_addr),
    .rd_data(deep_rd_data)
  );

  pfit_sram_256x32 shallow (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .wr_en  (shallow_wr_en),
    .wr_mask(shallow_wr_mask),
    .wr_addr(shallow_wr_addr),
    .wr_data(shallow_wr_data),
    .rd_en  (shallow_rd_en),
    .rd_addr(shallow_rd_addr),
    .rd_data(shallow_rd_data)
  );

  clock_toggle u_clock (.clk(clk));

  // reset until the first clock edge
  // Reset, scan_en and the enables are otherwise free in every phase, so
  // that a reset may start or end next to any edge.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // one check on each port clock
  port_gate_check deep_write (
    .clk       (clk),
    .started   (started),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .select    (deep_wr_en),
    .port_clock(deep.write_clock)
  );

  port_gate_check deep_read (
    .clk       (clk),
    .started   (started),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .select    (deep_rd_en),
    .port_clock(deep.read_clock)
  );

  port_gate_check shallow_write (
    .clk       (clk),
    .started   (started),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .select    (shallow_wr_en),
    .port_clock(shallow.write_clock)
  );

  port_gate_check shallow_read (
    .clk       (clk),
    .started   (started),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .select    (shallow_rd_en),
    .port_clock(shallow.read_clock)
  );

endmodule

module port_gate_check (
  input  logic clk,
  input  logic started,
  input  logic rst_n,
  input  logic scan_en,
  input  logic select,
  input  logic port_clock
);

  // the macro's chip select register, and a toggle for each port clock edge
  // The select register has no initial value, so that the proof starts from
  // a port left selected before the reset as well as from an idle one.
  logic held_select;
  logic port_toggle;

  always_ff @(posedge port_clock) begin
    held_select <= select;
    port_toggle <= !port_toggle;
  end

  // inputs at the last clk edge
  logic toggle_before;
  logic select_sampled;
  logic reset_sampled;
  logic scan_sampled;

  always_ff @(posedge clk) begin
    toggle_before <= port_toggle;
    select_sampled <= select;
    reset_sampled <= !rst_n;
    scan_sampled <= scan_en;
  end

  logic port_edge;

  assign port_edge = port_toggle != toggle_before;

  // A selected cycle, a cycle in reset and a scan cycle all clock the port.
  // With no port edge at a clk edge, the last port edge must have sampled
  // the chip select high, or the macro keeps driving its wordline.
  always_comb begin
    if (started) begin
      if (select_sampled || reset_sampled || scan_sampled) begin
        assert (port_edge);
      end
      if (!port_edge) begin
        assert (!held_select);
      end
    end
  end

endmodule

`timescale 1ns / 1ps

module sram_gate_tb;

  localparam realtime CLK_PERIOD = 10ns;
  localparam int IDLE_CYCLES = 300;
  localparam int BURST = 64;
  localparam int SCAN_CYCLES = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] deep_wr_data = '0;
  logic [31:0] shallow_wr_data = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] deep_rd_data;
  logic [31:0] shallow_rd_data;

  always #(CLK_PERIOD / 2) clk = !clk;

  pfit_sram_512x32 deep (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .wr_en  (wr_en),
    .wr_mask(4'hf),
    .wr_addr(wr_addr),
    .wr_data(deep_wr_data),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(deep_rd_data)
  );

  pfit_sram_256x32 shallow (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .wr_en  (wr_en),
    .wr_mask(4'hf),
    .wr_addr(wr_addr[7:0]),
    .wr_data(shallow_wr_data),
    .rd_en  (rd_en),
    .rd_addr(rd_addr[7:0]),
    .rd_data(shallow_rd_data)
  );

  // port clock edges
  int deep_write_edges = 0;
  int deep_read_edges = 0;
  int shallow_write_edges = 0;
  int shallow_read_edges = 0;

  always @(posedge deep.write_clock) deep_write_edges++;
  always @(posedge deep.read_clock) deep_read_edges++;
  always @(posedge shallow.write_clock) shallow_write_edges++;
  always @(posedge shallow.read_clock) shallow_read_edges++;

  int errors = 0;
  int reads = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0t] %s", $realtime, message);
  endfunction

  function automatic logic [31:0] word(int salt, int address);
    return (32'(address) * 32'h9e3779b1) ^ (32'(salt) << 24) ^ 32'h0000a5c3;
  endfunction

  // Inputs change 1 ns after the rising edge, so that no simulator can take
  // them at that edge.
  task automatic next_cycle();
    @(posedge clk);
    #1ns;
  endtask

  task automatic write_burst(int first, int count);
    for (int n = 0; n < count; n++) begin
      wr_en = 1'b1;
      wr_addr = 9'(first + n);
      deep_wr_data = word(1, first + n);
      shallow_wr_data = word(2, first + n);
      next_cycle();
    end
    wr_en = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // rd_data is the word read at the edge before, taken at the next edge
  task automatic read_check(int address, string label);
    logic [31:0] deep_expected;
    logic [31:0] shallow_expected;
    deep_expected = word(1, address);
    shallow_expected = word(2, address);
    rd_en = 1'b1;
    rd_addr = 9'(address);
    next_cycle();
    rd_en = 1'b0;
    next_cycle();
    reads++;
    if (deep_rd_data !== deep_expected) begin
      fail($sformatf("%s: 512x32 word %0d read %h, written %h", label, address, deep_rd_data, deep_expected));
    end
    if (shallow_rd_data !== shallow_expected) begin
      fail($sformatf("%s: 256x32 word %0d read %h, written %h", label, address, shallow_rd_data, shallow_expected));
    end
  endtask

  // the select registers of the macro models, which must be clear whenever
  // a port clock rests
  task automatic selects_clear(string label);
    if (deep.u_macro.select0 !== 1'b0) fail($sformatf("%s: 512x32 port 0 left selected (%b)", label, deep.u_macro.select0));
    if (deep.u_macro.select1 !== 1'b0) fail($sformatf("%s: 512x32 port 1 left selected (%b)", label, deep.u_macro.select1));
    if (shallow.u_macro.select0 !== 1'b0) fail($sformatf("%s: 256x32 port 0 left selected (%b)", label, shallow.u_macro.select0));
    if (shallow.u_macro.select1 !== 1'b0) fail($sformatf("%s: 256x32 port 1 left selected (%b)", label, shallow.u_macro.select1));
  endtask

  task automatic edge_count(string label, int deep_write, int deep_read, int shallow_write, int shallow_read,
                            int write_expected, int read_expected);
    if (deep_write != write_expected || shallow_write != write_expected) begin
      fail($sformatf("%s: write clock edges %0d and %0d, expected %0d", label, deep_write, shallow_write, write_expected));
    end
    if (deep_read != read_expected || shallow_read != read_expected) begin
      fail($sformatf("%s: read clock edges %0d and %0d, expected %0d", label, deep_read, shallow_read, read_expected));
    end
  endtask

  task automatic idle_counted(string label, int write_expected, int read_expected);
    int deep_write;
    int deep_read;
    int shallow_write;
    int shallow_read;
    deep_write = deep_write_edges;
    deep_read = deep_read_edges;
    shallow_write = shallow_write_edges;
    shallow_read = shallow_read_edges;
    idle(IDLE_CYCLES);
    edge_count(label, deep_write_edges - deep_write, deep_read_edges - deep_read,
               shallow_write_edges - shallow_write, shallow_read_edges - shallow_read, write_expected, read_expected);
    selects_clear(label);
  endtask

  initial begin
    int deep_write;
    int deep_read;
    int shallow_write;
    int shallow_read;

    // power-up reset with no port selected
    #1ns;
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(2);
    selects_clear("after power-up reset");

    // burst, idle, then the last word and earlier ones
    // The closing edge falls in the first idle cycle, so each write clock
    // has one edge in the idle stretch and each read clock none.
    write_burst(0, BURST);
    idle_counted("idle after burst", 1, 0);
    read_check(BURST - 1, "last word after idle");
    read_check(0, "first word");
    read_check(1, "second word");
    read_check(BURST / 2, "middle word");
    read_check(BURST - 2, "word before last");
    idle_counted("idle after reads", 0, 0);

    // reset in the cycle after the last write, then the first edge after it
    write_burst(100, 8);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle_counted("idle after reset", 1, 1);
    read_check(107, "last word before reset");
    read_check(100, "first word before reset");

    // scan shift opens every port clock
    scan_en = 1'b1;
    deep_write = deep_write_edges;
    deep_read = deep_read_edges;
    shallow_write = shallow_write_edges;
    shallow_read = shallow_read_edges;
    idle(SCAN_CYCLES);
    edge_count("scan shift", deep_write_edges - deep_write, deep_read_edges - deep_read,
               shallow_write_edges - shallow_write, shallow_read_edges - shallow_read, SCAN_CYCLES, SCAN_CYCLES);
    scan_en = 1'b0;
    idle_counted("idle after scan", 0, 0);

    // one write and a read of it, then the burst's last word again
    write_burst(200, 1);
    idle_counted("idle after one write", 1, 0);
    read_check(200, "single word");
    read_check(BURST - 1, "last word at the end");

    $display("sram_gate: %0d reads of both macros checked, port clock edges %0d %0d %0d %0d", reads,
             deep_write_edges, deep_read_edges, shallow_write_edges, shallow_read_edges);
    if (errors != 0) $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule

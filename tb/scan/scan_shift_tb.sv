`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam realtime PERIOD = 40ns;
  localparam int WALK = 32;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] scan_in = 'x;
  wire  [7:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  // the ring clock lags by a quarter period, so that each domain is driven and
  // strobed by its own edges
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = !ring_clk;
  end

  pfit dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (8'd0),
    .s_axis_tready  (),
    .evt_data       (),
    .evt_valid      (),
    .evt_ready      (1'b0),
    .trace_in_data  (96'd0),
    .trace_in_valid (1'b0),
    .trace_out_data (),
    .trace_out_valid(),
    .ring_din       (8'd0),
    .ring_shift     (1'b0),
    .ring_update    (1'b0),
    .ring_dout      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int    length [CHAINS];
  bit    stream [CHAINS][$];
  int    pattern;
  int    seed;
  int    errors;
  int    wrong [CHAINS];
  int    checked [CHAINS];
  int    first_known [CHAINS];
  bit    loaded;
  bit    done [CHAINS];

  function automatic void fail(int chain, string message);
    errors++;
    $display("BENCH FAIL chain %0d: %s", chain, message);
  endfunction

  function automatic void mismatch(int chain, string message);
    wrong[chain]++;
    if (wrong[chain] <= 4) fail(chain, message);
    else errors++;
  endfunction

  // chain lengths from the stitch list
  task automatic read_chains(string path);
    int    file;
    int    line_number;
    int    chain;
    string line;
    string name;
    string rest;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "BENCH FAIL cannot read %s", path);
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      rest = "";
      if ($sscanf(line, "%d %s %s", chain, name, rest) != 2 || chain < 0 || chain >= CHAINS)
        $fatal(1, "BENCH FAIL %s line %0d not understood: %s", path, line_number, line);
      length[chain]++;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (length[i] == 0) $fatal(1, "BENCH FAIL %s lists no flop of chain %0d", path, i);
  endtask

  // Walking one, walking zero, then random bits. The walking bit sits at another place
  // in each chain, so that two chains of one length cannot stand in for each other.
  function automatic bit pattern_bit(int chain, int k);
    if (k < WALK) return k == 3 + 2 * chain;
    if (k < 2 * WALK) return k != WALK + 3 + 2 * chain;
    return 1'($urandom);
  endfunction

  initial begin
    string path;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "BENCH FAIL no +chains=FILE given");
    if (!$value$plusargs("pattern=%d", pattern)) pattern = 512;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (pattern < 2 * WALK + 64) $fatal(1, "BENCH FAIL pattern of %0d bits is too short", pattern);
    read_chains(path);
    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++)
      for (int k = 0; k < length[i] + pattern; k++) stream[i].push_back(pattern_bit(i, k));
    loaded = 1;
  end

  // Bit k of a chain's stream is at scan_in over edge k + 1, so after edge j the
  // output must show bit j - length. It is strobed three quarters into the cycle.
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    wire chain_clk = i == RING_CHAIN ? ring_clk : clk;

    initial begin
      wait (loaded);
      @(negedge chain_clk);
      scan_in[i] = stream[i][0];
      first_known[i] = -1;
      for (int j = 1; j < stream[i].size(); j++) begin
        @(posedge chain_clk);
        #(PERIOD / 4);
        scan_in[i] = stream[i][j];
        #(PERIOD / 2);
        if (first_known[i] < 0 && !$isunknown(scan_out[i])) first_known[i] = j;
        if (j >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== stream[i][j - length[i]])
            mismatch(i, $sformatf("scan_out %b after edge %0d, expected %b (bit %0d in)",
                                  scan_out[i], j, stream[i][j - length[i]], j - length[i]));
        end
      end
      if (first_known[i] != length[i])
        fail(i, $sformatf("first known output after edge %0d, expected after edge %0d",
                          first_known[i], length[i]));
      if (checked[i] != pattern) fail(i, $sformatf("%0d bits checked", checked[i]));
      done[i] = 1;
    end
  end

  initial begin
    wait (loaded);
    for (int i = 0; i < CHAINS; i++) wait (done[i]);
    for (int i = 0; i < CHAINS; i++)
      $display("chain %0d on %s: %0d flops, first known output after edge %0d, %0d of %0d bits wrong",
               i, i == RING_CHAIN ? "ring_clk" : "clk", length[i], first_known[i], wrong[i],
               checked[i]);
    if (errors != 0) $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 100_000);
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule

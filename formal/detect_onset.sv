module detect_onset (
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
  input  logic [3:0][15:0] in_sample
);

  logic       found_valid;
  logic [9:0] found_onset;
  logic [1:0] found_phase;
  logic       done;

  pfit_detect dut (.*);

  // reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // onset and phase as the release before took them
  // The crossing is picked first and then taken past the lead.
  logic [9:0] crossing;
  logic [9:0] reference_onset;
  logic [1:0] reference_phase;

  always_comb begin
    crossing = dut.quarter_m - 10'd1;
    reference_phase = dut.quarter_count[1:0];
    if (dut.quarter_count[2]) begin
      crossing = dut.quarter_m;
      reference_phase = 2'd0;
    end
    reference_onset = '0;
    if (crossing >= {2'b00, lead}) begin
      reference_onset = crossing - {2'b00, lead};
    end
  end

  logic       reference_found_valid;
  logic [9:0] reference_found_onset;
  logic [1:0] reference_found_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_found_valid <= 1'b0;
      reference_found_onset <= '0;
      reference_found_phase <= '0;
    end else begin
      reference_found_valid <= dut.quarter_valid && !start;
      if (dut.quarter_valid) begin
        reference_found_onset <= reference_onset;
        reference_found_phase <= reference_phase;
      end
    end
  end

  // the outputs, and the register pair that carries the induction
  always_comb begin
    assert (found_valid == reference_found_valid);
    assert (found_onset == reference_found_onset);
    assert (found_phase == reference_found_phase);
    if (started) begin
      assert (dut.quarter_before == dut.quarter_m - 10'd1);
    end
  end

endmodule

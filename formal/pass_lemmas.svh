// induction lemmas on the sequencer and the datapath, for a harness that
// names the block dut and has a flag started
// Sequencer states by number: 0 idle, 2 issue, 3 pass.
always_comb begin
  if (started && dut.core_rst_n) begin
    // the sequencer waits in the pass state for the datapath
    assert (dut.u_seq.state <= 4'd7);
    if (dut.u_seq.mac_wait || dut.pass_start) begin
      assert (dut.u_seq.state == 4'd3);
    end

    // the datapath is idle unless a pass is awaited
    if (!dut.u_seq.mac_wait) begin
      assert (!dut.u_mac.issue_run);
      assert (!dut.rec_rd_en && !dut.res_rd_en);
      assert (dut.u_mac.stage_valid == '0);
      assert (dut.u_mac.square_valid == '0);
      assert (!dut.u_mac.final_sums && !dut.u_mac.final_energy && !dut.pass_done);
    end

    // issue slots and the read pipeline: indices run up by one from the
    // oldest group, and only the last group, 255, has an empty slot after it
    if (dut.u_mac.issue_run) begin
      assert (dut.u_mac.issue_slot <= 9'd257);
      if (dut.u_mac.issue_slot <= 9'd2) begin
        assert (!dut.rec_rd_en && !dut.res_rd_en && (dut.u_mac.stage_valid == '0));
        assert ((dut.u_mac.square_valid == '0) && !dut.u_mac.final_sums && !dut.u_mac.final_energy);
      end else begin
        assert (dut.rec_rd_en || dut.res_rd_en);
        assert (9'(dut.res_rd_addr) + 9'd3 == dut.u_mac.issue_slot);
      end
      for (int k = 0; k < 7; k++) begin
        if (dut.u_mac.stage_valid[k]) begin
          assert (9'(dut.u_mac.stage_index[k]) + 9'(k) + 9'd4 == dut.u_mac.issue_slot);
        end
      end
    end else if (dut.rec_rd_en || dut.res_rd_en) begin
      assert (dut.res_rd_addr == 8'd255);
    end
    if (dut.rec_rd_en || dut.res_rd_en) begin
      if (dut.u_mac.stage_valid[0]) begin
        assert ((dut.u_mac.stage_index[0] != 8'd255) && (dut.res_rd_addr == dut.u_mac.stage_index[0] + 8'd1));
      end else begin
        assert (dut.res_rd_addr == 8'd0);
      end
    end else if (dut.u_mac.stage_valid[0]) begin
      assert (dut.u_mac.stage_index[0] == 8'd255);
    end
    for (int k = 0; k < 4; k++) begin
      if (dut.u_mac.square_valid[k]) begin
        assert (dut.u_mac.square_mode);
        if (dut.u_mac.square_last[k]) begin
          assert ((dut.u_mac.stage_valid == '0) && !dut.rec_rd_en && !dut.res_rd_en && !dut.u_mac.issue_run);
          for (int j = 0; j < k; j++) begin
            assert (!dut.u_mac.square_valid[j]);
          end
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (dut.u_mac.stage_valid[k + 1]) begin
        if (dut.u_mac.stage_valid[k]) begin
          assert ((dut.u_mac.stage_index[k + 1] != 8'd255)
                  && (dut.u_mac.stage_index[k] == dut.u_mac.stage_index[k + 1] + 8'd1));
        end else begin
          assert (dut.u_mac.stage_index[k + 1] == 8'd255);
        end
      end else if (dut.u_mac.stage_valid[k]) begin
        assert (dut.u_mac.stage_index[k] == 8'd0);
      end
    end
  end
end

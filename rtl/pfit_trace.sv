module pfit_trace (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] in_data,
  input  logic        in_valid,
  output logic [95:0] out_data,
  output logic        out_valid
);

  logic [95:0] stage1_data;
  logic        stage1_valid;

  // data stages
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    out_data <= stage1_data;
  end

  // valid stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid <= stage1_valid;
    end
  end

endmodule

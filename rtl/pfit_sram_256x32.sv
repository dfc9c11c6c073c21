module pfit_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [3:0]  wr_mask,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] read_port_data;

  // port 0 only writes and port 1 only reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk),
    .csb0  (!wr_en),
    .web0  (1'b0),
    .wmask0(wr_mask),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (!rd_en),
    .addr1 (rd_addr),
    .dout1 (read_port_data)
  );

  // read register beside the pins
  always_ff @(posedge clk) begin
    rd_data <= read_port_data;
  end

endmodule

module pfit_rec_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic [8:0]  wr_beat,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  // write registers beside the macros, even beats to macro 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= wr_en && !wr_beat[0];
      write_enable[1] <= wr_en && wr_beat[0];
    end
  end

  logic write_clock;

  pfit_clock_gate u_write_gate (
    .clk    (clk),
    .enable (wr_en),
    .scan_en(scan_en),
    .gclk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= {wr_buf, wr_beat[8:1]};
    write_data <= wr_data;
  end

  // macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    pfit_sram_512x32 u_sram (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .wr_en  (write_enable[m]),
      .wr_mask(4'b1111),
      .wr_addr(write_address),
      .wr_data(write_data),
      .rd_en  (rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data[32*m +: 32])
    );
  end

endmodule

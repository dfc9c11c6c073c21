module pfit_res_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // macro 0 sits in the south row and macro 1 in the north row, so each has
  // its own write registers on the far side of the channel
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        write_enable;
    logic        write_clock;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= wr_en;
      end
    end

    pfit_clock_gate u_write_gate (
      .clk    (clk),
      .enable (wr_en),
      .scan_en(scan_en),
      .gclk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_address <= wr_addr;
      write_data <= wr_data[32*m +: 32];
    end

    pfit_sram_256x32 u_sram (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .wr_en  (write_enable),
      .wr_mask(4'b1111),
      .wr_addr(write_address),
      .wr_data(write_data),
      .rd_en  (rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data[32*m +: 32])
    );
  end

endmodule

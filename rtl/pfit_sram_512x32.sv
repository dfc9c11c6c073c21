module pfit_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [3:0]  wr_mask,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] read_port_data;
  logic        write_clock;
  logic        read_clock;
  logic        write_was_selected;
  logic        read_was_selected;

  // Each port's clock runs in its selected cycles and in the cycle after
  // each. The macro holds its wordline, and on port 0 its write drivers, on
  // while the clock rests low, so the edge after the last selected one must
  // sample the chip select high before the clock stops. The flags reset to
  // 1, which gives that closing edge after a reset as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_was_selected <= 1'b1;
      read_was_selected <= 1'b1;
    end else begin
      write_was_selected <= wr_en;
      read_was_selected <= rd_en;
    end
  end

  pfit_clock_gate u_write_gate (
    .clk    (clk),
    .enable (wr_en || write_was_selected),
    .scan_en(scan_en),
    .gclk   (write_clock)
  );

  pfit_clock_gate u_read_gate (
    .clk    (clk),
    .enable (rd_en || read_was_selected),
    .scan_en(scan_en),
    .gclk   (read_clock)
  );

  // port 0 only writes and port 1 only reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_clock),
    .csb0  (!wr_en),
    .web0  (1'b0),
    .wmask0(wr_mask),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .dout0 (),
    .clk1  (read_clock),
    .csb1  (!rd_en),
    .addr1 (rd_addr),
    .dout1 (read_port_data)
  );

  // read register beside the pins
  always_ff @(posedge clk) begin
    rd_data <= read_port_data;
  end

endmodule

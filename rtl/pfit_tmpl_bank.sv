module pfit_tmpl_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [1:0]       wr_phase,
  input  logic [8:0]       wr_beat,
  input  logic [31:0]      wr_data,
  input  logic [3:0]       rd_en,
  input  logic [3:0][8:0]  rd_addr,
  output logic [3:0][31:0] rd_data
);

  // write clocks, one for each pair of macros
  logic [1:0] write_clock;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    pfit_clock_gate u_write_gate (
      .clk    (clk),
      .enable (wr_en && (wr_beat[0] == pair[0])),
      .scan_en(scan_en),
      .gclk   (write_clock[pair])
    );
  end

  // beat b carries template values 2b and 2b+1; beat bit 0 picks macros 0 and 1
  // or 2 and 3, and beat bit 1 picks the half word (values n and n+4 share a word)
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        write_enable;
    logic [3:0]  write_mask;
    logic [8:0]  write_address;
    logic [15:0] write_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= wr_en && (wr_beat[0] == m[1]);
      end
    end

    always_ff @(posedge write_clock[m/2]) begin
      write_mask <= wr_beat[1] ? 4'b1100 : 4'b0011;
      write_address <= {wr_phase, wr_beat[8:2]};
      write_value <= wr_data[16*m[0] +: 16];
    end

    pfit_sram_512x32 u_sram (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .wr_en  (write_enable),
      .wr_mask(write_mask),
      .wr_addr(write_address),
      .wr_data({write_value, write_value}),
      .rd_en  (rd_en[m]),
      .rd_addr(rd_addr[m]),
      .rd_data(rd_data[m])
    );
  end

endmodule

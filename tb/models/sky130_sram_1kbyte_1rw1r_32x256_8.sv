module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:255];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [7:0]  address1;

  // input registers
  always_ff @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always_ff @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int b = 0; b < 4; b++) begin
        if (mask0[b]) begin
          mem[address0][8*b +: 8] <= data0[8*b +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= mem[address0];
    end
  end

  // port 1 read; a write to the same address in the same cycle leaves the word unknown
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1) begin
        dout1 <= 'x;
      end else begin
        dout1 <= mem[address1];
      end
    end
  end

endmodule

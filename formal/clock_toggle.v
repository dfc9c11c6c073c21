// the clock changes at every step of the formal model; yosys' own front end
// reads this file, for its global clock
module clock_toggle (
  input clk
);

  reg last = 1'b1;

  always @($global_clock) begin
    last <= clk;
  end

  always @* begin
    assume (clk != last);
  end

endmodule

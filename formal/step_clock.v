// the clock toggles at every solver step, so a clock cycle is two steps
module step_clock (
  output reg clk,
  output reg first
);

  initial clk = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

endmodule

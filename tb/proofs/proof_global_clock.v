// one clock edge every solver step; read by the Verilog front end, which takes the global clock
module proof_global_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule

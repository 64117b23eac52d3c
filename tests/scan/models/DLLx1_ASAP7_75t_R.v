`timescale 1ps/1ps
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (!CLK)
      Q <= #1 D;
endmodule

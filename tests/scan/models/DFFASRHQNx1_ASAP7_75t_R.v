`timescale 1ps/1ps
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= #1 1'b1;
    else if (!SETN)
      QN <= #1 1'b0;
    else
      QN <= #1 ~D;
endmodule

`timescale 1ps/1ps
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  // the output moves a picosecond after the edge, so that a flop whose clock comes through
  // zero-delay gates a few delta cycles later still takes the old value, as in silicon
  always @(posedge CLK)
    QN <= #1 ~(SE ? SI : D);
endmodule

`timescale 1ps/1ps
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // enable latch open while the clock is low; the clock itself passes without delay
  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

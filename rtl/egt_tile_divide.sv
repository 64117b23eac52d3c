module egt_tile_divide
  import egt_pkg::*;
#(
  parameter int SUM_W = 20,
  parameter int NUMERATOR_W = SUM_W + CUT_W + 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [3:0]             stage_valid,
  input  logic                   zero_sum,
  input  logic [NUMERATOR_W-1:0] numerator,
  input  logic [SUM_W-1:0]       divisor,
  output logic                   quotient_zero_sum,
  output logic                   quotient_negative,
  output logic [CUT_W-1:0]       quotient
);

  // restoring division of |numerator| < 256 * divisor, one quotient bit a step,
  // steps spread 1, 2, 2, 2, 1 over the cycles up to the result register
  function automatic logic [SUM_W:0] divide_step(
    input logic [SUM_W-1:0] partial,
    input logic             dividend_bit,
    input logic [SUM_W-1:0] step_divisor
  );
    logic [SUM_W:0]   shifted;
    logic [SUM_W+1:0] trial;

    shifted = {partial, dividend_bit};
    trial = {1'b0, shifted} - {2'b0, step_divisor};
    if (trial[SUM_W+1]) begin
      return {1'b0, shifted[SUM_W-1:0]};
    end
    return {1'b1, trial[SUM_W-1:0]};
  endfunction

  // divisor registered every second stage and read for two cycles
  logic [SUM_W-1:0] divisor_8;
  logic [SUM_W-1:0] divisor_10;

  egt_tile_register #(
    .WIDTH (SUM_W)
  ) u_divisor_8 (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .scan_en (scan_en),
    .d       (divisor),
    .q       (divisor_8)
  );

  egt_tile_register #(
    .WIDTH (SUM_W)
  ) u_divisor_10 (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .scan_en (scan_en),
    .d       (divisor_8),
    .q       (divisor_10)
  );

  // magnitude and bit 7
  logic                   negative_next;
  logic [NUMERATOR_W-2:0] magnitude;
  logic [SUM_W:0]         step_7;
  logic                   zero_sum_7;
  logic                   negative_7;
  logic [7:7]             quotient_7;
  logic [SUM_W-1:0]       partial_7;
  logic [6:0]             dividend_7;

  assign negative_next = numerator[NUMERATOR_W-1];
  assign magnitude = negative_next ? (NUMERATOR_W-1)'(-numerator) : numerator[NUMERATOR_W-2:0];
  assign step_7 = divide_step(magnitude[NUMERATOR_W-2 -: SUM_W], magnitude[7], divisor);

  egt_tile_register #(
    .WIDTH (3 + SUM_W + 7)
  ) u_stage_7 (
    .clk     (clk),
    .enable  (stage_valid[0]),
    .scan_en (scan_en),
    .d       ({zero_sum, negative_next, step_7, magnitude[6:0]}),
    .q       ({zero_sum_7, negative_7, quotient_7, partial_7, dividend_7})
  );

  // bits 6 and 5
  logic [SUM_W:0]   step_6;
  logic [SUM_W:0]   step_5;
  logic             zero_sum_8;
  logic             negative_8;
  logic [7:5]       quotient_8;
  logic [SUM_W-1:0] partial_8;
  logic [4:0]       dividend_8;

  assign step_6 = divide_step(partial_7, dividend_7[6], divisor);
  assign step_5 = divide_step(step_6[SUM_W-1:0], dividend_7[5], divisor);

  egt_tile_register #(
    .WIDTH (5 + SUM_W + 5)
  ) u_stage_8 (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .scan_en (scan_en),
    .d       ({zero_sum_7, negative_7, quotient_7, step_6[SUM_W], step_5, dividend_7[4:0]}),
    .q       ({zero_sum_8, negative_8, quotient_8, partial_8, dividend_8})
  );

  // bits 4 and 3
  logic [SUM_W:0]   step_4;
  logic [SUM_W:0]   step_3;
  logic             zero_sum_9;
  logic             negative_9;
  logic [7:3]       quotient_9;
  logic [SUM_W-1:0] partial_9;
  logic [2:0]       dividend_9;

  assign step_4 = divide_step(partial_8, dividend_8[4], divisor_8);
  assign step_3 = divide_step(step_4[SUM_W-1:0], dividend_8[3], divisor_8);

  egt_tile_register #(
    .WIDTH (7 + SUM_W + 3)
  ) u_stage_9 (
    .clk     (clk),
    .enable  (stage_valid[2]),
    .scan_en (scan_en),
    .d       ({zero_sum_8, negative_8, quotient_8, step_4[SUM_W], step_3, dividend_8[2:0]}),
    .q       ({zero_sum_9, negative_9, quotient_9, partial_9, dividend_9})
  );

  // bits 2 and 1
  logic [SUM_W:0]   step_2;
  logic [SUM_W:0]   step_1;
  logic [7:1]       quotient_10;
  logic [SUM_W-1:0] partial_10;
  logic [0:0]       dividend_10;

  assign step_2 = divide_step(partial_9, dividend_9[2], divisor_8);
  assign step_1 = divide_step(step_2[SUM_W-1:0], dividend_9[1], divisor_8);

  egt_tile_register #(
    .WIDTH (9 + SUM_W + 1)
  ) u_stage_10 (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .scan_en (scan_en),
    .d       ({zero_sum_9, negative_9, quotient_9, step_2[SUM_W], step_1, dividend_9[0]}),
    .q       ({quotient_zero_sum, quotient_negative, quotient_10, partial_10, dividend_10})
  );

  // bit 0, ahead of the result register
  logic [SUM_W:0] step_0;

  assign step_0 = divide_step(partial_10, dividend_10[0], divisor_10);
  assign quotient = {quotient_10, step_0[SUM_W]};

endmodule

module egt_tile_divide
  import egt_pkg::*;
#(
  parameter int SUM_W = 20,
  parameter int NUMERATOR_W = SUM_W + CUT_W + 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [2:0]             stage_valid,
  input  logic                   zero_sum,
  input  logic [NUMERATOR_W-1:0] product_total,
  input  logic [NUMERATOR_W-1:0] scaled,
  input  logic [SUM_W-1:0]       divisor,
  input  logic [SUM_W+1:0]       divisor_triple,
  output logic                   quotient_zero_sum,
  output logic                   quotient_negative,
  output logic [CUT_W-1:0]       quotient
);

  // restoring division of |numerator| < 256 * divisor, two quotient bits a step
  // against one, two and three times the divisor, one step a cycle up to the result register
  function automatic logic [SUM_W+1:0] divide_step(
    input logic [SUM_W-1:0] partial,
    input logic [1:0]       dividend_bits,
    input logic [SUM_W-1:0] single,
    input logic [SUM_W+1:0] triple
  );
    logic [SUM_W+1:0] shifted;
    logic [SUM_W+2:0] trial_1;
    logic [SUM_W+2:0] trial_2;
    logic [SUM_W+2:0] trial_3;

    shifted = {partial, dividend_bits};
    trial_1 = {1'b0, shifted} - {3'b0, single};
    trial_2 = {1'b0, shifted} - {2'b0, single, 1'b0};
    trial_3 = {1'b0, shifted} - {1'b0, triple};
    if (!trial_3[SUM_W+2]) begin
      return {2'd3, trial_3[SUM_W-1:0]};
    end
    if (!trial_2[SUM_W+2]) begin
      return {2'd2, trial_2[SUM_W-1:0]};
    end
    if (!trial_1[SUM_W+2]) begin
      return {2'd1, trial_1[SUM_W-1:0]};
    end
    return {2'd0, shifted[SUM_W-1:0]};
  endfunction

  // divisor registered every second stage and read for two cycles
  logic [SUM_W-1:0] divisor_8;
  logic [SUM_W+1:0] triple_8;
  logic [SUM_W-1:0] divisor_10;
  logic [SUM_W+1:0] triple_10;

  egt_tile_register #(
    .WIDTH (2 * SUM_W + 2)
  ) u_divisor_8 (
    .clk     (clk),
    .enable  (stage_valid[0]),
    .scan_en (scan_en),
    .d       ({divisor, divisor_triple}),
    .q       ({divisor_8, triple_8})
  );

  egt_tile_register #(
    .WIDTH (2 * SUM_W + 2)
  ) u_divisor_10 (
    .clk     (clk),
    .enable  (stage_valid[2]),
    .scan_en (scan_en),
    .d       ({divisor_8, triple_8}),
    .q       ({divisor_10, triple_10})
  );

  // magnitude from both differences, then bits 7 and 6
  logic [NUMERATOR_W-1:0] difference;
  logic [NUMERATOR_W-1:0] reversed;
  logic                   negative_next;
  logic [NUMERATOR_W-2:0] magnitude;
  logic [SUM_W+1:0]       step_7;
  logic                   zero_sum_8;
  logic                   negative_8;
  logic [7:6]             quotient_8;
  logic [SUM_W-1:0]       partial_8;
  logic [5:0]             dividend_8;

  assign difference = product_total - scaled;
  assign reversed = scaled - product_total;
  assign negative_next = difference[NUMERATOR_W-1];
  assign magnitude = negative_next ? reversed[NUMERATOR_W-2:0] : difference[NUMERATOR_W-2:0];
  assign step_7 = divide_step(magnitude[NUMERATOR_W-2 -: SUM_W], magnitude[7:6], divisor, divisor_triple);

  egt_tile_register #(
    .WIDTH (4 + SUM_W + 6)
  ) u_stage_8 (
    .clk     (clk),
    .enable  (stage_valid[0]),
    .scan_en (scan_en),
    .d       ({zero_sum, negative_next, step_7, magnitude[5:0]}),
    .q       ({zero_sum_8, negative_8, quotient_8, partial_8, dividend_8})
  );

  // bits 5 and 4
  logic [SUM_W+1:0] step_5;
  logic             zero_sum_9;
  logic             negative_9;
  logic [7:4]       quotient_9;
  logic [SUM_W-1:0] partial_9;
  logic [3:0]       dividend_9;

  assign step_5 = divide_step(partial_8, dividend_8[5:4], divisor_8, triple_8);

  egt_tile_register #(
    .WIDTH (6 + SUM_W + 4)
  ) u_stage_9 (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .scan_en (scan_en),
    .d       ({zero_sum_8, negative_8, quotient_8, step_5, dividend_8[3:0]}),
    .q       ({zero_sum_9, negative_9, quotient_9, partial_9, dividend_9})
  );

  // bits 3 and 2
  logic [SUM_W+1:0] step_3;
  logic [7:2]       quotient_10;
  logic [SUM_W-1:0] partial_10;
  logic [1:0]       dividend_10;

  assign step_3 = divide_step(partial_9, dividend_9[3:2], divisor_8, triple_8);

  egt_tile_register #(
    .WIDTH (8 + SUM_W + 2)
  ) u_stage_10 (
    .clk     (clk),
    .enable  (stage_valid[2]),
    .scan_en (scan_en),
    .d       ({zero_sum_9, negative_9, quotient_9, step_3, dividend_9[1:0]}),
    .q       ({quotient_zero_sum, quotient_negative, quotient_10, partial_10, dividend_10})
  );

  // bits 1 and 0, ahead of the result register
  logic [SUM_W+1:0] step_1;

  assign step_1 = divide_step(partial_10, dividend_10, divisor_10, triple_10);
  assign quotient = {quotient_10, step_1[SUM_W+1 -: 2]};

endmodule

module egt_tile_divide
  import egt_pkg::*;
#(
  parameter int SUM_W = 20,
  parameter int NUMERATOR_W = SUM_W + CUT_W + 1
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [3:0]                stage_enable,
  input  logic [SEED_W-1:0]         seed,
  input  logic [COUNT_W-1:0]        count,
  input  logic                      zero_sum,
  input  logic [NUMERATOR_W-1:0]    product_total,
  input  logic [NUMERATOR_W-1:0]    scaled,
  input  logic [SUM_W-1:0]          divisor,
  input  logic [SUM_W+1:0]          divisor_triple,
  input  logic [CUT_W-1:0]          final_cut,
  output logic [GROUP_RESULT_W-1:0] group_result
);

  // restoring division of |numerator| < 256 * divisor, two quotient bits a step
  // against one, two and three times the divisor, one step a cycle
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

  // every step register carries its group's divisor, seed and count
  localparam int CARRY_W = SEED_W + COUNT_W + 2 + 2 * SUM_W + 2;

  // magnitude from both differences, then bits 7 and 6
  logic [NUMERATOR_W-1:0] difference;
  logic [NUMERATOR_W-1:0] reversed;
  logic                   negative_next;
  logic [NUMERATOR_W-2:0] magnitude;
  logic [SUM_W+1:0]       step_7;
  logic [SEED_W-1:0]      seed_8;
  logic [COUNT_W-1:0]     count_8;
  logic                   zero_sum_8;
  logic                   negative_8;
  logic [SUM_W-1:0]       divisor_8;
  logic [SUM_W+1:0]       triple_8;
  logic [7:6]             quotient_8;
  logic [SUM_W-1:0]       partial_8;
  logic [5:0]             dividend_8;

  assign difference = product_total - scaled;
  assign reversed = scaled - product_total;
  assign negative_next = difference[NUMERATOR_W-1];
  assign magnitude = negative_next ? reversed[NUMERATOR_W-2:0] : difference[NUMERATOR_W-2:0];
  assign step_7 = divide_step(magnitude[NUMERATOR_W-2 -: SUM_W], magnitude[7:6], divisor, divisor_triple);

  egt_tile_register #(
    .WIDTH (CARRY_W + 2 + SUM_W + 6)
  ) u_stage_8 (
    .clk     (clk),
    .enable  (stage_enable[0]),
    .scan_en (scan_en),
    .d       ({seed, count, zero_sum, negative_next, divisor, divisor_triple, step_7, magnitude[5:0]}),
    .q       ({seed_8, count_8, zero_sum_8, negative_8, divisor_8, triple_8, quotient_8, partial_8, dividend_8})
  );

  // bits 5 and 4
  logic [SUM_W+1:0]   step_5;
  logic [SEED_W-1:0]  seed_9;
  logic [COUNT_W-1:0] count_9;
  logic               zero_sum_9;
  logic               negative_9;
  logic [SUM_W-1:0]   divisor_9;
  logic [SUM_W+1:0]   triple_9;
  logic [7:4]         quotient_9;
  logic [SUM_W-1:0]   partial_9;
  logic [3:0]         dividend_9;

  assign step_5 = divide_step(partial_8, dividend_8[5:4], divisor_8, triple_8);

  egt_tile_register #(
    .WIDTH (CARRY_W + 4 + SUM_W + 4)
  ) u_stage_9 (
    .clk     (clk),
    .enable  (stage_enable[1]),
    .scan_en (scan_en),
    .d       ({seed_8, count_8, zero_sum_8, negative_8, divisor_8, triple_8, quotient_8, step_5, dividend_8[3:0]}),
    .q       ({seed_9, count_9, zero_sum_9, negative_9, divisor_9, triple_9, quotient_9, partial_9, dividend_9})
  );

  // bits 3 and 2
  logic [SUM_W+1:0]   step_3;
  logic [SEED_W-1:0]  seed_10;
  logic [COUNT_W-1:0] count_10;
  logic               zero_sum_10;
  logic               negative_10;
  logic [SUM_W-1:0]   divisor_10;
  logic [SUM_W+1:0]   triple_10;
  logic [7:2]         quotient_10;
  logic [SUM_W-1:0]   partial_10;
  logic [1:0]         dividend_10;

  assign step_3 = divide_step(partial_9, dividend_9[3:2], divisor_9, triple_9);

  egt_tile_register #(
    .WIDTH (CARRY_W + 6 + SUM_W + 2)
  ) u_stage_10 (
    .clk     (clk),
    .enable  (stage_enable[2]),
    .scan_en (scan_en),
    .d       ({seed_9, count_9, zero_sum_9, negative_9, divisor_9, triple_9, quotient_9, step_3, dividend_9[1:0]}),
    .q       ({seed_10, count_10, zero_sum_10, negative_10, divisor_10, triple_10, quotient_10, partial_10, dividend_10})
  );

  // bits 1 and 0, and the cut
  logic [SUM_W+1:0]   step_1;
  logic               found;
  logic [PAD_W-1:0]   seed_pad;
  logic [CUT_W-1:0]   seed_distance;
  logic               seed_early;
  logic [CUT_W-1:0]   quotient;
  logic [CUT_W-1:0]   magnitude_next;
  logic               negative;

  assign step_1 = divide_step(partial_10, dividend_10, divisor_10, triple_10);
  assign quotient = {quotient_10, step_1[SUM_W+1 -: 2]};
  assign {found, seed_pad, seed_distance, seed_early} = seed_10;

  // with a zero amplitude sum the seed's own difference stands
  assign magnitude_next = zero_sum_10 ? seed_distance : quotient;
  assign negative = zero_sum_10 ? seed_early : negative_10;

  egt_tile_register #(
    .WIDTH (GROUP_RESULT_W)
  ) u_quotient (
    .clk     (clk),
    .enable  (stage_enable[3]),
    .scan_en (scan_en),
    .d       ({found, magnitude_next <= final_cut, negative, magnitude_next, seed_pad, count_10}),
    .q       (group_result)
  );

endmodule

module egt_tile_weight
  import egt_pkg::*;
#(
  parameter int SUM_W = 20,
  parameter int NUMERATOR_W = SUM_W + CUT_W + 1
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          sums_valid,
  input  logic [TIME_W-1:0]             expected_time,
  input  logic [SUM_W-1:0]              amplitude_sum,
  input  logic [NUMERATOR_W-1:0]        product_sum,
  input  logic [NUMERATOR_W-TIME_W-1:0] wrap_sum,
  output logic                          zero_sum,
  output logic [NUMERATOR_W-1:0]        numerator,
  output logic [SUM_W-1:0]              divisor
);

  logic [NUMERATOR_W-1:0] scaled;
  logic [NUMERATOR_W-1:0] correction;
  logic [NUMERATOR_W-1:0] numerator_next;

  // sum(A*d) = sum(A*t) - t_exp*sum(A) + 4096*Wr, exact in NUMERATOR_W bits because |sum(A*d)| <= 255*sum(A)
  assign scaled = NUMERATOR_W'(expected_time) * NUMERATOR_W'(amplitude_sum);
  assign correction = {wrap_sum, {TIME_W{1'b0}}};

  // only hits below t_exp - 2048 wrap when t_exp is in the upper half, only hits above t_exp + 2047 otherwise
  always_comb begin
    if (expected_time[TIME_W-1]) begin
      numerator_next = product_sum - scaled + correction;
    end else begin
      numerator_next = product_sum - scaled - correction;
    end
  end

  egt_tile_register #(
    .WIDTH (1 + NUMERATOR_W + SUM_W)
  ) u_numerator (
    .clk     (clk),
    .enable  (sums_valid),
    .scan_en (scan_en),
    .d       ({amplitude_sum == '0, numerator_next, amplitude_sum}),
    .q       ({zero_sum, numerator, divisor})
  );

endmodule

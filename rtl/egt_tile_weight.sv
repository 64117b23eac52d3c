module egt_tile_weight
  import egt_pkg::*;
#(
  parameter int SUM_W = 20,
  parameter int NUMERATOR_W = SUM_W + CUT_W + 1
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               total_enable,
  input  logic                               scaled_enable,
  input  logic [SEED_W-1:0]                  sums_seed,
  input  logic [TIME_W-1:0]                  sums_expected_time,
  input  logic [COUNT_W-1:0]                 sums_count,
  input  logic [1:0][SUM_W-1:0]              amplitude_sum,
  input  logic [1:0][NUMERATOR_W-1:0]        product_sum,
  input  logic [1:0][NUMERATOR_W-TIME_W-1:0] wrap_sum,
  output logic [SEED_W-1:0]                  seed,
  output logic [COUNT_W-1:0]                 count,
  output logic                               zero_sum,
  output logic [NUMERATOR_W-1:0]             product_total,
  output logic [NUMERATOR_W-1:0]             scaled,
  output logic [SUM_W-1:0]                   divisor,
  output logic [SUM_W+1:0]                   divisor_triple
);

  // halves added, with the wrap correction
  logic [SUM_W-1:0]       divisor_next;
  logic [SUM_W+1:0]       triple_next;
  logic [NUMERATOR_W-1:0] correction;
  logic [NUMERATOR_W-1:0] product_next;

  assign divisor_next = amplitude_sum[0] + amplitude_sum[1];
  assign triple_next = (SUM_W + 2)'(amplitude_sum[0]) + (SUM_W + 2)'(amplitude_sum[1])
                     + {amplitude_sum[0], 1'b0} + {amplitude_sum[1], 1'b0};
  assign correction = {wrap_sum[0] + wrap_sum[1], {TIME_W{1'b0}}};

  // only hits below t_exp - 2048 wrap when t_exp is in the upper half, only hits above t_exp + 2047 otherwise
  always_comb begin
    if (sums_expected_time[TIME_W-1]) begin
      product_next = product_sum[0] + product_sum[1] + correction;
    end else begin
      product_next = product_sum[0] + product_sum[1] - correction;
    end
  end

  logic [SEED_W-1:0]      total_seed;
  logic [TIME_W-1:0]      total_expected_time;
  logic [COUNT_W-1:0]     total_count;
  logic                   total_zero_sum;
  logic [NUMERATOR_W-1:0] total_product;
  logic [SUM_W-1:0]       total_divisor;
  logic [SUM_W+1:0]       total_triple;

  egt_tile_register #(
    .WIDTH (SEED_W + TIME_W + COUNT_W + 1 + NUMERATOR_W + 2 * SUM_W + 2)
  ) u_total (
    .clk     (clk),
    .enable  (total_enable),
    .scan_en (scan_en),
    .d       ({sums_seed, sums_expected_time, sums_count,
               amplitude_sum[0] == '0 && amplitude_sum[1] == '0, product_next, divisor_next, triple_next}),
    .q       ({total_seed, total_expected_time, total_count,
               total_zero_sum, total_product, total_divisor, total_triple})
  );

  // t_exp * sum(A), a cycle of its own; sum(A*d) = sum(A*t) - t_exp*sum(A) + 4096*Wr
  // is exact in NUMERATOR_W bits because |sum(A*d)| <= 255*sum(A)
  logic [NUMERATOR_W-1:0] scaled_next;

  assign scaled_next = NUMERATOR_W'(total_expected_time) * NUMERATOR_W'(total_divisor);

  egt_tile_register #(
    .WIDTH (SEED_W + COUNT_W + 1 + 2 * NUMERATOR_W + 2 * SUM_W + 2)
  ) u_scaled (
    .clk     (clk),
    .enable  (scaled_enable),
    .scan_en (scan_en),
    .d       ({total_seed, total_count, total_zero_sum, total_product, scaled_next, total_divisor, total_triple}),
    .q       ({seed, count, zero_sum, product_total, scaled, divisor, divisor_triple})
  );

endmodule

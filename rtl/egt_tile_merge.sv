module egt_tile_merge
  import egt_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32,
  parameter int ENTRIES = WINDOW_DEPTH + WINDOW_GUARD,
  parameter int PRODUCT_W = AMP_W + TIME_W,
  parameter int SUM_W = AMP_W + $clog2(WINDOW_DEPTH + 1),
  parameter int NUMERATOR_W = SUM_W + CUT_W + 1
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               candidate_valid,
  input  logic                               mask_enable,
  input  logic                               sums_enable,
  input  logic [SEED_W-1:0]                  seed,
  input  logic [ENTRIES-1:0]                 marked,
  input  logic [TIME_W-1:0]                  expected_time,
  input  logic [ENTRIES-1:0][PAD_W-1:0]      pad,
  input  logic [ENTRIES-1:0][TIME_W-1:0]     hit_time,
  input  logic [ENTRIES-1:0][AMP_W-1:0]      amplitude,
  input  logic [ENTRIES-1:0][PRODUCT_W-1:0]  product,
  output logic [ENTRIES-1:0]                 candidate,
  output logic [ENTRIES-1:0]                 kept_mark,
  output logic [TIME_W-1:0]                  kept_expected_time,
  output logic [SEED_W-1:0]                  sums_seed,
  output logic [TIME_W-1:0]                  sums_expected_time,
  output logic [COUNT_W-1:0]                 count,
  output logic [1:0][SUM_W-1:0]              amplitude_sum,
  output logic [1:0][NUMERATOR_W-1:0]        product_sum,
  output logic [1:0][NUMERATOR_W-TIME_W-1:0] wrap_sum
);

  // sums modulo 2**NUMERATOR_W, as the numerator
  localparam int WRAP_W = NUMERATOR_W - TIME_W;

  logic [PAD_W-1:0]    seed_pad;
  logic [PAD_W:0]      pad_below;
  logic [PAD_W:0]      pad_above;
  logic [ENTRIES-1:0]  in_pads;
  logic [ENTRIES-1:0]  merge_next;
  logic [ENTRIES-1:0]  wrapped_next;
  logic [ENTRIES-1:0]  merge;
  logic [ENTRIES-1:0]  wrapped;
  logic [SEED_W-1:0]   mask_seed;
  logic [TIME_W-1:0]   mask_expected_time;

  assign seed_pad = seed[SEED_W-2 -: PAD_W];

  // neighbour pads, without wrap at either end
  assign pad_below = {1'b0, seed_pad} - 1'b1;
  assign pad_above = {1'b0, seed_pad} + 1'b1;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_neighbour
    logic [PAD_W:0] entry_pad;

    assign entry_pad = {1'b0, pad[k]};
    assign in_pads[k] = entry_pad == pad_below || pad[k] == seed_pad || entry_pad == pad_above;
    assign merge_next[k] = marked[k] && in_pads[k];
  end

  // a merged hit lies within 255 of the expected time. It wrapped exactly when the two lie
  // in opposite halves of the frame and the hit is in the outer quarter of its half.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_wrap
    assign wrapped_next[k] = merge_next[k]
                          && hit_time[k][TIME_W-1] != expected_time[TIME_W-1]
                          && hit_time[k][TIME_W-1] == hit_time[k][TIME_W-2];
  end

  egt_tile_register #(
    .WIDTH (2 * ENTRIES + SEED_W + TIME_W)
  ) u_mask (
    .clk     (clk),
    .enable  (mask_enable),
    .scan_en (scan_en),
    .d       ({merge_next, wrapped_next, seed, expected_time}),
    .q       ({merge, wrapped, mask_seed, mask_expected_time})
  );

  // marks outside the pads of group A, where group B seeds, and all marks for its merge
  egt_tile_register #(
    .WIDTH (2 * ENTRIES + TIME_W)
  ) u_candidate (
    .clk     (clk),
    .enable  (candidate_valid),
    .scan_en (scan_en),
    .d       ({marked & ~in_pads, marked, expected_time}),
    .q       ({candidate, kept_mark, kept_expected_time})
  );

  // masked sums, each in two halves of the window that the next stage adds
  localparam int HALF = ENTRIES / 2;

  logic [COUNT_W-1:0]          count_next;
  logic [1:0][SUM_W-1:0]       amplitude_next;
  logic [1:0][NUMERATOR_W-1:0] product_next;
  logic [1:0][WRAP_W-1:0]      wrap_sum_next;

  always_comb begin
    count_next = '0;
    amplitude_next = '0;
    product_next = '0;
    wrap_sum_next = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      count_next = count_next + COUNT_W'(merge[k]);
    end
    for (int k = 0; k < HALF; k++) begin
      amplitude_next[0] = amplitude_next[0] + (merge[k] ? SUM_W'(amplitude[k]) : SUM_W'(0));
      product_next[0] = product_next[0] + (merge[k] ? NUMERATOR_W'(product[k]) : NUMERATOR_W'(0));
      wrap_sum_next[0] = wrap_sum_next[0] + (wrapped[k] ? WRAP_W'(amplitude[k]) : WRAP_W'(0));
    end
    for (int k = HALF; k < ENTRIES; k++) begin
      amplitude_next[1] = amplitude_next[1] + (merge[k] ? SUM_W'(amplitude[k]) : SUM_W'(0));
      product_next[1] = product_next[1] + (merge[k] ? NUMERATOR_W'(product[k]) : NUMERATOR_W'(0));
      wrap_sum_next[1] = wrap_sum_next[1] + (wrapped[k] ? WRAP_W'(amplitude[k]) : WRAP_W'(0));
    end
  end

  egt_tile_register #(
    .WIDTH (SEED_W + TIME_W + COUNT_W + 2 * (SUM_W + NUMERATOR_W + WRAP_W))
  ) u_sums (
    .clk     (clk),
    .enable  (sums_enable),
    .scan_en (scan_en),
    .d       ({mask_seed, mask_expected_time, count_next, amplitude_next, product_next, wrap_sum_next}),
    .q       ({sums_seed, sums_expected_time, count, amplitude_sum, product_sum, wrap_sum})
  );

endmodule

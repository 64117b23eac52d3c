module egt_tile
  import egt_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hit_valid,
  input  logic [HIT_W-1:0]              hit_data,
  input  logic                          cluster_valid,
  input  logic [TILE_CLUSTER_W-1:0]     cluster_data,
  output logic                          result_valid,
  output logic [RESULT_W-1:0]           result_data,
  input  logic                          scan_en,
  input  logic [TILE_SCAN_SEGMENTS-1:0] scan_in,
  output logic [TILE_SCAN_SEGMENTS-1:0] scan_out
);

  localparam int ENTRIES = WINDOW_DEPTH + 4;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int PRODUCT_W = AMP_W + TIME_W;
  localparam int SUM_W = AMP_W + $clog2(WINDOW_DEPTH + 1);
  localparam int NUMERATOR_W = SUM_W + CUT_W + 1;
  localparam int PASS_W = REGION_W + CLUSTER_ID_W + CUT_W;
  localparam int SEED_W = 1 + PAD_W + CUT_W + 1;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // one valid bit for each register stage after the boundary
  logic [11:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:0], cluster_valid};
    end
  end

  assign result_valid = stage_valid[11];

  // boundary registers
  logic                      hit_valid_q;
  logic [HIT_W-1:0]          hit_q;
  logic [TILE_CLUSTER_W-1:0] cluster_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= hit_valid;
    end
  end

  egt_tile_register #(
    .WIDTH (HIT_W)
  ) u_hit (
    .clk     (clk),
    .enable  (hit_valid),
    .scan_en (scan_en),
    .d       (hit_data),
    .q       (hit_q)
  );

  egt_tile_register #(
    .WIDTH (TILE_CLUSTER_W)
  ) u_cluster (
    .clk     (clk),
    .enable  (cluster_valid),
    .scan_en (scan_en),
    .d       (cluster_data),
    .q       (cluster_q)
  );

  logic [REGION_W-1:0]     region;
  logic [CLUSTER_ID_W-1:0] cluster_id;
  logic [PAD_W-1:0]        pad_low;
  logic [PAD_W-1:0]        pad_high;
  logic [TIME_W-1:0]       expected_time;
  logic [CUT_W-1:0]        match_cut;
  logic [CUT_W-1:0]        final_cut;

  assign {region, cluster_id, pad_low, pad_high, expected_time, match_cut, final_cut} = cluster_q;

  // window
  logic [ENTRIES-1:0]                live;
  logic [POINTER_W-1:0]              write_pointer;
  logic [ENTRIES-1:0][PAD_W-1:0]     pad;
  logic [ENTRIES-1:0][TIME_W-1:0]    hit_time;
  logic [ENTRIES-1:0][AMP_W-1:0]     amplitude;
  logic [ENTRIES-1:0][PRODUCT_W-1:0] product;

  egt_tile_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write           (hit_valid_q),
    .write_pad       (hit_q[HIT_W-1 -: PAD_W]),
    .write_time      (hit_q[AMP_W +: TIME_W]),
    .write_amplitude (hit_q[AMP_W-1:0]),
    .live            (live),
    .write_pointer   (write_pointer),
    .pad             (pad),
    .hit_time        (hit_time),
    .amplitude       (amplitude),
    .product         (product)
  );

  // compare, edge 1
  logic [ENTRIES-1:0]            mark;
  logic [ENTRIES-1:0]            early;
  logic [ENTRIES-1:0][CUT_W-1:0] distance;
  logic [POINTER_W-1:0]          compare_pointer;

  egt_tile_compare #(
    .ENTRIES (ENTRIES)
  ) u_compare (
    .clk           (clk),
    .scan_en       (scan_en),
    .cluster_valid (stage_valid[0]),
    .pad_low       (pad_low),
    .pad_high      (pad_high),
    .expected_time (expected_time),
    .match_cut     (match_cut),
    .live          (live),
    .write_pointer (write_pointer),
    .pad           (pad),
    .hit_time      (hit_time),
    .mark          (mark),
    .early         (early),
    .distance      (distance),
    .pointer       (compare_pointer)
  );

  // seed, edges 2 and 3
  logic               seed_found;
  logic [PAD_W-1:0]   seed_pad;
  logic [CUT_W-1:0]   seed_distance;
  logic               seed_early;
  logic [ENTRIES-1:0] marked;

  egt_tile_seed #(
    .ENTRIES (ENTRIES)
  ) u_seed (
    .clk           (clk),
    .scan_en       (scan_en),
    .compare_valid (stage_valid[1]),
    .middle_valid  (stage_valid[2]),
    .mark          (mark),
    .early         (early),
    .distance      (distance),
    .pointer       (compare_pointer),
    .pad           (pad),
    .seed_found    (seed_found),
    .seed_pad      (seed_pad),
    .seed_distance (seed_distance),
    .seed_early    (seed_early),
    .marked        (marked)
  );

  // fields that only pass along, registered every second edge
  logic [PASS_W-1:0]  pass_2;
  logic [PASS_W-1:0]  pass_4;
  logic [PASS_W-1:0]  pass_6;
  logic [PASS_W-1:0]  pass_8;
  logic [PASS_W-1:0]  pass_10;
  logic [TIME_W-1:0]  expected_time_2;
  logic [TIME_W-1:0]  expected_time_4;
  logic [TIME_W-1:0]  expected_time_6;
  logic [SEED_W-1:0]  seed_4;
  logic [SEED_W-1:0]  seed_6;
  logic [SEED_W-1:0]  seed_8;
  logic [SEED_W-1:0]  seed_10;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_6;
  logic [COUNT_W-1:0] count_8;
  logic [COUNT_W-1:0] count_10;

  egt_tile_register #(
    .WIDTH (PASS_W + TIME_W)
  ) u_pass_2 (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .scan_en (scan_en),
    .d       ({region, cluster_id, final_cut, expected_time}),
    .q       ({pass_2, expected_time_2})
  );

  egt_tile_register #(
    .WIDTH (PASS_W + TIME_W + SEED_W)
  ) u_pass_4 (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .scan_en (scan_en),
    .d       ({pass_2, expected_time_2, seed_found, seed_pad, seed_distance, seed_early}),
    .q       ({pass_4, expected_time_4, seed_4})
  );

  egt_tile_register #(
    .WIDTH (PASS_W + TIME_W + SEED_W + COUNT_W)
  ) u_pass_6 (
    .clk     (clk),
    .enable  (stage_valid[5]),
    .scan_en (scan_en),
    .d       ({pass_4, expected_time_4, seed_4, count}),
    .q       ({pass_6, expected_time_6, seed_6, count_6})
  );

  egt_tile_register #(
    .WIDTH (PASS_W + SEED_W + COUNT_W)
  ) u_pass_8 (
    .clk     (clk),
    .enable  (stage_valid[7]),
    .scan_en (scan_en),
    .d       ({pass_6, seed_6, count_6}),
    .q       ({pass_8, seed_8, count_8})
  );

  egt_tile_register #(
    .WIDTH (PASS_W + SEED_W + COUNT_W)
  ) u_pass_10 (
    .clk     (clk),
    .enable  (stage_valid[9]),
    .scan_en (scan_en),
    .d       ({pass_8, seed_8, count_8}),
    .q       ({pass_10, seed_10, count_10})
  );

  // merge and sums, edges 4 and 5
  logic [1:0][SUM_W-1:0]              amplitude_sum;
  logic [1:0][NUMERATOR_W-1:0]        product_sum;
  logic [1:0][NUMERATOR_W-TIME_W-1:0] wrap_sum;

  egt_tile_merge #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_merge (
    .clk           (clk),
    .scan_en       (scan_en),
    .seed_valid    (stage_valid[3]),
    .mask_valid    (stage_valid[4]),
    .seed_pad      (seed_pad),
    .marked        (marked),
    .expected_time (expected_time_2),
    .pad           (pad),
    .hit_time      (hit_time),
    .amplitude     (amplitude),
    .product       (product),
    .count         (count),
    .amplitude_sum (amplitude_sum),
    .product_sum   (product_sum),
    .wrap_sum      (wrap_sum)
  );

  // weighted difference: halves added at edge 6, t_exp * sum(A) at edge 7,
  // magnitude and two quotient bits at edges 8 to 10 and the last two bits
  logic                   zero_sum;
  logic [NUMERATOR_W-1:0] product_total;
  logic [NUMERATOR_W-1:0] scaled;
  logic [SUM_W-1:0]       divisor;
  logic [SUM_W+1:0]       divisor_triple;
  logic                   quotient_zero_sum;
  logic                   quotient_negative;
  logic [CUT_W-1:0]       quotient;

  egt_tile_weight #(
    .SUM_W (SUM_W)
  ) u_weight (
    .clk                 (clk),
    .scan_en             (scan_en),
    .sums_valid          (stage_valid[5]),
    .total_valid         (stage_valid[6]),
    .sums_expected_time  (expected_time_4),
    .total_expected_time (expected_time_6),
    .amplitude_sum       (amplitude_sum),
    .product_sum         (product_sum),
    .wrap_sum            (wrap_sum),
    .zero_sum            (zero_sum),
    .product_total       (product_total),
    .scaled              (scaled),
    .divisor             (divisor),
    .divisor_triple      (divisor_triple)
  );

  egt_tile_divide #(
    .SUM_W (SUM_W)
  ) u_divide (
    .clk               (clk),
    .scan_en           (scan_en),
    .stage_valid       (stage_valid[9:7]),
    .zero_sum          (zero_sum),
    .product_total     (product_total),
    .scaled            (scaled),
    .divisor           (divisor),
    .divisor_triple    (divisor_triple),
    .quotient_zero_sum (quotient_zero_sum),
    .quotient_negative (quotient_negative),
    .quotient          (quotient)
  );

  // result, edge 11
  logic [REGION_W-1:0]     result_region;
  logic [CLUSTER_ID_W-1:0] result_cluster_id;
  logic [CUT_W-1:0]        result_final_cut;
  logic                    result_found;
  logic [PAD_W-1:0]        result_seed_pad;
  logic [CUT_W-1:0]        result_seed_distance;
  logic                    result_seed_early;
  logic [CUT_W-1:0]        magnitude;
  logic                    negative;
  logic [TIME_W-1:0]       difference;
  logic                    result_tagged;

  assign {result_region, result_cluster_id, result_final_cut} = pass_10;
  assign {result_found, result_seed_pad, result_seed_distance, result_seed_early} = seed_10;

  // with a zero amplitude sum the seed's own difference stands
  assign magnitude = quotient_zero_sum ? result_seed_distance : quotient;
  assign negative = quotient_zero_sum ? result_seed_early : quotient_negative;
  assign difference = negative ? TIME_W'(0) - TIME_W'(magnitude) : TIME_W'(magnitude);
  assign result_tagged = result_found && magnitude <= result_final_cut;

  egt_tile_register #(
    .WIDTH (RESULT_W)
  ) u_result (
    .clk     (clk),
    .enable  (stage_valid[10]),
    .scan_en (scan_en),
    .d       ({result_tagged, result_found, result_region, result_cluster_id,
               result_found ? difference : TIME_W'(0),
               result_found ? result_seed_pad : PAD_W'(0),
               count_10}),
    .q       (result_data)
  );

endmodule

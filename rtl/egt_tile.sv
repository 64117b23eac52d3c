module egt_tile
  import egt_pkg::*;
#(
  parameter int WINDOW_DEPTH = 38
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

  localparam int ENTRIES = WINDOW_DEPTH + WINDOW_GUARD;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int PRODUCT_W = AMP_W + TIME_W;
  localparam int SUM_W = AMP_W + $clog2(WINDOW_DEPTH + 1);
  localparam int NUMERATOR_W = SUM_W + CUT_W + 1;
  localparam int PASS_W = REGION_W + CLUSTER_ID_W + CUT_W;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // one valid bit for each register stage after the boundary
  logic [15:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[14:0], cluster_valid};
    end
  end

  assign result_valid = stage_valid[15];

  // group B runs three edges behind group A in the same units, so a cluster an odd
  // number of cycles after another, within the pipeline, meets the earlier one there.
  // a random start state can hold clusters before the reset reaches the tile's copy
  // of it, so the check starts with the first reset
`ifndef SYNTHESIS
  logic spacing_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_armed <= 1'b1;
    end
  end

  cluster_spacing : assert property (@(posedge clk) disable iff (!rst_n || !spacing_armed)
    cluster_valid |-> (stage_valid[14:0] & 15'h5555) == '0);
`endif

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

  // pass chain, written every second edge
  logic [PASS_W-1:0]       pass_2;
  logic [PASS_W-1:0]       pass_4;
  logic [PASS_W-1:0]       pass_6;
  logic [PASS_W-1:0]       pass_8;
  logic [PASS_W-1:0]       pass_10;
  logic [PASS_W-1:0]       pass_12;
  logic [TIME_W-1:0]       expected_time_2;
  logic [REGION_W-1:0]     region_14;
  logic [CLUSTER_ID_W-1:0] cluster_id_14;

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
    .WIDTH (PASS_W)
  ) u_pass_4 (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .scan_en (scan_en),
    .d       (pass_2),
    .q       (pass_4)
  );

  egt_tile_register #(
    .WIDTH (PASS_W)
  ) u_pass_6 (
    .clk     (clk),
    .enable  (stage_valid[5]),
    .scan_en (scan_en),
    .d       (pass_4),
    .q       (pass_6)
  );

  egt_tile_register #(
    .WIDTH (PASS_W)
  ) u_pass_8 (
    .clk     (clk),
    .enable  (stage_valid[7]),
    .scan_en (scan_en),
    .d       (pass_6),
    .q       (pass_8)
  );

  egt_tile_register #(
    .WIDTH (PASS_W)
  ) u_pass_10 (
    .clk     (clk),
    .enable  (stage_valid[9]),
    .scan_en (scan_en),
    .d       (pass_8),
    .q       (pass_10)
  );

  egt_tile_register #(
    .WIDTH (PASS_W)
  ) u_pass_12 (
    .clk     (clk),
    .enable  (stage_valid[11]),
    .scan_en (scan_en),
    .d       (pass_10),
    .q       (pass_12)
  );

  egt_tile_register #(
    .WIDTH (REGION_W + CLUSTER_ID_W)
  ) u_pass_14 (
    .clk     (clk),
    .enable  (stage_valid[13]),
    .scan_en (scan_en),
    .d       (pass_12[PASS_W-1 -: REGION_W + CLUSTER_ID_W]),
    .q       ({region_14, cluster_id_14})
  );

  // seed, A at edges 2 and 3, B at 5 and 6
  logic [SEED_W-1:0]  seed;
  logic [ENTRIES-1:0] marked;
  logic [TIME_W-1:0]  seed_expected_time;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] kept_mark;
  logic [TIME_W-1:0]  kept_expected_time;

  egt_tile_seed #(
    .ENTRIES (ENTRIES)
  ) u_seed (
    .clk                (clk),
    .scan_en            (scan_en),
    .keep_valid         (stage_valid[2]),
    .middle_enable      (stage_valid[1] || stage_valid[4]),
    .middle_group_b     (stage_valid[4]),
    .root_enable        (stage_valid[2] || stage_valid[5]),
    .root_group_b       (stage_valid[5]),
    .mark               (mark),
    .early              (early),
    .distance           (distance),
    .pointer            (compare_pointer),
    .expected_time      (expected_time_2),
    .candidate          (candidate),
    .kept_mark          (kept_mark),
    .kept_expected_time (kept_expected_time),
    .pad                (pad),
    .seed               (seed),
    .marked             (marked),
    .seed_expected_time (seed_expected_time)
  );

  // merge mask, A at edge 4 with B's candidates, B at 7; sums at 5 and 8
  logic [SEED_W-1:0]                  sums_seed;
  logic [TIME_W-1:0]                  sums_expected_time;
  logic [COUNT_W-1:0]                 sums_count;
  logic [1:0][SUM_W-1:0]              amplitude_sum;
  logic [1:0][NUMERATOR_W-1:0]        product_sum;
  logic [1:0][NUMERATOR_W-TIME_W-1:0] wrap_sum;

  egt_tile_merge #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .ENTRIES      (ENTRIES)
  ) u_merge (
    .clk                (clk),
    .scan_en            (scan_en),
    .candidate_valid    (stage_valid[3]),
    .mask_enable        (stage_valid[3] || stage_valid[6]),
    .sums_enable        (stage_valid[4] || stage_valid[7]),
    .seed               (seed),
    .marked             (marked),
    .expected_time      (seed_expected_time),
    .pad                (pad),
    .hit_time           (hit_time),
    .amplitude          (amplitude),
    .product            (product),
    .candidate          (candidate),
    .kept_mark          (kept_mark),
    .kept_expected_time (kept_expected_time),
    .sums_seed          (sums_seed),
    .sums_expected_time (sums_expected_time),
    .count              (sums_count),
    .amplitude_sum      (amplitude_sum),
    .product_sum        (product_sum),
    .wrap_sum           (wrap_sum)
  );

  // weighted difference: halves added at A edge 6, t_exp * sum(A) at 7, two quotient
  // bits at each of 8 to 11; B three edges later
  logic [SEED_W-1:0]         divide_seed;
  logic [COUNT_W-1:0]        divide_count;
  logic                      zero_sum;
  logic [NUMERATOR_W-1:0]    product_total;
  logic [NUMERATOR_W-1:0]    scaled;
  logic [SUM_W-1:0]          divisor;
  logic [SUM_W+1:0]          divisor_triple;
  logic [CUT_W-1:0]          group_final_cut;
  logic [GROUP_RESULT_W-1:0] group_result;

  egt_tile_weight #(
    .SUM_W (SUM_W)
  ) u_weight (
    .clk                (clk),
    .scan_en            (scan_en),
    .total_enable       (stage_valid[5] || stage_valid[8]),
    .scaled_enable      (stage_valid[6] || stage_valid[9]),
    .sums_seed          (sums_seed),
    .sums_expected_time (sums_expected_time),
    .sums_count         (sums_count),
    .amplitude_sum      (amplitude_sum),
    .product_sum        (product_sum),
    .wrap_sum           (wrap_sum),
    .seed               (divide_seed),
    .count              (divide_count),
    .zero_sum           (zero_sum),
    .product_total      (product_total),
    .scaled             (scaled),
    .divisor            (divisor),
    .divisor_triple     (divisor_triple)
  );

  // the cut of the cluster, from the pass chain stage of each group's edge
  assign group_final_cut = stage_valid[13] ? pass_12[CUT_W-1:0] : pass_10[CUT_W-1:0];

  egt_tile_divide #(
    .SUM_W (SUM_W)
  ) u_divide (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage_enable   ({stage_valid[10] || stage_valid[13], stage_valid[9] || stage_valid[12],
                      stage_valid[8] || stage_valid[11], stage_valid[7] || stage_valid[10]}),
    .seed           (divide_seed),
    .count          (divide_count),
    .zero_sum       (zero_sum),
    .product_total  (product_total),
    .scaled         (scaled),
    .divisor        (divisor),
    .divisor_triple (divisor_triple),
    .final_cut      (group_final_cut),
    .group_result   (group_result)
  );

  // group A held over edges 12 and 14, kept group chosen at edge 15
  egt_tile_choice u_choice (
    .clk               (clk),
    .scan_en           (scan_en),
    .first_hold_valid  (stage_valid[11]),
    .second_hold_valid (stage_valid[13]),
    .result_enable     (stage_valid[14]),
    .group_result      (group_result),
    .region            (region_14),
    .cluster_id        (cluster_id_14),
    .result_data       (result_data)
  );

endmodule

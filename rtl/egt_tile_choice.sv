module egt_tile_choice
  import egt_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      first_hold_valid,
  input  logic                      second_hold_valid,
  input  logic                      result_enable,
  input  logic [GROUP_RESULT_W-1:0] group_result,
  input  logic [REGION_W-1:0]       region,
  input  logic [CLUSTER_ID_W-1:0]   cluster_id,
  output logic [RESULT_W-1:0]       result_data
);

  // group A held until group B leaves the divider
  logic [GROUP_RESULT_W-1:0] first_hold;
  logic [GROUP_RESULT_W-1:0] group_a;

  egt_tile_register #(
    .WIDTH (GROUP_RESULT_W)
  ) u_first_hold (
    .clk     (clk),
    .enable  (first_hold_valid),
    .scan_en (scan_en),
    .d       (group_result),
    .q       (first_hold)
  );

  egt_tile_register #(
    .WIDTH (GROUP_RESULT_W)
  ) u_second_hold (
    .clk     (clk),
    .enable  (second_hold_valid),
    .scan_en (scan_en),
    .d       (first_hold),
    .q       (group_a)
  );

  // kept group
  logic               found_a;
  logic               passed_a;
  logic               negative_a;
  logic [CUT_W-1:0]   magnitude_a;
  logic [PAD_W-1:0]   seed_pad_a;
  logic [COUNT_W-1:0] count_a;
  logic               found_b;
  logic               passed_b;
  logic               negative_b;
  logic [CUT_W-1:0]   magnitude_b;
  logic [PAD_W-1:0]   seed_pad_b;
  logic [COUNT_W-1:0] count_b;
  logic               keep_b;
  logic               passed;
  logic               negative;
  logic [CUT_W-1:0]   magnitude;
  logic [PAD_W-1:0]   seed_pad;
  logic [COUNT_W-1:0] count;
  logic [TIME_W-1:0]  difference;

  assign {found_a, passed_a, negative_a, magnitude_a, seed_pad_a, count_a} = group_a;
  assign {found_b, passed_b, negative_b, magnitude_b, seed_pad_b, count_b} = group_result;

  // group A wins a tie and stands when neither passes
  assign keep_b = found_b && passed_b && (!passed_a || magnitude_b < magnitude_a);

  assign {passed, negative, magnitude, seed_pad, count} = keep_b
      ? {passed_b, negative_b, magnitude_b, seed_pad_b, count_b}
      : {passed_a, negative_a, magnitude_a, seed_pad_a, count_a};

  assign difference = negative ? TIME_W'(0) - TIME_W'(magnitude) : TIME_W'(magnitude);

  // without a mark the seed node is empty, with pad 0 and no merged hit
  egt_tile_register #(
    .WIDTH (RESULT_W)
  ) u_result (
    .clk     (clk),
    .enable  (result_enable),
    .scan_en (scan_en),
    .d       ({found_a && passed, found_a, region, cluster_id,
               found_a ? difference : TIME_W'(0),
               seed_pad, count}),
    .q       (result_data)
  );

endmodule

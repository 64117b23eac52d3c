module egt_tile_seed
  import egt_pkg::*;
#(
  parameter int ENTRIES = 55,
  parameter int POINTER_W = $clog2(ENTRIES)
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           keep_valid,
  input  logic                           middle_enable,
  input  logic                           middle_group_b,
  input  logic                           root_enable,
  input  logic                           root_group_b,

  // group A, from the compare register
  input  logic [ENTRIES-1:0]             mark,
  input  logic [ENTRIES-1:0]             early,
  input  logic [ENTRIES-1:0][CUT_W-1:0]  distance,
  input  logic [POINTER_W-1:0]           pointer,
  input  logic [TIME_W-1:0]              expected_time,

  // group B, from the candidate register
  input  logic [ENTRIES-1:0]             candidate,
  input  logic [ENTRIES-1:0]             kept_mark,
  input  logic [TIME_W-1:0]              kept_expected_time,

  input  logic [ENTRIES-1:0][PAD_W-1:0]  pad,
  output logic [SEED_W-1:0]              seed,
  output logic [ENTRIES-1:0]             marked,
  output logic [TIME_W-1:0]              seed_expected_time
);

  // binary tree over the entries, cut in two by a register at MIDDLE_DEPTH
  localparam int LEVELS = $clog2(ENTRIES);
  localparam int LEAVES = 1 << LEVELS;
  localparam int MIDDLE_DEPTH = LEVELS / 2;
  localparam int MIDDLE_NODES = 1 << MIDDLE_DEPTH;
  localparam int SPAN = LEAVES / MIDDLE_NODES;
  localparam int MIDDLE_USED = (ENTRIES + SPAN - 1) / SPAN;

  // node: {not marked, distance, older}, then pad and early
  localparam int KEY_W = CUT_W + 2;
  localparam int NODE_W = KEY_W + PAD_W + 1;
  localparam logic [NODE_W-1:0] EMPTY = {{KEY_W{1'b1}}, {(PAD_W + 1){1'b0}}};

  // the upper node holds the higher entry indexes and wins a tie of equal keys
  function automatic logic [NODE_W-1:0] better(
    input logic [NODE_W-1:0] lower,
    input logic [NODE_W-1:0] upper
  );
    if (upper[NODE_W-1 -: KEY_W] <= lower[NODE_W-1 -: KEY_W]) begin
      return upper;
    end
    return lower;
  endfunction

  // distances, signs and pointer kept for the search of group B
  logic [ENTRIES-1:0]            kept_early;
  logic [ENTRIES-1:0][CUT_W-1:0] kept_distance;
  logic [POINTER_W-1:0]          kept_pointer;

  egt_tile_register #(
    .WIDTH (ENTRIES * (CUT_W + 1) + POINTER_W)
  ) u_keep (
    .clk     (clk),
    .enable  (keep_valid),
    .scan_en (scan_en),
    .d       ({early, distance, pointer}),
    .q       ({kept_early, kept_distance, kept_pointer})
  );

  // leaves of the group in this cycle
  logic [ENTRIES-1:0]            leaf_mark;
  logic [ENTRIES-1:0]            leaf_early;
  logic [ENTRIES-1:0][CUT_W-1:0] leaf_distance;
  logic [POINTER_W-1:0]          leaf_pointer;

  assign leaf_mark = middle_group_b ? candidate : mark;
  assign leaf_early = middle_group_b ? kept_early : early;
  assign leaf_distance = middle_group_b ? kept_distance : distance;
  assign leaf_pointer = middle_group_b ? kept_pointer : pointer;

  logic [MIDDLE_USED-1:0][NODE_W-1:0] middle_next;
  logic [MIDDLE_USED-1:0][NODE_W-1:0] middle;
  logic [NODE_W-1:0]                  root;

  // first cycle, leaves to middle nodes
  for (genvar level = LEVELS; level >= MIDDLE_DEPTH; level--) begin : g_first
    logic [NODE_W-1:0] node [1 << level];

    for (genvar i = 0; i < (1 << level); i++) begin : g_node
      if (level == LEVELS && i < ENTRIES) begin : g_entry
        logic older;

        // entries at or above the pointer predate its last wrap
        assign older = leaf_pointer <= POINTER_W'(i);
        assign node[i] = leaf_mark[i] ? {1'b0, leaf_distance[i], older, pad[i], leaf_early[i]} : EMPTY;
      end else if (level == LEVELS) begin : g_empty
        assign node[i] = EMPTY;
      end else begin : g_pair
        assign node[i] = better(g_first[level + 1].node[2 * i], g_first[level + 1].node[2 * i + 1]);
      end
    end
  end

  for (genvar j = 0; j < MIDDLE_USED; j++) begin : g_middle
    assign middle_next[j] = g_first[MIDDLE_DEPTH].node[j];
  end

  egt_tile_register #(
    .WIDTH (MIDDLE_USED * NODE_W)
  ) u_middle (
    .clk     (clk),
    .enable  (middle_enable),
    .scan_en (scan_en),
    .d       (middle_next),
    .q       (middle)
  );

  // second cycle, middle nodes to root
  for (genvar level = MIDDLE_DEPTH; level >= 0; level--) begin : g_second
    logic [NODE_W-1:0] node [1 << level];

    for (genvar i = 0; i < (1 << level); i++) begin : g_node
      if (level == MIDDLE_DEPTH && i < MIDDLE_USED) begin : g_used
        assign node[i] = middle[i];
      end else if (level == MIDDLE_DEPTH) begin : g_empty
        assign node[i] = EMPTY;
      end else begin : g_pair
        assign node[i] = better(g_second[level + 1].node[2 * i], g_second[level + 1].node[2 * i + 1]);
      end
    end
  end

  assign root = g_second[0].node[0];

  // the seed with every mark of the cluster, which both merge masks take
  logic [ENTRIES-1:0] root_mark;
  logic [TIME_W-1:0]  root_expected_time;

  assign root_mark = root_group_b ? kept_mark : mark;
  assign root_expected_time = root_group_b ? kept_expected_time : expected_time;

  egt_tile_register #(
    .WIDTH (SEED_W + ENTRIES + TIME_W)
  ) u_seed (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .d       ({~root[NODE_W-1], root[PAD_W:1], root[NODE_W-2 -: CUT_W], root[0], root_mark, root_expected_time}),
    .q       ({seed, marked, seed_expected_time})
  );

endmodule

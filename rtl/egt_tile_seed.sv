module egt_tile_seed
  import egt_pkg::*;
#(
  parameter int ENTRIES = 36,
  parameter int POINTER_W = $clog2(ENTRIES)
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           compare_valid,
  input  logic                           middle_valid,
  input  logic [ENTRIES-1:0]             mark,
  input  logic [ENTRIES-1:0]             early,
  input  logic [ENTRIES-1:0][CUT_W-1:0]  distance,
  input  logic [POINTER_W-1:0]           pointer,
  input  logic [ENTRIES-1:0][PAD_W-1:0]  pad,
  output logic                           seed_found,
  output logic [PAD_W-1:0]               seed_pad,
  output logic [CUT_W-1:0]               seed_distance,
  output logic                           seed_early,
  output logic [ENTRIES-1:0]             marked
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
        assign older = pointer <= POINTER_W'(i);
        assign node[i] = mark[i] ? {1'b0, distance[i], older, pad[i], early[i]} : EMPTY;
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
    .enable  (compare_valid),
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

  // marks taken in the second cycle of the compare register
  egt_tile_register #(
    .WIDTH (NODE_W - 1 + ENTRIES)
  ) u_seed (
    .clk     (clk),
    .enable  (middle_valid),
    .scan_en (scan_en),
    .d       ({~root[NODE_W-1], root[NODE_W-2 -: CUT_W], root[PAD_W:0], mark}),
    .q       ({seed_found, seed_distance, seed_pad, seed_early, marked})
  );

endmodule

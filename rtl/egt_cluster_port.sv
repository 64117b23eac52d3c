module egt_cluster_port
  import egt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,
  input  logic                       stop,
  input  logic [1:0]                 flush,

  // cluster ports of the column's two tiles, upper row first
  input  logic [1:0]                 cluster_valid,
  input  logic [2*CLUSTER_W-1:0]     cluster_data,
  output logic [1:0]                 cluster_ready,

  // vertex register and cuts
  input  logic [TIME_W-1:0]          vertex_time,
  input  logic [CUT_W-1:0]           match_cut,
  input  logic [CUT_W-1:0]           final_cut,

  // credits returned by the tag stream
  input  logic [1:0]                 credit_return,

  // clusters towards the tiles
  output logic [1:0]                 tile_cluster_valid,
  output logic [2*TILE_CLUSTER_W-1:0] tile_cluster_data,

  // collar
  input  logic                       table_mode,
  input  logic                       table_read,
  input  logic                       table_write,
  input  logic [SRAM_ADDR_W-1:0]     table_addr,
  input  logic [TABLE_SRAM_W-1:0]    table_wdata,
  input  logic                       bist_mode,
  input  logic                       bist_read,
  input  logic                       bist_write,
  input  logic [SRAM_ADDR_W-1:0]     bist_addr,
  input  logic                       bist_data,
  input  logic                       bist_check,
  input  logic                       bist_expect,
  input  logic                       bist_clear,
  output logic                       bist_fail,
  output logic [TABLE_SRAM_W-1:0]    read_data
);

  localparam int CREDIT_W = $clog2(CREDITS_PER_TILE + 1);
  localparam int PORT_W = REGION_W + CLUSTER_ID_W + 2 * CUT_W;

  logic                    slot_q;
  logic [1:0]              ready_q;
  logic [1:0]              accept;
  logic [CREDIT_W-1:0]     credits_q [2];
  logic [1:0]              port_valid_q;
  logic [1:0]              port_clk;
  logic [PORT_W-1:0]       port_q [2];
  logic [REGION_W-1:0]     lookup_region;
  logic [1:0]              lookup_valid_q;
  logic [TIME_W-1:0]       lookup_vertex_q;
  logic [PAD_W-1:0]        pad_low;
  logic [PAD_W-1:0]        pad_high;
  logic [TIME_W-1:0]       flight_time;
  logic [TIME_W-1:0]       expected_time;
  logic [1:0]              out_valid_q;
  logic [1:0]              out_clk;

  // slot counter: even cycles for the upper tile, odd for the lower
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= !slot_q;
    end
  end

  for (genvar tile = 0; tile < 2; tile++) begin : g_port

    // ready for the next cycle's slot; the count takes a credit one edge after
    // the acceptance, to keep cluster_valid off the counter, so the take still
    // pending in the port register is left out here
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[tile] <= 1'b0;
      end else begin
        ready_q[tile] <= (slot_q == (tile == 0)) && (credits_q[tile] != CREDIT_W'(port_valid_q[tile])) && !stop && !flush[tile];
      end
    end

    assign cluster_ready[tile] = ready_q[tile] && port_rst_n;
    assign accept[tile] = cluster_valid[tile] && ready_q[tile];

    // free credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q[tile] <= CREDIT_W'(CREDITS_PER_TILE);
      end else begin
        credits_q[tile] <= credits_q[tile] - CREDIT_W'(port_valid_q[tile]) + CREDIT_W'(credit_return[tile]);
      end
    end

    // port register with the cuts of the accepting edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid_q[tile] <= 1'b0;
      end else begin
        port_valid_q[tile] <= accept[tile];
      end
    end

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (accept[tile]),
      .test_enable (scan_en),
      .gated_clk   (port_clk[tile])
    );

    logic [PORT_W-1:0] data_q;

    always_ff @(posedge port_clk[tile]) begin
      data_q <= {cluster_data[CLUSTER_W*tile + 16 +: REGION_W + CLUSTER_ID_W], match_cut, final_cut};
    end

    assign port_q[tile] = data_q;

  end

  // table lookup; the slots keep the two tiles' lookups apart
  assign lookup_region = port_valid_q[1] ? port_q[1][PORT_W-1 -: REGION_W] : port_q[0][PORT_W-1 -: REGION_W];

  egt_sram_table u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .table_mode  (table_mode),
    .bist_mode   (bist_mode),
    .func_read   (|port_valid_q),
    .func_addr   (lookup_region),
    .table_read  (table_read),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .read_data   (read_data)
  );

  // the vertex register already holds a vertex accepted at the cluster's own edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= '0;
    end else begin
      lookup_valid_q <= port_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_vertex_q <= vertex_time;
  end

  // expected time
  assign pad_low = read_data[TABLE_SRAM_W-1 -: PAD_W];
  assign pad_high = read_data[TIME_W +: PAD_W];
  assign flight_time = read_data[TIME_W-1:0];
  assign expected_time = lookup_vertex_q + flight_time;

  // cluster register beside each tile
  for (genvar tile = 0; tile < 2; tile++) begin : g_out

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q[tile] <= 1'b0;
      end else begin
        out_valid_q[tile] <= lookup_valid_q[tile];
      end
    end

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (lookup_valid_q[tile]),
      .test_enable (scan_en),
      .gated_clk   (out_clk[tile])
    );

    // region, cluster ID, pad window, expected time, match cut, final cut
    logic [TILE_CLUSTER_W-1:0] data_q;

    always_ff @(posedge out_clk[tile]) begin
      data_q <= {port_q[tile][PORT_W-1 -: REGION_W + CLUSTER_ID_W], pad_low, pad_high, expected_time, port_q[tile][2*CUT_W-1:0]};
    end

    assign tile_cluster_valid[tile] = out_valid_q[tile];
    assign tile_cluster_data[TILE_CLUSTER_W*tile +: TILE_CLUSTER_W] = data_q;

  end

  // at most eleven clusters of a tile in flight
  for (genvar tile = 0; tile < 2; tile++) begin : g_check
    credit_bounds : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
      credits_q[tile] <= CREDIT_W'(CREDITS_PER_TILE));
    take_with_credit : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
      port_valid_q[tile] |-> credits_q[tile] != '0);
  end

  one_lookup : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(&port_valid_q));

  // each tile takes a cluster at most every second cycle, in its own slot
  for (genvar tile = 0; tile < 2; tile++) begin : g_spacing
    tile_spacing : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
      tile_cluster_valid[tile] |=> !tile_cluster_valid[tile]);
  end

endmodule

module egt_top
  import egt_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        axi_clk,
  input  logic                        tck,
  input  logic                        core_rst_n,
  input  logic                        axi_rst_n,
  input  logic                        trst_n,

  input  logic [TILES*HIT_W-1:0]      hit_data,
  input  logic [TILES-1:0]            hit_valid,
  input  logic [TILES*CLUSTER_W-1:0]  cluster_data,
  input  logic [TILES-1:0]            cluster_valid,
  output logic [TILES-1:0]            cluster_ready,
  input  logic [VERTEX_W-1:0]         vertex_time,
  input  logic                        vertex_valid,
  output logic [COLUMNS*TAG_W-1:0]    tag_data,
  output logic [COLUMNS-1:0]          tag_valid,
  input  logic [COLUMNS-1:0]          tag_ready,

  input  logic [BUS_W-1:0]            bus_in,
  output logic [BUS_W-1:0]            bus_out,

  input  logic [AXI_ADDR_W-1:0]       axi_awaddr,
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [AXI_DATA_W-1:0]       axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  output logic [1:0]                  axi_bresp,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  input  logic [AXI_ADDR_W-1:0]       axi_araddr,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  output logic [AXI_DATA_W-1:0]       axi_rdata,
  output logic [1:0]                  axi_rresp,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,

  input  logic                        tms,
  input  logic                        tdi,
  output logic                        tdo,

  input  logic                        scan_en,
  input  logic [SCAN_CHANNELS-1:0]    scan_in,
  output logic [SCAN_CHANNELS-1:0]    scan_out
);

  // resets and test mode
  logic                           tap_test_mode;
  logic                           core_test_mode;
  logic                           axi_test_mode;
  logic                           core_reset_n;
  logic                           axi_reset_n;
  logic                           core_reset_axi_n;

  // table load and BIST control
  logic                           stop;
  logic                           table_mode;
  logic                           bist_hold;
  logic                           tap_bist_run;
  logic                           bist_request;
  logic                           bist_run;
  logic                           control_load;
  logic [CUT_W-1:0]               match_cut;
  logic [CUT_W-1:0]               final_cut;

  // lane enable and the flush of a disabled lane's tile
  logic [TILES-1:0]               lane_enable;
  logic [TILES-1:0]               hold_clusters;
  logic [TILES-1:0]               tile_reset;
  logic                           flush_active;
  logic [TILES-1:0]               tile_in_reset;

  // table accesses
  logic                           write_request;
  logic [3:0]                     write_target;
  logic [SRAM_ADDR_W-1:0]         write_word;
  logic [LANE_SRAM_W-1:0]         write_data;
  logic                           write_ack;
  logic                           write_error;
  logic                           read_request;
  logic [3:0]                     read_target;
  logic [SRAM_ADDR_W-1:0]         read_word;
  logic                           read_ack;
  logic                           read_error;
  logic [LANE_SRAM_W-1:0]         read_result;
  logic                           table_busy;
  logic [SRAMS-1:0]               table_read;
  logic [SRAMS-1:0]               table_write;
  logic [SRAM_ADDR_W-1:0]         table_addr;
  logic [LANE_SRAM_W-1:0]         table_wdata;
  logic [TILES*LANE_SRAM_W-1:0]   lane_read_data;
  logic [COLUMNS*TABLE_SRAM_W-1:0] table_read_data;

  // BIST
  logic                           bist_mode;
  logic                           bist_read;
  logic                           bist_write;
  logic [SRAM_ADDR_W-1:0]         bist_addr;
  logic                           bist_data;
  logic                           bist_check;
  logic                           bist_expect;
  logic                           bist_clear;
  logic                           bist_done;
  logic [SRAMS-1:0]               bist_fail;

  // datapath between the units and the tiles
  logic [TIME_W-1:0]              vertex_q;
  logic [TILES-1:0]               tile_hit_valid;
  logic [TILES*HIT_W-1:0]         tile_hit_data;
  logic [TILES-1:0]               tile_cluster_valid;
  logic [TILES*TILE_CLUSTER_W-1:0] tile_cluster_data;
  logic [TILES-1:0]               result_valid;
  logic [TILES*RESULT_W-1:0]      result_data;
  logic [TILES-1:0]               credit_return;

  // test mode is static in every mode, so two flip-flops bring it into each domain
  sync_2ff u_test_mode_core (
    .clk (core_clk),
    .d   (tap_test_mode),
    .q   (core_test_mode)
  );

  sync_2ff u_test_mode_axi (
    .clk (axi_clk),
    .d   (tap_test_mode),
    .q   (axi_test_mode)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (core_test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .test_mode   (axi_test_mode),
    .rst_n       (axi_reset_n)
  );

  // the AXI side must know when the SRAMs' domain is in reset
  reset_sync u_core_reset_axi (
    .clk         (axi_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (axi_test_mode),
    .rst_n       (core_reset_axi_n)
  );

  // vertex register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      vertex_q <= '0;
    end else if (vertex_valid) begin
      vertex_q <= vertex_time[TIME_W-1:0];
    end
  end

  // lanes
  for (genvar lane = 0; lane < TILES; lane++) begin : g_lane
    egt_lane u_lane (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .stop           (stop),
      .enable         (lane_enable[lane]),
      .hit_valid      (hit_valid[lane]),
      .hit_data       (hit_data[HIT_W*lane +: HIT_W]),
      .tile_hit_valid (tile_hit_valid[lane]),
      .tile_hit_data  (tile_hit_data[HIT_W*lane +: HIT_W]),
      .table_mode     (table_mode),
      .table_read     (table_read[lane]),
      .table_write    (table_write[lane]),
      .table_addr     (table_addr),
      .table_wdata    (table_wdata),
      .bist_mode      (bist_mode),
      .bist_read      (bist_read),
      .bist_write     (bist_write),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_check     (bist_check),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[lane]),
      .read_data      (lane_read_data[LANE_SRAM_W*lane +: LANE_SRAM_W])
    );
  end

  // cluster ports and tag streams, one pair for tiles c and c+4
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    egt_cluster_port u_cluster (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .port_rst_n         (core_rst_n),
      .scan_en            (scan_en),
      .stop               (stop),
      .flush              ({hold_clusters[column + COLUMNS], hold_clusters[column]}),
      .cluster_valid      ({cluster_valid[column + COLUMNS], cluster_valid[column]}),
      .cluster_data       ({cluster_data[CLUSTER_W*(column + COLUMNS) +: CLUSTER_W], cluster_data[CLUSTER_W*column +: CLUSTER_W]}),
      .cluster_ready      ({cluster_ready[column + COLUMNS], cluster_ready[column]}),
      .vertex_time        (vertex_q),
      .match_cut          (match_cut),
      .final_cut          (final_cut),
      .credit_return      ({credit_return[column + COLUMNS], credit_return[column]}),
      .tile_cluster_valid ({tile_cluster_valid[column + COLUMNS], tile_cluster_valid[column]}),
      .tile_cluster_data  ({tile_cluster_data[TILE_CLUSTER_W*(column + COLUMNS) +: TILE_CLUSTER_W], tile_cluster_data[TILE_CLUSTER_W*column +: TILE_CLUSTER_W]}),
      .table_mode         (table_mode),
      .table_read         (table_read[TILES + column]),
      .table_write        (table_write[TILES + column]),
      .table_addr         (table_addr),
      .table_wdata        (table_wdata[LANE_SRAM_W-1 -: TABLE_SRAM_W]),
      .bist_mode          (bist_mode),
      .bist_read          (bist_read),
      .bist_write         (bist_write),
      .bist_addr          (bist_addr),
      .bist_data          (bist_data),
      .bist_check         (bist_check),
      .bist_expect        (bist_expect),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[TILES + column]),
      .read_data          (table_read_data[TABLE_SRAM_W*column +: TABLE_SRAM_W])
    );

    egt_tag_stream #(
      .COLUMN (column)
    ) u_tag (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .port_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .result_valid  ({result_valid[column + COLUMNS], result_valid[column]}),
      .result_data   ({result_data[RESULT_W*(column + COLUMNS) +: RESULT_W], result_data[RESULT_W*column +: RESULT_W]}),
      .tag_valid     (tag_valid[column]),
      .tag_data      (tag_data[TAG_W*column +: TAG_W]),
      .tag_ready     (tag_ready[column]),
      .credit_return ({credit_return[column + COLUMNS], credit_return[column]})
    );
  end

  // tiles, each with its own registered copy of the core reset, which the
  // flush of a disabled lane also pulls low
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic tile_rst_n_q;

    always_ff @(posedge core_clk) begin
      tile_rst_n_q <= core_reset_n && !tile_reset[tile];
    end

    assign tile_in_reset[tile] = !tile_rst_n_q;

    egt_tile u_tile (
      .clk           (core_clk),
      .rst_n         (tile_rst_n_q),
      .hit_valid     (tile_hit_valid[tile]),
      .hit_data      (tile_hit_data[HIT_W*tile +: HIT_W]),
      .cluster_valid (tile_cluster_valid[tile]),
      .cluster_data  (tile_cluster_data[TILE_CLUSTER_W*tile +: TILE_CLUSTER_W]),
      .result_valid  (result_valid[tile]),
      .result_data   (result_data[RESULT_W*tile +: RESULT_W]),
      .scan_en       (scan_en),
      .scan_in       ('0),
      .scan_out      ()
    );
  end

  egt_lane_flush u_flush (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lane_enable   (lane_enable),
    .tile_in_reset (tile_in_reset),
    .hold_clusters (hold_clusters),
    .tile_reset    (tile_reset),
    .flush_active  (flush_active)
  );

  // table load handover and BIST start
  sync_2ff u_bist_run_sync (
    .clk (core_clk),
    .d   (tap_bist_run),
    .q   (bist_request)
  );

  egt_load_control u_load (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .load_request  (control_load),
    .table_request (write_request || read_request),
    .table_busy    (table_busy),
    .bist_request  (bist_request),
    .bist_mode     (bist_mode),
    .stop          (stop),
    .table_mode    (table_mode),
    .bist_hold     (bist_hold),
    .bist_run      (bist_run)
  );

  egt_table_access u_table (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .table_mode      (table_mode),
    .bist_hold       (bist_hold),
    .write_request   (write_request),
    .write_target    (write_target),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_ack       (write_ack),
    .write_error     (write_error),
    .read_request    (read_request),
    .read_target     (read_target),
    .read_word       (read_word),
    .read_ack        (read_ack),
    .read_error      (read_error),
    .read_result     (read_result),
    .busy            (table_busy),
    .table_read      (table_read),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .lane_read_data  (lane_read_data),
    .table_read_data (table_read_data)
  );

  egt_axi_slave u_axi (
    .clk             (axi_clk),
    .rst_n           (axi_reset_n),
    .core_rst_n      (core_reset_axi_n),
    .axi_port_rst_n  (axi_rst_n),
    .core_port_rst_n (core_reset_axi_n),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .load            (control_load),
    .match_cut       (match_cut),
    .final_cut       (final_cut),
    .lane_enable     (lane_enable),
    .load_active     (table_mode),
    .bist_active     (bist_mode),
    .flush_active    (flush_active),
    .write_request   (write_request),
    .write_target    (write_target),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_ack       (write_ack),
    .write_error     (write_error),
    .read_request    (read_request),
    .read_target     (read_target),
    .read_word       (read_word),
    .read_ack        (read_ack),
    .read_error      (read_error),
    .read_result     (read_result)
  );

  // BIST and TAP
  egt_bist u_bist (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .run         (bist_run),
    .bist_mode   (bist_mode),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .done        (bist_done)
  );

  egt_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_run  (tap_bist_run),
    .test_mode (tap_test_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // pass-through bus
  egt_track_bus u_bus (
    .clk     (core_clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

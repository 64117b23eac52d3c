diff --git a/rtl/egt_axi_slave.sv b/rtl/egt_axi_slave.sv
index d6ea18c..f8ec5f9 100644
--- a/rtl/egt_axi_slave.sv
+++ b/rtl/egt_axi_slave.sv
@@ -30,6 +30,7 @@ module egt_axi_slave
   output logic                   load,
   output logic [CUT_W-1:0]       match_cut,
   output logic [CUT_W-1:0]       final_cut,
+  output logic [TILES-1:0]       lane_enable,
 
   // status from the core
   input  logic                   load_active,
@@ -56,6 +57,7 @@ module egt_axi_slave
 
   localparam logic [CUT_W-1:0] MATCH_CUT_RESET = 8'd16;
   localparam logic [CUT_W-1:0] FINAL_CUT_RESET = 8'd4;
+  localparam logic [AXI_ADDR_W-1:0] LANE_ENABLE_ADDRESS = 18'h00010;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -67,6 +69,7 @@ module egt_axi_slave
   // decoded address
   typedef struct packed {
     logic                   register_space;
+    logic                   lane_enable;
     logic                   calibration;
     logic                   cluster_table;
     logic [1:0]             register_index;
@@ -78,6 +81,7 @@ module egt_axi_slave
   function automatic decode_t decode(input logic [AXI_ADDR_W-1:0] address);
     decode_t result;
     result.register_space = address[AXI_ADDR_W-1:4] == '0;
+    result.lane_enable = address[AXI_ADDR_W-1:2] == LANE_ENABLE_ADDRESS[AXI_ADDR_W-1:2];
     result.calibration = address[AXI_ADDR_W-1:14] == 4'b0100;
     result.cluster_table = address[AXI_ADDR_W-1:12] == 6'b100000;
     result.register_index = address[3:2];
@@ -90,6 +94,7 @@ module egt_axi_slave
   logic                   control_load_q;
   logic [CUT_W-1:0]       match_cut_q;
   logic [CUT_W-1:0]       final_cut_q;
+  logic [TILES-1:0]       lane_enable_q;
   logic [AXI_DATA_W-1:0]  staging_q;
   logic                   table_allowed;
 
@@ -148,6 +153,7 @@ module egt_axi_slave
       control_load_q <= 1'b0;
       match_cut_q <= MATCH_CUT_RESET;
       final_cut_q <= FINAL_CUT_RESET;
+      lane_enable_q <= '1;
       staging_q <= '0;
     end else begin
       case (write_state_q)
@@ -160,7 +166,7 @@ module egt_axi_slave
           write_state_q <= ACCESS_RESPONSE;
           bvalid_q <= 1'b1;
           bresp_q <= OKAY;
-          if (!write_decode.register_space && !write_decode.calibration && !write_decode.cluster_table) begin
+          if (!write_decode.register_space && !write_decode.lane_enable && !write_decode.calibration && !write_decode.cluster_table) begin
             bresp_q <= DECERR;
           end else if (!write_strobes_q) begin
             bresp_q <= SLVERR;
@@ -171,6 +177,8 @@ module egt_axi_slave
               2'd3:    final_cut_q <= write_data_q[CUT_W-1:0];
               default: ;
             endcase
+          end else if (write_decode.lane_enable) begin
+            lane_enable_q <= write_data_q[TILES-1:0];
           end else if (!table_allowed) begin
             bresp_q <= SLVERR;
           end else if (write_decode.calibration && !write_decode.upper_half) begin
@@ -251,10 +259,12 @@ module egt_axi_slave
           rvalid_q <= 1'b1;
           rresp_q <= OKAY;
           rdata_q <= '0;
-          if (!read_decode.register_space && !read_decode.calibration && !read_decode.cluster_table) begin
+          if (!read_decode.register_space && !read_decode.lane_enable && !read_decode.calibration && !read_decode.cluster_table) begin
             rresp_q <= DECERR;
           end else if (read_decode.register_space) begin
             rdata_q <= register_data;
+          end else if (read_decode.lane_enable) begin
+            rdata_q <= AXI_DATA_W'(lane_enable_q);
           end else if (!table_allowed) begin
             rresp_q <= SLVERR;
           end else begin
@@ -302,6 +312,7 @@ module egt_axi_slave
   assign load = control_load_q;
   assign match_cut = match_cut_q;
   assign final_cut = final_cut_q;
+  assign lane_enable = lane_enable_q;
 
   assign write_request = write_request_q;
   assign write_target = write_decode.target;
diff --git a/rtl/egt_cluster_port.sv b/rtl/egt_cluster_port.sv
index b09a02a..9c30d8d 100644
--- a/rtl/egt_cluster_port.sv
+++ b/rtl/egt_cluster_port.sv
@@ -6,6 +6,7 @@ module egt_cluster_port
   input  logic                       port_rst_n,
   input  logic                       scan_en,
   input  logic                       stop,
+  input  logic [1:0]                 flush,
 
   // cluster ports of the column's two tiles, upper row first
   input  logic [1:0]                 cluster_valid,
@@ -80,7 +81,7 @@ module egt_cluster_port
       if (!rst_n) begin
         ready_q[tile] <= 1'b0;
       end else begin
-        ready_q[tile] <= (slot_q == (tile == 0)) && (credits_q[tile] != CREDIT_W'(port_valid_q[tile])) && !stop;
+        ready_q[tile] <= (slot_q == (tile == 0)) && (credits_q[tile] != CREDIT_W'(port_valid_q[tile])) && !stop && !flush[tile];
       end
     end
 
diff --git a/rtl/egt_lane.sv b/rtl/egt_lane.sv
index b075f52..eb77cd7 100644
--- a/rtl/egt_lane.sv
+++ b/rtl/egt_lane.sv
@@ -5,6 +5,7 @@ module egt_lane
   input  logic                    rst_n,
   input  logic                    scan_en,
   input  logic                    stop,
+  input  logic                    enable,
 
   // hit port
   input  logic                    hit_valid,
@@ -72,7 +73,7 @@ module egt_lane
     if (!rst_n) begin
       port_valid_q <= 1'b0;
     end else begin
-      port_valid_q <= hit_valid && !stop;
+      port_valid_q <= hit_valid && !stop && enable;
     end
   end
 
diff --git a/rtl/egt_lane_flush.sv b/rtl/egt_lane_flush.sv
new file mode 100644
index 0000000..bad8f96
--- /dev/null
+++ b/rtl/egt_lane_flush.sv
@@ -0,0 +1,52 @@
+module egt_lane_flush
+  import egt_pkg::*;
+(
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [TILES-1:0] lane_enable,
+  input  logic [TILES-1:0] tile_in_reset,
+  output logic [TILES-1:0] hold_clusters,
+  output logic [TILES-1:0] tile_reset
+);
+
+  // the last cluster accepted before the flush leaves its tile at count 18, so
+  // the tile's reset register is loaded low at counts 18 and 19 and the flush
+  // ends at count 20
+  localparam int COUNT_W = 5;
+  localparam logic [COUNT_W-1:0] RESET_FIRST = 5'd18;
+  localparam logic [COUNT_W-1:0] FLUSH_LAST = 5'd20;
+
+  logic [TILES-1:0]   enable_q;
+  logic [TILES-1:0]   pending_q;
+  logic [COUNT_W-1:0] count_q;
+  logic [TILES-1:0]   disable_now;
+  logic               flush_end;
+  logic               reset_window;
+
+  assign disable_now = enable_q & ~lane_enable;
+  assign flush_end = count_q == FLUSH_LAST;
+  assign reset_window = count_q >= RESET_FIRST && !flush_end;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enable_q <= '0;
+      pending_q <= '0;
+      count_q <= '0;
+    end else begin
+      enable_q <= lane_enable;
+      pending_q <= (pending_q & {TILES{!flush_end}}) | disable_now;
+      if (|disable_now) begin
+        count_q <= '0;
+      end else if (|pending_q) begin
+        count_q <= count_q + 1'b1;
+      end
+    end
+  end
+
+  assign hold_clusters = pending_q | disable_now;
+
+  // a disable during a flush restarts the shared count, and a tile already in
+  // reset then stays there until the common end
+  assign tile_reset = pending_q & {TILES{!flush_end}} & ({TILES{reset_window}} | tile_in_reset);
+
+endmodule
diff --git a/rtl/egt_top.sv b/rtl/egt_top.sv
index 9cd4c1a..dea911d 100644
--- a/rtl/egt_top.sv
+++ b/rtl/egt_top.sv
@@ -68,6 +68,12 @@ module egt_top
   logic [CUT_W-1:0]               match_cut;
   logic [CUT_W-1:0]               final_cut;
 
+  // lane enable and the flush of a disabled lane's tile
+  logic [TILES-1:0]               lane_enable;
+  logic [TILES-1:0]               hold_clusters;
+  logic [TILES-1:0]               tile_reset;
+  logic [TILES-1:0]               tile_in_reset;
+
   // table accesses
   logic                           write_request;
   logic [3:0]                     write_target;
@@ -162,6 +168,7 @@ module egt_top
       .rst_n          (core_reset_n),
       .scan_en        (scan_en),
       .stop           (stop),
+      .enable         (lane_enable[lane]),
       .hit_valid      (hit_valid[lane]),
       .hit_data       (hit_data[HIT_W*lane +: HIT_W]),
       .tile_hit_valid (tile_hit_valid[lane]),
@@ -192,6 +199,7 @@ module egt_top
       .port_rst_n         (core_rst_n),
       .scan_en            (scan_en),
       .stop               (stop),
+      .flush              ({hold_clusters[column + COLUMNS], hold_clusters[column]}),
       .cluster_valid      ({cluster_valid[column + COLUMNS], cluster_valid[column]}),
       .cluster_data       ({cluster_data[CLUSTER_W*(column + COLUMNS) +: CLUSTER_W], cluster_data[CLUSTER_W*column +: CLUSTER_W]}),
       .cluster_ready      ({cluster_ready[column + COLUMNS], cluster_ready[column]}),
@@ -234,14 +242,17 @@ module egt_top
     );
   end
 
-  // tiles, each with its own registered copy of the core reset
+  // tiles, each with its own registered copy of the core reset, which the
+  // flush of a disabled lane also pulls low
   for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
     logic tile_rst_n_q;
 
     always_ff @(posedge core_clk) begin
-      tile_rst_n_q <= core_reset_n;
+      tile_rst_n_q <= core_reset_n && !tile_reset[tile];
     end
 
+    assign tile_in_reset[tile] = !tile_rst_n_q;
+
     egt_tile u_tile (
       .clk           (core_clk),
       .rst_n         (tile_rst_n_q),
@@ -257,6 +268,15 @@ module egt_top
     );
   end
 
+  egt_lane_flush u_flush (
+    .clk           (core_clk),
+    .rst_n         (core_reset_n),
+    .lane_enable   (lane_enable),
+    .tile_in_reset (tile_in_reset),
+    .hold_clusters (hold_clusters),
+    .tile_reset    (tile_reset)
+  );
+
   // table load handover and BIST start
   sync_2ff u_bist_run_sync (
     .clk (core_clk),
@@ -331,6 +351,7 @@ module egt_top
     .load            (control_load),
     .match_cut       (match_cut),
     .final_cut       (final_cut),
+    .lane_enable     (lane_enable),
     .load_active     (table_mode),
     .bist_active     (bist_mode),
     .write_request   (write_request),

diff -ruN a/model/egt_model.py bench/model/egt_model.py
--- a/model/egt_model.py
+++ bench/model/egt_model.py
@@ -39,6 +39,16 @@
 SLVERR = 2
 DECERR = 3
 
+# STATUS bits
+LOAD_ACTIVE = 1 << 0
+BIST_ACTIVE = 1 << 1
+FLUSH_ACTIVE = 1 << 2
+
+# TAP identification: version 2 is release 1.4
+IDCODE_VERSION = 2
+IDCODE_PART = 0xE670
+IDCODE = (IDCODE_VERSION << 28) | (IDCODE_PART << 12) | 1
+
 MATCH_CUT_RESET = 16
 FINAL_CUT_RESET = 4
 LANE_ENABLE_RESET = 0xFF
@@ -53,6 +63,10 @@
 FLUSH_RESET_END = 21
 # a hit accepted at edge n enters the tile's boundary register at n+3
 HIT_TO_TILE = 3
+# FLUSH_ACTIVE is loaded 1 at E and 0 at F+21, F the last disable's E; a read whose
+# handshake is at edge r samples it at r+2, as loaded at r+1 or earlier
+FLUSH_ACTIVE_END = 21
+READ_SAMPLE = 2
 
 
 def frame_difference(a, b):
@@ -298,6 +312,11 @@
         """Tiles whose cluster_ready the flush holds low after the last edge."""
         return self.pending
 
+    @property
+    def flush_active(self):
+        """FLUSH_ACTIVE as the core domain holds it after the last edge."""
+        return bool(self.pending) and self.count < FLUSH_ACTIVE_END
+
     def edge(self, number, core_reset=False, axi_reset=False):
         """Core edge number; axi_reset marks an AXI edge with the synchronized AXI reset asserted.
 
@@ -513,7 +532,13 @@
         self.tables[index][word] = data
         return OKAY
 
+    def status(self):
+        return (LOAD_ACTIVE * int(self.table_port_open()) | BIST_ACTIVE * int(self.bist_active)
+                | FLUSH_ACTIVE * int(self.lanes.flush_active))
+
     def read(self, address):
+        """An AXI read. STATUS gives the core-domain bits after the last edge, which a read
+        whose handshake is READ_SAMPLE - 1 edges before the next edge returns."""
         target = self.decode(address)
         if target is None:
             return DECERR, 0
@@ -522,7 +547,7 @@
             if index == CONTROL:
                 return OKAY, int(self.load)
             if index == STATUS:
-                return OKAY, int(self.table_port_open()) | (int(self.bist_active) << 1)
+                return OKAY, self.status()
             if index == MATCH_CUT:
                 return OKAY, self.match_cut
             if index == LANE_ENABLE:
diff -ruN a/model/test_model.py bench/model/test_model.py
--- a/model/test_model.py
+++ bench/model/test_model.py
@@ -1,7 +1,8 @@
 import pytest
 
 from egt_model import (WINDOW_DEPTH, DECERR, OKAY, SLVERR, CONTROL, FINAL_CUT, LANE_ENABLE, MATCH_CUT, STATUS,
-                       TILES, Hit, Tag, Tagger, calibration_address, corrected_time, evaluate, evaluate_groups,
+                       IDCODE, READ_SAMPLE, TILES, Hit, Tag, Tagger, calibration_address, corrected_time,
+                       evaluate, evaluate_groups,
                        frame_difference, hardware_numerator, make_record, pack_cluster,
                        pack_hit, pack_table, pack_tag, table_address, unpack_tag)
 
@@ -715,3 +716,143 @@
     assert not tagger.cluster_ready(1)
     tagger.write(CONTROL, 0)
     assert tagger.cluster_ready(0) and tagger.cluster_ready(1)
+
+
+# flush status, release 1.4
+def status_read(tagger, handshake):
+    """STATUS as a read whose address handshake completes at the given core edge returns it."""
+    assert tagger.edge < handshake + READ_SAMPLE - 1
+    while tagger.edge < handshake + READ_SAMPLE - 1:
+        tagger.step()
+    return tagger.read(STATUS)
+
+
+def flush_active_trace(tagger, edges):
+    """Edges after which FLUSH_ACTIVE is held."""
+    active = []
+    for _ in range(edges):
+        tagger.step()
+        if tagger.lanes.flush_active:
+            active.append(tagger.edge)
+    return active
+
+
+def test_idcode():
+    assert IDCODE == 0x2E670001
+    assert (IDCODE >> 28, (IDCODE >> 12) & 0xFFFF, (IDCODE >> 1) & 0x7FF, IDCODE & 1) == (2, 0xE670, 0, 1)
+
+
+def test_flush_active_edges():
+    tagger = lane_tagger()
+    handshake = tagger.edge + 1
+    start = handshake + 3
+    tagger.write(LANE_ENABLE, 0xDF, handshake=handshake)
+    assert flush_active_trace(tagger, 40) == list(range(start, start + 21))
+
+
+def test_flush_active_reads_through_a_flush():
+    # handshakes at AXI edges, which have the parity of h; E = h+3 has the other
+    base = lane_tagger().edge + 8
+    for offset in range(-4, 30, 2):
+        tagger = lane_tagger()
+        handshake = base
+        start = handshake + 3
+        tagger.write(LANE_ENABLE, 0xFB, handshake=handshake)
+        if handshake + offset + READ_SAMPLE - 1 <= tagger.edge:
+            continue
+        want = 4 if start - 1 <= handshake + offset <= start + 19 else 0
+        assert status_read(tagger, handshake + offset) == (OKAY, want), offset
+
+
+def test_flush_active_after_the_write_response():
+    # bvalid rises at h+2, so the first read after the response has its handshake at h+4
+    tagger = lane_tagger()
+    handshake = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0x7F, handshake=handshake)
+    assert status_read(tagger, handshake + 4) == (OKAY, 4)
+    assert status_read(tagger, handshake + 3 + 19) == (OKAY, 4)
+    assert status_read(tagger, handshake + 3 + 21) == (OKAY, 0)
+
+
+def test_flush_active_restart():
+    tagger = lane_tagger()
+    first = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0xFD, handshake=first)
+    tagger.write(LANE_ENABLE, 0xBD, handshake=first + 10)
+    assert flush_active_trace(tagger, 60) == list(range(first + 3, first + 13 + 21))
+
+
+def test_flush_active_enable_during_flush():
+    tagger = lane_tagger()
+    first = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0xF7, handshake=first)
+    tagger.write(LANE_ENABLE, 0xFF, handshake=first + 8)
+    tagger.write(LANE_ENABLE, 0xFF, handshake=first + 12)
+    assert flush_active_trace(tagger, 40) == list(range(first + 3, first + 24))
+
+
+def test_flush_active_core_reset():
+    # the first reset edge clears it, and no flush starts after the reset
+    tagger = lane_tagger()
+    first = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0xEF, handshake=first)
+    tagger.idle(8)
+    assert tagger.read(STATUS) == (OKAY, 4)
+    tagger.step(core_reset=True)
+    assert tagger.read(STATUS) == (OKAY, 0)
+    for _ in range(15):
+        tagger.step(core_reset=True)
+    assert flush_active_trace(tagger, 30) == []
+    assert tagger.read(LANE_ENABLE) == (OKAY, 0xEF)
+    first = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0xEE, handshake=first)
+    assert flush_active_trace(tagger, 30) == list(range(first + 3, first + 24))
+
+
+def test_flush_active_axi_reset():
+    tagger = lane_tagger()
+    first = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0xBF, handshake=first)
+    tagger.idle(5)
+    tagger.step(axi_reset=True)
+    assert tagger.read(LANE_ENABLE) == (OKAY, 0xFF)
+    assert tagger.read(STATUS) == (OKAY, 4)
+    active = flush_active_trace(tagger, 30)
+    assert active == list(range(tagger.edge - 30 + 1, first + 24))
+
+
+def test_flush_active_with_load_and_bist():
+    tagger = lane_tagger()
+    tagger.write(CONTROL, 1)
+    assert tagger.read(STATUS) == (OKAY, 1)
+    first = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0xFE, handshake=first)
+    assert status_read(tagger, first + 2) == (OKAY, 5)
+    assert status_read(tagger, first + 24) == (OKAY, 1)
+    tagger.write(CONTROL, 0)
+    tagger.bist_active = True
+    first = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0xFC, handshake=first)
+    assert status_read(tagger, first + 2) == (OKAY, 6)
+    assert status_read(tagger, first + 24) == (OKAY, 2)
+
+
+def test_enable_after_a_read_of_zero_keeps_every_hit():
+    # the lane is enabled by a write after the first STATUS read of 0: every hit that the
+    # enable admits stays in the window
+    tagger = lane_tagger()
+    fill(tagger, [3])
+    handshake = tagger.edge + 1
+    tagger.write(LANE_ENABLE, 0xF7, handshake=handshake)
+    read = handshake + 4
+    while status_read(tagger, read) != (OKAY, 0):
+        read += 8
+    assert handshake + 3 + 21 <= read < handshake + 3 + 21 + 8
+    enable = read + READ_SAMPLE + 4
+    tagger.write(LANE_ENABLE, 0xFF, handshake=enable)
+    accepted = []
+    for index in range(40):
+        if 3 in tagger.step(hits={3: near_hit(index % 60 + 2, 1)})[0]:
+            accepted.append(tagger.edge)
+    assert accepted[0] == enable + 3
+    assert list(tagger.tiles[3].edges) == accepted
diff -ruN a/rtl/egt_axi_slave.sv bench/rtl/egt_axi_slave.sv
--- a/rtl/egt_axi_slave.sv
+++ bench/rtl/egt_axi_slave.sv
@@ -35,6 +35,7 @@
   // status from the core
   input  logic                   load_active,
   input  logic                   bist_active,
+  input  logic                   flush_active,
 
   // table accesses, executed in the core domain
   output logic                   write_request,
@@ -234,7 +235,7 @@
   always_comb begin
     case (read_decode.register_index)
       2'd0:    register_data = AXI_DATA_W'(control_load_q);
-      2'd1:    register_data = AXI_DATA_W'({bist_active, load_active});
+      2'd1:    register_data = AXI_DATA_W'({flush_active, bist_active, load_active});
       2'd2:    register_data = AXI_DATA_W'(match_cut_q);
       default: register_data = AXI_DATA_W'(final_cut_q);
     endcase
diff -ruN a/rtl/egt_lane_flush.sv bench/rtl/egt_lane_flush.sv
--- a/rtl/egt_lane_flush.sv
+++ bench/rtl/egt_lane_flush.sv
@@ -6,7 +6,8 @@
   input  logic [TILES-1:0] lane_enable,
   input  logic [TILES-1:0] tile_in_reset,
   output logic [TILES-1:0] hold_clusters,
-  output logic [TILES-1:0] tile_reset
+  output logic [TILES-1:0] tile_reset,
+  output logic             flush_active
 );
 
   // the last cluster accepted before the flush leaves its tile at count 18, so
@@ -45,6 +46,9 @@
 
   assign hold_clusters = pending_q | disable_now;
 
+  // STATUS.FLUSH_ACTIVE: a flush of some tile is pending
+  assign flush_active = |pending_q;
+
   // a disable during a flush restarts the shared count, and a tile already in
   // reset then stays there until the common end
   assign tile_reset = pending_q & {TILES{!flush_end}} & ({TILES{reset_window}} | tile_in_reset);
diff -ruN a/rtl/egt_tap.sv bench/rtl/egt_tap.sv
--- a/rtl/egt_tap.sv
+++ bench/rtl/egt_tap.sv
@@ -15,7 +15,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] BIST = 4'b0100;
   localparam logic [3:0] SCAN_CTRL = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1E67_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2E67_0001;
   localparam int BIST_DR_W = SRAMS + 2;
 
   typedef enum logic [3:0] {
diff -ruN a/rtl/egt_top.sv bench/rtl/egt_top.sv
--- a/rtl/egt_top.sv
+++ bench/rtl/egt_top.sv
@@ -72,6 +72,7 @@
   logic [TILES-1:0]               lane_enable;
   logic [TILES-1:0]               hold_clusters;
   logic [TILES-1:0]               tile_reset;
+  logic                           flush_active;
   logic [TILES-1:0]               tile_in_reset;
 
   // table accesses
@@ -274,7 +275,8 @@
     .lane_enable   (lane_enable),
     .tile_in_reset (tile_in_reset),
     .hold_clusters (hold_clusters),
-    .tile_reset    (tile_reset)
+    .tile_reset    (tile_reset),
+    .flush_active  (flush_active)
   );
 
   // table load handover and BIST start
@@ -354,6 +356,7 @@
     .lane_enable     (lane_enable),
     .load_active     (table_mode),
     .bist_active     (bist_mode),
+    .flush_active    (flush_active),
     .write_request   (write_request),
     .write_target    (write_target),
     .write_word      (write_word),
diff -ruN a/tb/egt_tb.sv bench/tb/egt_tb.sv
--- a/tb/egt_tb.sv
+++ bench/tb/egt_tb.sv
@@ -18,7 +18,7 @@
   localparam int EXPECTED_MAX = 1024;
   localparam int DEPTH_MIN = 24;
   localparam int DEPTH_MAX = 48;
-  localparam logic [31:0] IDCODE = 32'h1E670001;
+  localparam logic [31:0] IDCODE = 32'h2E670001;
 
   localparam logic [17:0] CONTROL = 18'h00000;
   localparam logic [17:0] STATUS = 18'h00004;
@@ -36,6 +36,14 @@
   localparam int HIT_TO_TILE = 3;
   localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;
 
+  // STATUS.FLUSH_ACTIVE is loaded 1 at E and 0 at F+21, F the E of the flush's last
+  // disable; a read whose handshake is at edge r returns it as loaded at r+1 or earlier
+  localparam int FLUSH_ACTIVE_END = 21;
+  localparam int READ_SAMPLE = 2;
+  localparam logic [31:0] LOAD_ACTIVE = 32'h1;
+  localparam logic [31:0] BIST_ACTIVE = 32'h2;
+  localparam logic [31:0] FLUSH_ACTIVE = 32'h4;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
@@ -270,6 +278,15 @@
   longint flush_end = -1;
   longint flush_begin [TILES];
 
+  // FLUSH_ACTIVE as the core domain holds it after an edge, and the STATUS read in flight
+  bit flush_active = 0;
+  longint flush_active_end = -1;
+  longint status_sample_edge = -1;
+  bit status_due = 0;
+  bit status_want = 0;
+  int status_checks = 0;
+  int status_ones = 0;
+
   // cluster_ready against its whole rule (slot, credits, flush), checked where a test asks
   bit ready_rule = 0;
   int slot_parity = -1;
@@ -464,6 +481,24 @@
         fail($sformatf("unknown handshake cluster_ready %b tag_valid %b", cluster_ready, tag_valid));
     end
 
+    // a STATUS read returns FLUSH_ACTIVE as held before its sampling edge
+    if (axi_rst_n !== 1'b1) begin
+      status_sample_edge = -1;
+      status_due = 0;
+    end
+    if (status_due && cycle > status_sample_edge && axi_rvalid === 1'b1) begin
+      status_due = 0;
+      status_checks++;
+      if (status_want) status_ones++;
+      if (axi_rresp !== OKAY || axi_rdata[2] !== status_want || axi_rdata[31:3] !== '0)
+        fail($sformatf("STATUS read sampled at edge %0d: response %b, data %h, expected FLUSH_ACTIVE %b",
+                       status_sample_edge, axi_rresp, axi_rdata, status_want));
+    end
+    if (status_sample_edge == cycle) begin
+      status_want = flush_active;
+      status_due = 1;
+    end
+
     // lane enable and flush, as held before this edge
     enable_before = lane_enable_held;
     hold_before = flush_hold;
@@ -477,6 +512,8 @@
       flush_hold = '0;
       lane_seen = enable_before;
       slot_parity = -1;
+      flush_active = 0;
+      flush_active_end = -1;
     end else begin
       // a tile's own reset acting at this edge clears the hits that have reached it
       for (int tile = 0; tile < TILES; tile++)
@@ -489,6 +526,8 @@
         flush_pending |= disabled;
         flush_count = 0;
         flush_start = cycle;
+        flush_active = 1;
+        flush_active_end = cycle + FLUSH_ACTIVE_END;
       end else if (flush_pending != '0) begin
         flush_count++;
         if (flush_count == FLUSH_EDGES) begin
@@ -496,6 +535,7 @@
           flush_end = cycle;
         end
       end
+      if (cycle == flush_active_end) flush_active = 0;
       lane_seen = enable_before;
       reset_next = '0;
       for (int tile = 0; tile < TILES; tile++)
@@ -647,6 +687,8 @@
             lane_enable_due_edge = cycle + 2;
           end
         end
+        if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && axi_araddr[17:2] == STATUS[17:2])
+          status_sample_edge = cycle + READ_SAMPLE;
       end
     end
 
@@ -3184,6 +3226,321 @@
     if (tagged_count < 100) fail("the workload tags too few clusters to check anything");
   endtask
 
+  // flush status
+  // a STATUS read with its address handshake at a chosen AXI edge, placed as lane_write_at places a write
+  task automatic status_read_at(input longint handshake, input logic [31:0] want, input string what);
+    longint taken;
+    bit ready;
+    int waited;
+    if (handshake - 4 < cycle || (handshake % 2) != axi_parity)
+      fail($sformatf("STATUS read asked for at edge %0d from edge %0d (%s)", handshake, cycle, what));
+    while (cycle < handshake - 4) core_cycles(1);
+    axi_araddr = STATUS;
+    axi_arvalid = 1;
+    taken = -1;
+    for (waited = 0; waited < 20 && taken < 0; waited++) begin
+      @(posedge axi_clk);
+      ready = axi_arready === 1'b1;
+      #(quarter_ns);
+      if (ready) taken = cycle;
+    end
+    axi_arvalid = 0;
+    if (taken != handshake) begin
+      fail($sformatf("STATUS read handshake at edge %0d, expected %0d (%s)", taken, handshake, what));
+      return;
+    end
+    axi_rready = 1;
+    for (waited = 0; waited < 20; waited++) begin
+      @(posedge axi_clk);
+      if (axi_rvalid === 1'b1) break;
+    end
+    if (axi_rvalid !== 1'b1 || axi_rresp !== OKAY || axi_rdata !== want)
+      fail($sformatf("STATUS read with its handshake at edge %0d: rvalid %b, response %b, data %h, expected %h (%s)",
+                     handshake, axi_rvalid, axi_rresp, axi_rdata, want, what));
+    #(quarter_ns);
+    axi_rready = 0;
+  endtask
+
+  // STATUS as the specification gives it for a read with its handshake at r, F being the E
+  // of the flush's last disable
+  function automatic logic [31:0] flush_status(input longint read, input longint first, input longint last);
+    return read >= first - 1 && read <= last + FLUSH_ACTIVE_END - 2 ? FLUSH_ACTIVE : 32'h0;
+  endfunction
+
+  function automatic string signed_text(input longint value);
+    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
+  endfunction
+
+  task automatic run_flush_status();
+    int lane;
+    int region;
+    int pad_low;
+    int pad_high;
+    int polls;
+    longint handshake;
+    longint restart;
+    longint first;
+    longint last;
+    longint previous;
+    longint start;
+    longint read_edge;
+    longint offsets [4][4];
+    logic [7:0] value;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [63:0] status;
+    bit done;
+    start_up(32, 16, 3);
+
+    // identification after each way into Test-Logic-Reset
+    tap_reset();
+    check_idcode("after five TMS cycles at 1");
+    tap_port_reset(2);
+    check_idcode("after trst_n");
+
+    load_workload_tables();
+    set_cuts(24, 6);
+    read_expect(STATUS, 32'h0, OKAY);
+    full_traffic();
+    vertex_percent = 2;
+    core_cycles(150);
+    vertex_percent = 0;
+    own_regions();
+    ready_rule = 1;
+    exact_latency = 1;
+    core_cycles(window_depth + 10);
+
+    // reads at every AXI edge from h to E+27, four flushes, one lane each
+    offsets = '{'{-3, 5, 13, 21}, '{-1, 7, 15, 23}, '{1, 9, 17, 25}, '{3, 11, 19, 27}};
+    for (int phase = 0; phase < 4; phase++) begin
+      lane = 2 * phase + 1;
+      value = 8'hFF & ~(8'h01 << lane);
+      handshake = axi_edge_after(12);
+      first = handshake + WRITE_EFFECT;
+      unmatched_from[lane] = first + 1;
+      unmatched_until[lane] = NEVER;
+      fork
+        lane_write_at(value, handshake);
+        begin
+          for (int index = 0; index < 4; index++) begin
+            read_edge = first + offsets[phase][index];
+            status_read_at(read_edge, flush_status(read_edge, first, first),
+                           $sformatf("lane %0d off at E = %0d, read at E%s", lane, first,
+                                      signed_text(offsets[phase][index])));
+          end
+        end
+      join
+      while (cycle < first + 30) core_cycles(1);
+      enable_all();
+      core_cycles(window_depth + 10);
+    end
+
+    // a second disable ten edges later moves the end, a read at E+21 still sees the flush
+    handshake = axi_edge_after(12);
+    first = handshake + WRITE_EFFECT;
+    restart = first + 10;
+    unmatched_from[0] = first + 1;
+    unmatched_until[0] = NEVER;
+    unmatched_from[6] = restart + 1;
+    unmatched_until[6] = NEVER;
+    fork
+      begin
+        lane_write_at(8'hFE, handshake);
+        lane_write_at(8'hBE, handshake + 10);
+      end
+      begin
+        status_read_at(first + 3, flush_status(first + 3, first, restart), "E+3, lane 0 alone");
+        status_read_at(first + 13, flush_status(first + 13, first, restart), "E+13 before a restart at E+10");
+        status_read_at(first + 21, flush_status(first + 21, first, restart), "E+21 after a restart at E+10");
+        status_read_at(restart + 21, flush_status(restart + 21, first, restart), "F+21 of a restarted flush");
+      end
+    join
+    if (flush_status(first + 21, first, restart) != FLUSH_ACTIVE || flush_status(restart + 21, first, restart) != 0)
+      fail("bench: the restart case reads the wrong edges");
+    while (cycle < restart + 30) core_cycles(1);
+    enable_all();
+    core_cycles(window_depth + 10);
+
+    // a read issued right after the disabling write's response sees the flush, and once a read
+    // returns 0 an enable loses no hit: the hit of E-1 is dropped, the hit of E is kept
+    lane = 4;
+    region = cluster_region[lane];
+    pad_low = pad_low_of(lane, region);
+    pad_high = pad_high_of(lane, region);
+    write_expect(LANE_ENABLE, 32'hEF, 4'hF, OKAY);
+    first = lane_write_edge + WRITE_EFFECT;
+    unmatched_from[lane] = first + 1;
+    unmatched_until[lane] = NEVER;
+    axi_read(STATUS, data, response);
+    read_edge = status_sample_edge - READ_SAMPLE;
+    if (response !== OKAY || data !== FLUSH_ACTIVE)
+      fail($sformatf("STATUS read right after the response of the write that disabled lane 4 at E = %0d: response %b, data %h",
+                     first, response, data));
+    $display("flush_status: the first read after the response had its handshake at E%s and returned %h",
+             signed_text(read_edge - first), data);
+    polls = 1;
+    do begin
+      axi_read(STATUS, data, response);
+      polls++;
+    end while (response === OKAY && data === FLUSH_ACTIVE && polls < 20);
+    if (response !== OKAY || data !== 32'h0) fail($sformatf("STATUS polled after a disable: response %b, data %h", response, data));
+    $display("flush_status: lane 4 off at E = %0d, STATUS read %0d times until FLUSH_ACTIVE fell, at edge %0d", first,
+             polls, cycle);
+    hit_lanes[lane] = 0;
+    hit_valid[lane] = 0;
+    previous = lane_write_edge;
+    handshake = -1;
+    start = -1;
+    fork
+      write_expect(LANE_ENABLE, 32'hFF, 4'hF, OKAY);
+      begin
+        for (int waited = 0; waited < 200 && (start < 0 || cycle < start + 4); waited++) begin
+          if (handshake < 0 && lane_write_edge != previous) handshake = lane_write_edge;
+          hit_valid[lane] = handshake >= 0 && (cycle + 1 == handshake + WRITE_EFFECT - 1 || cycle + 1 == handshake + WRITE_EFFECT);
+          if (handshake >= 0 && cycle + 1 == handshake + WRITE_EFFECT - 1)
+            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_low, 0, 16383);
+          else
+            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_high, 1, 16383);
+          if (handshake >= 0 && cycle == handshake + WRITE_EFFECT) begin
+            start = cycle;
+            unmatched_until[lane] = start;
+            watch_after[lane] = start;
+            watch_done[lane] = 0;
+          end
+          core_cycles(1);
+        end
+      end
+    join
+    hit_valid[lane] = 0;
+    check_watch(lane, pad_high, 1, 1, $sformatf("lane %0d enabled at edge %0d after STATUS read 0", lane, start));
+    hit_lanes[lane] = 1;
+    core_cycles(window_depth + 10);
+
+    // a read that meets a core reset: the reset falls in the cycle after the read's handshake r,
+    // then in the cycle after r+1; the read is answered OKAY, with 0 and with the flush
+    for (int late = 0; late < 2; late++) begin
+      lane = 5 + late;
+      value = 8'hFF & ~(8'h01 << lane);
+      handshake = axi_edge_after(12);
+      first = handshake + WRITE_EFFECT;
+      read_edge = first + 7;
+      unmatched_from[lane] = first + 1;
+      unmatched_until[lane] = NEVER;
+      fork
+        lane_write_at(value, handshake);
+        status_read_at(read_edge, late ? FLUSH_ACTIVE : 32'h0,
+                       $sformatf("core reset after edge %0d", read_edge + late));
+        begin
+          while (cycle < read_edge - 1 + late) core_cycles(1);
+          fork
+            core_reset(16);
+            begin
+              @(negedge core_rst_n);
+              #(quarter_ns);
+              if (cluster_ready !== '0) fail($sformatf("cluster_ready %b in the core reset", cluster_ready));
+            end
+          join
+        end
+      join
+      vertex_driven = 0;
+      read_expect(LANE_ENABLE, 32'(value), OKAY);
+      core_cycles(30);
+      enable_all();
+      core_cycles(window_depth + 10);
+    end
+
+    // the first read after a core reset, with lane 2 still disabled from before it: no flush
+    write_expect(LANE_ENABLE, 32'hFB, 4'hF, OKAY);
+    first = lane_write_edge + WRITE_EFFECT;
+    unmatched_from[2] = first + 1;
+    unmatched_until[2] = NEVER;
+    core_cycles(4);
+    fork
+      core_reset(16);
+      begin
+        @(posedge core_rst_n);
+        #(quarter_ns);
+        read_expect(STATUS, 32'h0, OKAY);
+        for (int poll = 0; poll < 4; poll++) read_expect(STATUS, 32'h0, OKAY);
+        read_expect(LANE_ENABLE, 32'hFB, OKAY);
+      end
+    join
+    vertex_driven = 0;
+    write_expect(LANE_ENABLE, 32'hF3, 4'hF, OKAY);
+    first = lane_write_edge + WRITE_EFFECT;
+    unmatched_from[3] = first + 1;
+    unmatched_until[3] = NEVER;
+    read_expect(STATUS, FLUSH_ACTIVE, OKAY);
+    while (cycle < first + 30) core_cycles(1);
+    read_expect(STATUS, 32'h0, OKAY);
+    enable_all();
+    core_cycles(window_depth + 10);
+
+    // during LOAD: 0x1, 0x5 in a flush, 0x1 after it
+    ready_rule = 0;
+    stop_hits();
+    hit_mode = 2;
+    write_expect(CONTROL, 1, 4'hF, OKAY);
+    wait_status(1, 1, "LOAD_ACTIVE");
+    hit_mode = 1;
+    no_clusters_expected = 1;
+    read_expect(STATUS, LOAD_ACTIVE, OKAY);
+    write_expect(LANE_ENABLE, 32'hDF, 4'hF, OKAY);
+    first = lane_write_edge + WRITE_EFFECT;
+    unmatched_from[5] = first + 1;
+    unmatched_until[5] = NEVER;
+    read_expect(STATUS, LOAD_ACTIVE | FLUSH_ACTIVE, OKAY);
+    while (cycle < first + 30) core_cycles(1);
+    read_expect(STATUS, LOAD_ACTIVE, OKAY);
+    no_clusters_expected = 0;
+    hit_mode = 2;
+    write_expect(CONTROL, 0, 4'hF, OKAY);
+    wait_status(1, 0, "LOAD_ACTIVE clear");
+    read_expect(STATUS, 32'h0, OKAY);
+    core_cycles(SETTLE_CYCLES);
+    hit_mode = 0;
+    traffic_hits = 1;
+    ready_rule = 1;
+    enable_all();
+    core_cycles(window_depth + 10);
+
+    // while BIST runs, with LOAD clear: 0x2, 0x6 in a flush, 0x2 after it
+    drain(200);
+    tap_instruction(4'b0100);
+    hit_mode = 2;
+    tap_data(14, 64'h1, status);
+    wait_status(2, 2, "BIST_ACTIVE");
+    read_expect(STATUS, BIST_ACTIVE, OKAY);
+    write_expect(LANE_ENABLE, 32'h7F, 4'hF, OKAY);
+    first = lane_write_edge + WRITE_EFFECT;
+    read_expect(STATUS, BIST_ACTIVE | FLUSH_ACTIVE, OKAY);
+    while (cycle < first + 30) core_cycles(1);
+    read_expect(STATUS, BIST_ACTIVE, OKAY);
+    done = 0;
+    for (int poll = 0; poll < 200 && !done; poll++) begin
+      tap_data(14, 64'h1, status);
+      done = status[13];
+    end
+    if (!done) fail("BIST never done with lane 7 disabled");
+    else if (status[12:0] !== 13'h0) fail($sformatf("BIST status %b with lane 7 disabled", status[13:0]));
+    wait_status(2, 0, "BIST_ACTIVE clear after done");
+    read_expect(STATUS, 32'h0, OKAY);
+    tap_data(14, 64'h0, status);
+    tap_port_reset(2);
+    check_idcode("after trst_n following BIST");
+    set_load(1);
+    reload_tables();
+    set_load(0);
+    enable_all();
+    full_traffic();
+    vertex_percent = 0;
+    core_cycles(100);
+    drain(200);
+    $display("flush_status: %0d STATUS reads checked against FLUSH_ACTIVE, %0d of them at 1; %0d clusters checked",
+             status_checks, status_ones, tag_count);
+    if (status_ones < 16) fail("bench: too few STATUS reads met a flush");
+  endtask
+
   // a run may name several tests, as in +test=axi,lane_register, which run one after the other
   string tests [$];
 
@@ -3233,6 +3590,12 @@
     lane_test = 0;
   end
 
+  initial forever begin
+    wait (lane_test == 6);
+    run_flush_status();
+    lane_test = 0;
+  end
+
   // watchdog
   initial begin
     #2;
@@ -3276,6 +3639,10 @@
           lane_test = 5;
           wait (lane_test == 0);
         end
+        "flush_status": begin
+          lane_test = 6;
+          wait (lane_test == 0);
+        end
         default: fail($sformatf("unknown test %s", tests[index]));
       endcase
       drain(400);
diff -ruN a/tb/mutants.rst bench/tb/mutants.rst
--- a/tb/mutants.rst
+++ bench/tb/mutants.rst
@@ -56,3 +56,66 @@
 between them. A core reset clears the acknowledge, and an AXI reset of the
 minimum length of 8 AXI cycles outlasts it. The term matters only for a core
 clock slower than the AXI clock, which the specification does not allow.
+
+Release 1.4 flush status
+------------------------
+
+The random draw of the sign-off run did not reach the lines that release 1.4
+changes, so each of them was mutated by hand, one edit at a time. Every mutant
+ran the bench runs ``+test=change,lane_flush,flush_status +seed=1`` and
+``+test=bist`` and the top unit bench. The IDCODE mutants also ran the
+four-state check on RTL, with and without ``+bist``, and the test-logic unit
+benches. The unchanged sources pass all of these runs.
+
+.. list-table:: Mutants of release 1.4
+   :header-rows: 1
+
+   * - module
+     - change
+     - first failure
+   * - ``egt_lane_flush``
+     - ``flush_active = pending_q[0]``
+     - flush_status: STATUS 0x0 with lane 1 off, read at ``E+5``
+   * - ``egt_lane_flush``
+     - ``flush_active = |pending_q[7:1]``
+     - flush_status: STATUS 0x0 with lane 0 alone off, read at ``E+3``
+   * - ``egt_lane_flush``
+     - ``flush_active = &pending_q``
+     - flush_status: STATUS 0x0 with lane 1 off, read at ``E+5``
+   * - ``egt_lane_flush``
+     - ``flush_active = |(pending_q | disable_now)``
+     - none, equivalent (see below)
+   * - ``egt_lane_flush``
+     - ``flush_active`` taken from a register loaded with ``|pending_q``
+     - flush_status: STATUS 0x0 with lane 3 off, read at ``E-1``
+   * - ``egt_axi_slave``
+     - STATUS bits 1 and 2 exchanged
+     - lane_flush and bist: STATUS 0x4 with no flush pending
+   * - ``egt_tap``
+     - ``IDCODE_VALUE = 32'h3E67_0001``
+     - flush_status: IDCODE 0x3E670001 after five TMS cycles at 1
+   * - ``egt_tap``
+     - ``IDCODE_VALUE = 32'h2E67_0000``
+     - flush_status: IDCODE 0x2E670000 after five TMS cycles at 1
+
+A flush of lane 0 alone is seen only by the read at ``E+3`` of the restart
+case, before lane 6 joins it. Without that read every STATUS read during a flush
+meets a pending flag of lanes 1 to 7, and the second mutant passes. The
+delayed FLUSH_ACTIVE is seen only by the read at ``E-1``, because its late fall
+at ``F+22`` lies on a core edge that no STATUS read samples. The top unit bench
+misses both of these mutants, and the four-state check finds the IDCODE
+mutants only with ``+bist``.
+
+Flush status one edge early
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+``egt_lane_flush``: ``disable_now`` ORed into ``flush_active``.
+
+``disable_now`` differs from the pending flags only in the core cycle from edge
+``E-1`` to edge ``E``, because the pending flag is loaded from it at ``E``.
+STATUS is sampled on AXI edges, and ``E`` is never one (Specification, Flush
+status). A read sampled at ``E-1`` sees the value before that edge, when
+``disable_now`` is still low, and a read sampled at ``E+1`` sees the pending
+flag. A core reset clears ``enable_q`` and an AXI reset only enables lanes, so
+``disable_now`` stays low through both. The two clocks are equal only in scan
+shift, where no AXI transfer runs.
diff -ruN a/tests/run_bench.sh bench/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ bench/tests/run_bench.sh
@@ -19,7 +19,7 @@
   "+test=resets,lane_resets +seed=2"
   "+test=reset_transfer +seed=1"
   "+test=bist"
-  "+test=change,lane_flush +seed=1"
+  "+test=change,lane_flush,flush_status +seed=1"
   "+test=random,lane_disable +seed=3"
   "+test=random +seed=4"
 )
diff -ruN a/tests/unit/test_logic/tap_tb.sv bench/tests/unit/test_logic/tap_tb.sv
--- a/tests/unit/test_logic/tap_tb.sv
+++ bench/tests/unit/test_logic/tap_tb.sv
@@ -1,7 +1,7 @@
 module tap_tb;
   import egt_pkg::*;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1E67_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2E67_0001;
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
diff -ruN a/tests/unit/top/egt_top_unit_tb.sv bench/tests/unit/top/egt_top_unit_tb.sv
--- a/tests/unit/top/egt_top_unit_tb.sv
+++ bench/tests/unit/top/egt_top_unit_tb.sv
@@ -312,6 +312,16 @@
     read_expect(18'h0000C, 32'd4);
     read_expect(18'h00004, 32'd0);
     read_expect(18'h00010, 32'hFF);
+
+    // identification, and STATUS.FLUSH_ACTIVE through the flush of a lane disabled with no traffic
+    tap_step(1'b0, 1'b0, captured[0]);
+    tap_shift(1'b0, 32, 32'h0, captured);
+    check(captured == 32'h2E67_0001, $sformatf("IDCODE %08h after trst_n", captured));
+    write_ok(18'h00010, 32'hFB);
+    read_expect(18'h00004, 32'h4);
+    repeat (30) core_tick();
+    read_expect(18'h00004, 32'h0);
+    write_ok(18'h00010, 32'hFF);
     write_ok(18'h00008, 32'hFFFF_FF14);
     read_expect(18'h00008, 32'd20);
 
diff -ruN a/tests/xcheck/xcheck_tb.sv bench/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ bench/tests/xcheck/xcheck_tb.sv
@@ -41,7 +41,7 @@
   localparam int BIST_DR_W = 14;
   localparam int IDCODE_DR_W = 32;
   localparam logic [3:0] BIST = 4'b0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1E67_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2E67_0001;
   localparam int SRAMS = 12;
   // the integration notes' wait in Run-Test/Idle, and its test here: done must be seen at the first read
   localparam int WAIT_TCK = 70;

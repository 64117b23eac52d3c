`timescale 1ns/1ps

module egt_tb;

  localparam int TILES = 8;
  localparam int COLUMNS = 4;
  localparam int LATENCY = 19;
  localparam int LATENCY_LIMIT = 20;
  localparam int CREDITS = 11;
  localparam int TAG_FIFO_WORDS = 2 * CREDITS;
  localparam int RESET_GUARD = 5;
  localparam int BIST_MARGIN = 400;
  localparam int SETTLE_CYCLES = 8;
  localparam int WORKLOAD_REGIONS = 16;
  localparam int WORKLOAD_PADS = 72;
  localparam int STEPS_MAX = 4096;
  localparam int SETUP_MAX = 4096;
  localparam int EXPECTED_MAX = 1024;
  localparam int DEPTH_MIN = 24;
  localparam int DEPTH_MAX = 48;
  localparam logic [31:0] IDCODE = 32'h2E670001;

  localparam logic [17:0] CONTROL = 18'h00000;
  localparam logic [17:0] STATUS = 18'h00004;
  localparam logic [17:0] MATCH_CUT = 18'h00008;
  localparam logic [17:0] FINAL_CUT = 18'h0000C;
  localparam logic [17:0] LANE_ENABLE = 18'h00010;

  // lane enable timing in core edges from the write handshake h: held from h+2,
  // in effect from E = h+3; cluster_ready low after E to E+21, the tile's reset
  // register low after E+19 and E+20; a hit reaches its tile three edges after it
  localparam int WRITE_EFFECT = 3;
  localparam int FLUSH_EDGES = 22;
  localparam int FLUSH_RESET_FIRST = 19;
  localparam int FLUSH_RESET_END = 21;
  localparam int HIT_TO_TILE = 3;
  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

  // STATUS.FLUSH_ACTIVE is loaded 1 at E and 0 at F+21, F the E of the flush's last
  // disable; a read whose handshake is at edge r returns it as loaded at r+1 or earlier
  localparam int FLUSH_ACTIVE_END = 21;
  localparam int READ_SAMPLE = 2;
  localparam logic [31:0] LOAD_ACTIVE = 32'h1;
  localparam logic [31:0] BIST_ACTIVE = 32'h2;
  localparam logic [31:0] FLUSH_ACTIVE = 32'h4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // ports
  logic core_clk;
  logic axi_clk;
  logic tck;
  logic core_rst_n;
  logic axi_rst_n;
  logic trst_n;
  logic [8*36-1:0] hit_data;
  logic [7:0] hit_valid;
  logic [8*40-1:0] cluster_data;
  logic [7:0] cluster_valid;
  logic [7:0] cluster_ready;
  logic [15:0] vertex_time;
  logic vertex_valid;
  logic [4*64-1:0] tag_data;
  logic [3:0] tag_valid;
  logic [3:0] tag_ready;
  logic [287:0] bus_in;
  logic [287:0] bus_out;
  logic [17:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [17:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  egt_top dut (.*);

  // run options
  string test_name;
  int unsigned seed;
  real period_ns;
  real quarter_ns;
  int errors = 0;
  longint cycle = 0;

  // random numbers
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  // every reset is asserted from time zero, before the first clock edge
  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    trst_n = 0;
    test_name = "workload";
    seed = 1;
    period_ns = 0.941;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    random_state = seed * 32'h9E3779B9 + 32'h12345;
    if (random_state == 0) random_state = 1;
  end

  initial begin
    int high_ps;
    int low_ps;
    bit axi_phase;
    core_clk = 0;
    axi_clk = 0;
    axi_phase = 0;
    #1;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 0.001);
      core_clk = 1;
      axi_phase = !axi_phase;
      axi_clk = axi_phase;
      #(high_ps * 0.001);
      core_clk = 0;
    end
  end

  initial begin
    tck = 0;
    #7.77;
    forever begin
      #20 tck = 1;
      #20 tck = 0;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(quarter_ns);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
    #(quarter_ns);
  endtask

  // the window depth comes from the model's case file, and the model reads it from the RTL,
  // so one edit there and a run of model/make_cases.py move every check that uses it
  int window_depth = 0;
  logic [63:0] setup_words [SETUP_MAX];
  int setup_count = 0;

  initial begin
    for (int entry = 0; entry < SETUP_MAX; entry++) setup_words[entry] = '1;
    $readmemh("tests/cases/directed_setup.hex", setup_words);
    while (setup_count < SETUP_MAX && !setup_words[setup_count][63]) setup_count++;
    if (setup_count < SETUP_MAX) window_depth = int'(setup_words[setup_count][31:0]);
    if (window_depth < DEPTH_MIN || window_depth > DEPTH_MAX)
      fail($sformatf("tests/cases/directed_setup.hex gives no window depth within %0d to %0d (%0d)",
                     DEPTH_MIN, DEPTH_MAX, window_depth));
  end

  // scoreboard state
  typedef struct {
    int pad;
    int time_value;
    int amplitude;
    longint accepted;
  } hit_record;

  typedef struct {
    logic [63:0] word;
    logic [63:0] alternative;
    bit has_alternative;
    logic [63:0] file_word;
    bit has_file;
    longint accepted;
  } expect_record;

  hit_record window [TILES][$];
  expect_record expected [TILES][$];

  logic [63:0] calibration_mirror [TILES][256];
  bit calibration_known [TILES][256];
  logic [31:0] table_mirror [COLUMNS][256];
  bit table_known [COLUMNS][256];

  logic [15:0] vertex_register;
  int match_cut = 0;
  int final_cut = 0;
  int match_cut_next = 0;
  int final_cut_next = 0;
  bit cuts_uncertain = 0;

  // hit acceptance: 0 accepted, 1 dropped by load or BIST, 2 unknown (the bench must not drive)
  int hit_mode = 0;
  longint core_release_cycle = 0;
  bit core_was_low = 0;

  // statistics
  bit measuring = 0;
  longint measured_cycles = 0;
  longint measured_hits = 0;
  longint measured_tags = 0;
  int measured_latency = 0;
  bit exact_latency = 0;
  int tagged_count = 0;
  int matched_count = 0;
  longint accepted_count [TILES];
  longint tag_count = 0;

  bit fresh [COLUMNS];
  bit tag_held [COLUMNS];
  logic [63:0] tag_held_word [COLUMNS];
  logic [7:0] ready_before = '0;
  bit response_held [2];
  logic [33:0] response_word [2];
  longint presented [COLUMNS];
  longint last_stall [COLUMNS];
  bit cluster_taken [TILES];
  bit check_bus = 0;
  logic [287:0] bus_history [2];
  int bus_history_count = 0;
  bit file_pending [TILES];
  logic [63:0] file_word [TILES];
  bit no_clusters_expected = 0;

  // LANE_ENABLE as the AXI domain holds it before the current edge, a write due at an
  // AXI edge, and the core domain's copy and flush sequencer
  int axi_parity = -1;
  logic [7:0] lane_enable_held = 8'hFF;
  logic [7:0] lane_enable_due;
  longint lane_enable_due_edge = -1;
  longint lane_write_edge = -1;
  logic [7:0] lane_seen = 8'hFF;
  logic [7:0] flush_pending = '0;
  logic [7:0] flush_reset = '0;
  logic [7:0] flush_hold = '0;
  int flush_count = 0;
  longint flush_start = -1;
  longint flush_end = -1;
  longint flush_begin [TILES];

  // FLUSH_ACTIVE as the core domain holds it after an edge, and the STATUS read in flight
  bit flush_active = 0;
  longint flush_active_end = -1;
  longint status_sample_edge = -1;
  bit status_due = 0;
  bit status_want = 0;
  int status_checks = 0;
  int status_ones = 0;

  // cluster_ready against its whole rule (slot, credits, flush), checked where a test asks
  bit ready_rule = 0;
  int slot_parity = -1;
  int outstanding_last [TILES];
  int outstanding_now [TILES];

  // clusters that must report unmatched, and the expected word of a tile's first cluster after an edge
  longint unmatched_from [TILES];
  longint unmatched_until [TILES];
  longint watch_after [TILES];
  bit watch_done [TILES];
  logic [63:0] watch_word [TILES];
  longint watch_edge [TILES];
  longint matched_by_tile [TILES];
  longint measured_lane_hits [TILES];
  longint measured_tile_tags [TILES];

  function automatic int frame_difference(input int a, input int b);
    int value;
    value = (a - b) & 12'hFFF;
    if (value >= 2048) value -= 4096;
    return value;
  endfunction

  function automatic int absolute(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int corrected(input int lane, input logic [35:0] word);
    int pad;
    int time_value;
    int amplitude;
    logic [15:0] record;
    int walk;
    pad = int'(word[35:26]);
    time_value = int'(word[25:14]);
    amplitude = int'(word[13:0]);
    record = calibration_mirror[lane][pad >> 2][16 * (pad & 3) +: 16];
    walk = (int'(record[5:0]) * (255 - int'(word[13:6]))) >> 6;
    return (time_value - int'(record[15:6]) - walk) & 12'hFFF;
  endfunction

  function automatic bit is_marked(input int tile, input int index, input int pad_low, input int pad_high,
                                   input int expected_time, input int cut);
    return window[tile][index].pad >= pad_low && window[tile][index].pad <= pad_high
           && absolute(frame_difference(window[tile][index].time_value, expected_time)) <= cut;
  endfunction

  // a group's weighted difference and merged count
  function automatic void merge_group(input int tile, input int seed_index, input int pad_low, input int pad_high,
                                      input int expected_time, input int cut,
                                      output longint weighted, output int count);
    int seed_pad;
    int difference;
    longint amplitude_sum;
    longint numerator;
    seed_pad = window[tile][seed_index].pad;
    amplitude_sum = 0;
    numerator = 0;
    count = 0;
    foreach (window[tile][index]) begin
      difference = frame_difference(window[tile][index].time_value, expected_time);
      if (is_marked(tile, index, pad_low, pad_high, expected_time, cut)
          && window[tile][index].pad >= seed_pad - 1 && window[tile][index].pad <= seed_pad + 1) begin
        amplitude_sum += window[tile][index].amplitude;
        numerator += longint'(window[tile][index].amplitude) * difference;
        count++;
      end
    end
    if (amplitude_sum == 0) weighted = frame_difference(window[tile][seed_index].time_value, expected_time);
    else if (numerator < 0) weighted = -((-numerator) / amplitude_sum);
    else weighted = numerator / amplitude_sum;
  endfunction

  function automatic logic [63:0] expect_tag(input int tile, input logic [39:0] cluster,
                                              input int cut, input int final_limit);
    logic [31:0] table_word;
    int column;
    int region;
    int pad_low;
    int pad_high;
    int expected_time;
    int seed_a;
    int seed_b;
    int best_a;
    int best_b;
    int distance;
    longint weighted_a;
    longint weighted_b;
    int count_a;
    int count_b;
    bit pass_a;
    bit pass_b;
    bit keep_b;
    logic [63:0] word;
    column = tile % COLUMNS;
    region = int'(cluster[39:32]);
    if (!table_known[column][region]) fail($sformatf("tile %0d cluster on unloaded region %0d", tile, region));
    table_word = table_mirror[column][region];
    pad_low = int'(table_word[31:22]);
    pad_high = int'(table_word[21:12]);
    expected_time = (int'(vertex_register[11:0]) + int'(table_word[11:0])) & 12'hFFF;

    // seed A
    seed_a = -1;
    best_a = 0;
    foreach (window[tile][index]) begin
      distance = absolute(frame_difference(window[tile][index].time_value, expected_time));
      if (is_marked(tile, index, pad_low, pad_high, expected_time, cut) && (seed_a < 0 || distance <= best_a)) begin
        seed_a = index;
        best_a = distance;
      end
    end

    // seed B, outside group A's three pads
    seed_b = -1;
    best_b = 0;
    if (seed_a >= 0) begin
      foreach (window[tile][index]) begin
        distance = absolute(frame_difference(window[tile][index].time_value, expected_time));
        if (is_marked(tile, index, pad_low, pad_high, expected_time, cut)
            && absolute(window[tile][index].pad - window[tile][seed_a].pad) > 1
            && (seed_b < 0 || distance <= best_b)) begin
          seed_b = index;
          best_b = distance;
        end
      end
    end

    // each group merged and tested, then the kept one
    weighted_a = 0;
    count_a = 0;
    pass_a = 0;
    keep_b = 0;
    if (seed_a >= 0) begin
      merge_group(tile, seed_a, pad_low, pad_high, expected_time, cut, weighted_a, count_a);
      pass_a = weighted_a <= final_limit && weighted_a >= -final_limit;
    end
    if (seed_b >= 0) begin
      merge_group(tile, seed_b, pad_low, pad_high, expected_time, cut, weighted_b, count_b);
      pass_b = weighted_b <= final_limit && weighted_b >= -final_limit;
      keep_b = pass_b && (!pass_a || (weighted_b < 0 ? -weighted_b : weighted_b) < (weighted_a < 0 ? -weighted_a : weighted_a));
    end

    word = '0;
    word[63] = keep_b ? pass_b : pass_a;
    word[62] = seed_a >= 0;
    word[61:59] = 3'(tile);
    word[58:51] = 8'(region);
    word[50:35] = cluster[31:16];
    if (seed_a >= 0) begin
      word[34:23] = 12'(keep_b ? weighted_b : weighted_a);
      word[22:13] = 10'(window[tile][keep_b ? seed_b : seed_a].pad);
      word[12:7] = 6'(keep_b ? count_b : count_a);
    end
    return word;
  endfunction

  // monitor
  always @(posedge core_clk) begin
    logic [63:0] word;
    int tile;
    int latency;
    bit in_reset;
    bit uncertain;
    expect_record record;
    logic [7:0] enable_before;
    logic [7:0] hold_before;
    logic [7:0] disabled;
    logic [7:0] reset_next;
    bit ready_want;
    cycle++;
    in_reset = (core_rst_n !== 1'b1);

    if (in_reset) begin
      core_was_low = 1;
      vertex_register = '0;
      for (int lane = 0; lane < TILES; lane++) begin
        window[lane].delete();
        expected[lane].delete();
      end
      if (cluster_ready !== '0) fail($sformatf("cluster_ready %b in core reset", cluster_ready));
      if (tag_valid !== '0) fail($sformatf("tag_valid %b in core reset", tag_valid));
    end else if (core_was_low) begin
      core_was_low = 0;
      core_release_cycle = cycle;
    end
    uncertain = !in_reset && (cycle - core_release_cycle < RESET_GUARD);

    if (!in_reset && !uncertain) begin
      if ($isunknown(cluster_ready) || $isunknown(tag_valid))
        fail($sformatf("unknown handshake cluster_ready %b tag_valid %b", cluster_ready, tag_valid));
    end

    // a STATUS read returns FLUSH_ACTIVE as held before its sampling edge
    if (axi_rst_n !== 1'b1) begin
      status_sample_edge = -1;
      status_due = 0;
    end
    if (status_due && cycle > status_sample_edge && axi_rvalid === 1'b1) begin
      status_due = 0;
      status_checks++;
      if (status_want) status_ones++;
      if (axi_rresp !== OKAY || axi_rdata[2] !== status_want || axi_rdata[31:3] !== '0)
        fail($sformatf("STATUS read sampled at edge %0d: response %b, data %h, expected FLUSH_ACTIVE %b",
                       status_sample_edge, axi_rresp, axi_rdata, status_want));
    end
    if (status_sample_edge == cycle) begin
      status_want = flush_active;
      status_due = 1;
    end

    // lane enable and flush, as held before this edge
    enable_before = lane_enable_held;
    hold_before = flush_hold;
    for (int tile = 0; tile < TILES; tile++) begin
      outstanding_last[tile] = outstanding_now[tile];
      outstanding_now[tile] = expected[tile].size();
    end
    if (in_reset) begin
      flush_pending = '0;
      flush_reset = '0;
      flush_hold = '0;
      lane_seen = enable_before;
      slot_parity = -1;
      flush_active = 0;
      flush_active_end = -1;
    end else begin
      // a tile's own reset acting at this edge clears the hits that have reached it
      for (int tile = 0; tile < TILES; tile++)
        if (flush_reset[tile])
          while (window[tile].size() != 0 && window[tile][0].accepted <= cycle - HIT_TO_TILE) void'(window[tile].pop_front());
      disabled = lane_seen & ~enable_before;
      if (disabled != '0) begin
        for (int tile = 0; tile < TILES; tile++)
          if (disabled[tile] && !flush_pending[tile]) flush_begin[tile] = cycle;
        flush_pending |= disabled;
        flush_count = 0;
        flush_start = cycle;
        flush_active = 1;
        flush_active_end = cycle + FLUSH_ACTIVE_END;
      end else if (flush_pending != '0) begin
        flush_count++;
        if (flush_count == FLUSH_EDGES) begin
          flush_pending = '0;
          flush_end = cycle;
        end
      end
      if (cycle == flush_active_end) flush_active = 0;
      lane_seen = enable_before;
      reset_next = '0;
      for (int tile = 0; tile < TILES; tile++)
        if (flush_pending[tile] && (flush_count == FLUSH_RESET_FIRST || flush_count == FLUSH_RESET_FIRST + 1
                                    || (flush_reset[tile] && flush_count < FLUSH_RESET_END)))
          reset_next[tile] = 1;
      flush_reset = reset_next;
      flush_hold = flush_pending;
    end

    // slots: tiles 0 to 3 share one parity of edges, tiles 4 to 7 the other
    if (!in_reset && !uncertain && slot_parity < 0)
      for (int tile = 0; tile < TILES; tile++)
        if (cluster_ready[tile] === 1'b1) slot_parity = int'((cycle + (tile >= COLUMNS)) % 2);

    // vertex
    if (vertex_valid === 1'b1 && !in_reset) begin
      if (uncertain) fail("bench drove vertex_valid next to a core reset release");
      vertex_register = vertex_time;
    end

    // clusters, against the hits accepted before this edge
    for (int index = 0; index < TILES; index++) begin
      if (cluster_ready[index] === 1'b1 && cluster_ready[(index + 4) % TILES] === 1'b1)
        fail($sformatf("cluster_ready of tiles %0d and %0d together", index, (index + 4) % TILES));
      if (hold_before[index] && cluster_ready[index] !== 1'b0)
        fail($sformatf("cluster_ready[%0d] %b after edge %0d, in the flush from edge %0d (last disable at edge %0d)",
                       index, cluster_ready[index], cycle - 1, flush_begin[index], flush_start));
      if (ready_rule && !in_reset && !uncertain && hit_mode == 0 && !no_clusters_expected && slot_parity >= 0) begin
        ready_want = !hold_before[index] && ((cycle + (index >= COLUMNS)) % 2 == slot_parity)
                     && outstanding_last[index] < CREDITS;
        if (cluster_ready[index] !== ready_want)
          fail($sformatf("cluster_ready[%0d] %b after edge %0d, expected %b (slot %0d, %0d credits in use, flush hold %b)",
                         index, cluster_ready[index], cycle - 1, ready_want, (cycle + (index >= COLUMNS)) % 2 == slot_parity,
                         outstanding_last[index], hold_before[index]));
      end
      if (cluster_valid[index] && cluster_ready[index] === 1'b1 && !in_reset) begin
        if (no_clusters_expected) fail($sformatf("tile %0d accepted a cluster while the SRAMs are held", index));
        record.word = expect_tag(index, cluster_data[40 * index +: 40], match_cut, final_cut);
        record.has_alternative = cuts_uncertain;
        record.alternative = cuts_uncertain ? expect_tag(index, cluster_data[40 * index +: 40], match_cut_next, final_cut_next) : record.word;
        record.has_file = file_pending[index];
        record.file_word = file_word[index];
        file_pending[index] = 0;
        record.accepted = cycle;
        expected[index].push_back(record);
        cluster_taken[index] = 1;
        accepted_count[index]++;
        if (record.word[63]) tagged_count++;
        if (record.word[62]) matched_count++;
        if (record.word[62]) matched_by_tile[index]++;
        if (watch_after[index] >= 0 && cycle > watch_after[index] && !watch_done[index]) begin
          watch_word[index] = record.word;
          watch_edge[index] = cycle;
          watch_done[index] = 1;
        end
      end
    end

    // hits
    for (int lane = 0; lane < TILES; lane++) begin
      if (hit_valid[lane] && !in_reset && enable_before[lane]) begin
        if (uncertain || hit_mode == 2) fail($sformatf("bench drove lane %0d where acceptance is not known", lane));
        else if (hit_mode == 0) begin
          hit_record hit;
          if (!calibration_known[lane][hit_data[36 * lane + 28 +: 8]])
            fail($sformatf("lane %0d hit on an uncalibrated pad", lane));
          hit.pad = int'(hit_data[36 * lane + 26 +: 10]);
          hit.time_value = corrected(lane, hit_data[36 * lane +: 36]);
          hit.amplitude = int'(hit_data[36 * lane +: 14]);
          hit.accepted = cycle;
          window[lane].push_back(hit);
          if (window[lane].size() > window_depth) void'(window[lane].pop_front());
          if (measuring) measured_hits++;
          if (measuring) measured_lane_hits[lane]++;
        end
      end
    end

    // a tile's slot comes every other cycle
    if (!in_reset && (cluster_ready & ready_before) != 0)
      fail($sformatf("cluster_ready %b high on consecutive edges", cluster_ready & ready_before));
    ready_before = in_reset ? '0 : cluster_ready;

    // tag streams
    for (int column = 0; column < COLUMNS; column++) begin
      if (tag_held[column] && !in_reset && (tag_valid[column] !== 1'b1 || tag_data[64 * column +: 64] !== tag_held_word[column]))
        fail($sformatf("stream %0d dropped or changed a tag word before it was taken", column));
      tag_held[column] = !in_reset && tag_valid[column] === 1'b1 && tag_ready[column] !== 1'b1;
      tag_held_word[column] = tag_data[64 * column +: 64];
      if (tag_ready[column] !== 1'b1) last_stall[column] = cycle;
      if (tag_valid[column] === 1'b1 && fresh[column]) begin
        presented[column] = cycle - 1;
        fresh[column] = 0;
      end
      if (tag_valid[column] !== 1'b1) fresh[column] = 1;
      if (tag_valid[column] === 1'b1 && tag_ready[column] === 1'b1 && !in_reset) begin
        fresh[column] = 1;
        word = tag_data[64 * column +: 64];
        tile = int'(word[61:59]);
        tag_count++;
        if (measuring) measured_tags++;
        if (tile % COLUMNS != column) fail($sformatf("stream %0d carries tile %0d: %h", column, tile, word));
        else if (expected[tile].size() == 0) fail($sformatf("stream %0d: tag word %h with no cluster outstanding on tile %0d", column, word, tile));
        else begin
          record = expected[tile].pop_front();
          if (measuring) measured_tile_tags[tile]++;
          if (record.accepted >= unmatched_from[tile] && record.accepted <= unmatched_until[tile] && word[62] !== 1'b0)
            fail($sformatf("tile %0d cluster of cycle %0d matched (tag %h) with its lane disabled since edge %0d",
                           tile, record.accepted, word, unmatched_from[tile] - 1));
          if (word !== record.word && !(record.has_alternative && word === record.alternative))
            fail($sformatf("tile %0d cluster of cycle %0d: tag %h, expected %h%s", tile, record.accepted, word, record.word,
                           record.has_alternative ? $sformatf(" or %h", record.alternative) : ""));
          if (record.has_file && word !== record.file_word)
            fail($sformatf("tile %0d cluster of cycle %0d: tag %h, model file gives %h", tile, record.accepted, word, record.file_word));
          latency = int'(presented[column] - record.accepted);
          if (last_stall[column] < record.accepted) begin
            if (latency > LATENCY_LIMIT) fail($sformatf("tile %0d latency %0d cycles", tile, latency));
            if (exact_latency && latency != LATENCY)
              fail($sformatf("tile %0d latency %0d cycles with tag_ready high throughout, expected %0d", tile, latency, LATENCY));
            if (measuring && latency > measured_latency) measured_latency = latency;
          end
        end
      end
    end

    // pass-through bus, two stages
    if (check_bus && bus_history_count >= 2 && bus_out !== bus_history[1])
      fail("bus_out is not bus_in of two edges before");
    bus_history[1] = bus_history[0];
    bus_history[0] = bus_in;
    if (bus_history_count < 2) bus_history_count++;

    // LANE_ENABLE at an AXI edge: the reset, a write due now, a write handshake
    if (axi_parity >= 0 && cycle % 2 == axi_parity) begin
      if (axi_rst_n !== 1'b1) begin
        lane_enable_held = 8'hFF;
        lane_enable_due_edge = -1;
      end else begin
        if (lane_enable_due_edge == cycle) begin
          lane_enable_held = lane_enable_due;
          lane_enable_due_edge = -1;
        end
        if (core_rst_n === 1'b1 && axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1
            && axi_wready === 1'b1 && axi_awaddr[17:2] == LANE_ENABLE[17:2]) begin
          lane_write_edge = cycle;
          if (axi_wstrb == 4'hF) begin
            lane_enable_due = axi_wdata[7:0];
            lane_enable_due_edge = cycle + 2;
          end
        end
        if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && axi_araddr[17:2] == STATUS[17:2])
          status_sample_edge = cycle + READ_SAMPLE;
      end
    end

    if (measuring) measured_cycles++;
  end

  // the parity of the core edges that are AXI edges
  initial begin
    @(posedge core_clk);
    #(quarter_ns);
    axi_parity = int'(axi_clk === 1'b1 ? cycle % 2 : (cycle + 1) % 2);
  end

  // AXI monitor
  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      if (axi_awvalid && axi_awready === 1'b1) fail("AXI write address accepted in reset");
      if (axi_wvalid && axi_wready === 1'b1) fail("AXI write data accepted in reset");
      if (axi_arvalid && axi_arready === 1'b1) fail("AXI read address accepted in reset");
    end
    if (axi_rst_n === 1'b1) begin
      if (response_held[0] && (axi_bvalid !== 1'b1 || {32'h0, axi_bresp} !== response_word[0]))
        fail("bvalid fell or bresp changed before the response was taken");
      if (response_held[1] && (axi_rvalid !== 1'b1 || {axi_rdata, axi_rresp} !== response_word[1]))
        fail("rvalid fell or the read response changed before it was taken");
    end
    response_held[0] = axi_rst_n === 1'b1 && axi_bvalid === 1'b1 && !axi_bready;
    response_word[0] = {32'h0, axi_bresp};
    response_held[1] = axi_rst_n === 1'b1 && axi_rvalid === 1'b1 && !axi_rready;
    response_word[1] = {axi_rdata, axi_rresp};
    if (axi_rst_n !== 1'b1) begin
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) fail("AXI response valid in AXI reset");
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) fail("AXI ready in AXI reset");
    end
  end

  // traffic
  bit traffic_hits = 0;
  bit traffic_clusters = 0;
  logic [7:0] hit_lanes = '0;
  logic [7:0] cluster_tiles = '0;
  int hit_percent = 0;
  int cluster_percent = 0;
  int vertex_percent = 0;
  int ready_mode [COLUMNS];
  int stall_left [COLUMNS];
  logic [15:0] vertex_driven = '0;
  int region_limit = 0;
  int hit_region [TILES];
  int cluster_region [TILES];

  function automatic logic [35:0] make_hit(input int lane, input int pad, input int target, input int amplitude);
    logic [15:0] record;
    int walk;
    int raw;
    logic [13:0] amplitude_bits;
    amplitude_bits = 14'(amplitude);
    record = calibration_mirror[lane][pad >> 2][16 * (pad & 3) +: 16];
    walk = (int'(record[5:0]) * (255 - int'(amplitude_bits[13:6]))) >> 6;
    raw = (target + int'(record[15:6]) + walk) & 12'hFFF;
    return {10'(pad), 12'(raw), amplitude_bits};
  endfunction

  function automatic logic [35:0] random_hit(input int lane);
    int pad;
    int target;
    int amplitude;
    pad = random_below(WORKLOAD_PADS);
    target = (int'(vertex_driven[11:0]) + 70 + random_below(101)) & 12'hFFF;
    amplitude = random_below(20) == 0 ? 0 : random_below(16384);
    return make_hit(lane, pad, target, amplitude);
  endfunction

  // a hit on a pad of a cluster region at a given difference from its expected time
  function automatic logic [35:0] region_hit(input int lane, input int region, input int pad, input int difference,
                                             input int amplitude);
    logic [31:0] table_word;
    table_word = table_mirror[lane % COLUMNS][region];
    return make_hit(lane, pad, int'(vertex_driven[11:0]) + int'(table_word[11:0]) + difference, amplitude);
  endfunction

  // random pad of the region up to pad_last, marked under the match cut but never at a difference below 3
  function automatic logic [35:0] random_region_hit(input int lane, input int region, input int pad_last = 1023);
    logic [31:0] table_word;
    int pad;
    int spread;
    int difference;
    table_word = table_mirror[lane % COLUMNS][region];
    if (pad_last > int'(table_word[21:12])) pad_last = int'(table_word[21:12]);
    pad = int'(table_word[31:22]) + random_below(pad_last - int'(table_word[31:22]) + 1);
    spread = match_cut > 22 ? 20 : match_cut - 2;
    if (spread < 4) spread = 4;
    difference = 3 + random_below(spread - 2);
    if (random_below(2) == 0) difference = -difference;
    return region_hit(lane, region, pad, difference, 100 + random_below(2000));
  endfunction

  function automatic logic [15:0] random_vertex();
    logic [15:0] value;
    value = 16'(random32());
    if (random_below(4) == 0) value[11:0] = 12'(3900 + random_below(196));
    return value;
  endfunction

  // the generator runs just after the tests' own drive point, so a test that stops it wins
  always @(posedge core_clk) begin
    #(quarter_ns * 1.2);
    for (int column = 0; column < COLUMNS; column++) begin
      case (ready_mode[column])
        0: tag_ready[column] = 1;
        1: begin
          if (stall_left[column] > 0) stall_left[column]--;
          else begin
            tag_ready[column] = !tag_ready[column];
            stall_left[column] = tag_ready[column] ? random_below(40) : random_below(60);
          end
        end
        2: tag_ready[column] = (cycle % 2) == 0;
        4: tag_ready[column] = 0;
        default: tag_ready[column] = random_below(2) == 0;
      endcase
    end
    if (traffic_hits) begin
      for (int lane = 0; lane < TILES; lane++) begin
        if (hit_lanes[lane]) begin
          hit_valid[lane] = random_below(100) < hit_percent;
          if (hit_region[lane] < 0) hit_data[36 * lane +: 36] = random_hit(lane);
          else hit_data[36 * lane +: 36] = random_region_hit(lane, hit_region[lane]);
        end
      end
      if (random_below(100) < vertex_percent) begin
        vertex_driven = random_vertex();
        vertex_valid = 1;
        vertex_time = vertex_driven;
      end else begin
        vertex_valid = 0;
        vertex_time = 16'(random32());
      end
    end
    if (traffic_clusters) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (cluster_tiles[tile] && (cluster_taken[tile] || !cluster_valid[tile])) begin
          cluster_taken[tile] = 0;
          cluster_valid[tile] = random_below(100) < cluster_percent;
          if (cluster_region[tile] < 0)
            cluster_data[40 * tile +: 40] = {8'(random_below(region_limit)), 16'(random32()), 16'(random32())};
          else
            cluster_data[40 * tile +: 40] = {8'(cluster_region[tile]), 16'(random32()), 16'(random32())};
        end
      end
    end
    if (check_bus) bus_in = {9{random32()}};
  end

  task automatic stop_hits();
    traffic_hits = 0;
    hit_valid = '0;
    vertex_valid = 0;
  endtask

  task automatic stop_clusters();
    traffic_clusters = 0;
    cluster_valid = '0;
    for (int tile = 0; tile < TILES; tile++) cluster_taken[tile] = 0;
  endtask

  task automatic full_traffic();
    hit_lanes = '1;
    cluster_tiles = '1;
    hit_percent = 100;
    cluster_percent = 100;
    vertex_percent = 1;
    traffic_hits = 1;
    traffic_clusters = 1;
  endtask

  // AXI master
  int response_delay = 0;
  realtime write_accept_time;
  realtime read_accept_time;

  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    @(posedge axi_clk);
    #(quarter_ns);
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    response = 2'bxx;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (axi_awvalid && axi_wvalid && axi_awready !== axi_wready && axi_rst_n && core_rst_n)
        fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1;
      write_accept_time = $realtime;
      #(quarter_ns);
      if (address_done) axi_awvalid = 0;
      if (data_done) axi_wvalid = 0;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI write to %h never accepted", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end
    if (response_delay > 0) begin
      repeat (response_delay) @(posedge axi_clk);
      #(quarter_ns);
    end
    axi_bready = 1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_bvalid === 1'b1) break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI write to %h never answered", address));
        break;
      end
    end
    response = axi_bresp;
    #(quarter_ns);
    axi_bready = 0;
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge axi_clk);
    #(quarter_ns);
    axi_araddr = address;
    axi_arvalid = 1;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    forever begin
      @(posedge axi_clk);
      if (axi_arready === 1'b1) break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI read of %h never accepted", address));
        axi_arvalid = 0;
        return;
      end
    end
    read_accept_time = $realtime;
    #(quarter_ns);
    axi_arvalid = 0;
    if (response_delay > 0) begin
      repeat (response_delay) @(posedge axi_clk);
      #(quarter_ns);
    end
    axi_rready = 1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_rvalid === 1'b1) break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI read of %h never answered", address));
        break;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    #(quarter_ns);
    axi_rready = 0;
  endtask

  task automatic write_expect(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== want) fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, want));
  endtask

  task automatic read_expect(input logic [17:0] address, input logic [31:0] want_data, input logic [1:0] want);
    logic [1:0] response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response !== want) fail($sformatf("read of %h: response %b, expected %b", address, response, want));
    else if (want == OKAY && data !== want_data) fail($sformatf("read of %h: %h, expected %h", address, data, want_data));
  endtask

  function automatic logic [17:0] calibration_address(input int lane, input int word, input int half);
    return 18'(32'h10000 + 32'h800 * lane + 8 * word + 4 * half);
  endfunction

  function automatic logic [17:0] table_address(input int column, input int word);
    return 18'(32'h20000 + 32'h400 * column + 4 * word);
  endfunction

  task automatic wait_status(input int mask, input int want, input string what);
    logic [31:0] data;
    logic [1:0] response;
    for (int attempt = 0; attempt < 200; attempt++) begin
      axi_read(STATUS, data, response);
      if (response === OKAY && (data & mask) == want) return;
    end
    fail($sformatf("STATUS never showed %s (last %h)", what, data));
  endtask

  task automatic set_load(input bit value);
    if (value) begin
      hit_mode = 2;
      write_expect(CONTROL, 1, 4'hF, OKAY);
      wait_status(1, 1, "LOAD_ACTIVE");
      hit_mode = 1;
    end else begin
      hit_mode = 2;
      write_expect(CONTROL, 0, 4'hF, OKAY);
      wait_status(1, 0, "LOAD_ACTIVE clear");
      core_cycles(SETTLE_CYCLES);
      hit_mode = 0;
    end
  endtask

  task automatic write_calibration(input int lane, input int word, input logic [63:0] value);
    write_expect(calibration_address(lane, word, 0), value[31:0], 4'hF, OKAY);
    write_expect(calibration_address(lane, word, 1), value[63:32], 4'hF, OKAY);
    calibration_mirror[lane][word] = value;
    calibration_known[lane][word] = 1;
  endtask

  task automatic write_table(input int column, input int word, input logic [31:0] value);
    write_expect(table_address(column, word), value, 4'hF, OKAY);
    table_mirror[column][word] = value;
    table_known[column][word] = 1;
  endtask

  function automatic logic [63:0] random_calibration();
    return {random32(), random32()};
  endfunction

  function automatic logic [31:0] workload_table(input int region);
    int pad_low;
    pad_low = (region * 4) % 64;
    return {10'(pad_low), 10'(pad_low + 2 + random_below(10)), 12'(90 + random_below(61))};
  endfunction

  // hits must be stopped, LOAD is left clear
  task automatic load_workload_tables();
    set_load(1);
    for (int lane = 0; lane < TILES; lane++)
      for (int word = 0; word < (WORKLOAD_PADS + 3) / 4; word++)
        write_calibration(lane, word, random_calibration());
    for (int column = 0; column < COLUMNS; column++)
      for (int region = 0; region < WORKLOAD_REGIONS; region++)
        write_table(column, region, workload_table(region));
    set_load(0);
  endtask

  task automatic set_cut(input logic [17:0] address, input int value);
    match_cut_next = address == MATCH_CUT ? value : match_cut;
    final_cut_next = address == FINAL_CUT ? value : final_cut;
    cuts_uncertain = 1;
    write_expect(address, 32'(value), 4'hF, OKAY);
    core_cycles(SETTLE_CYCLES);
    match_cut = match_cut_next;
    final_cut = final_cut_next;
    cuts_uncertain = 0;
  endtask

  task automatic set_cuts(input int cut, input int final_limit);
    set_cut(MATCH_CUT, cut);
    set_cut(FINAL_CUT, final_limit);
  endtask

  // TAP master
  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    repeat (count) tap_step(0, 0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) tap_step(bit_index == 3, code[bit_index], unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // core cycles of the last capture and update, for the BIST timing checks
  longint tap_capture_cycle = 0;
  longint tap_update_cycle = 0;

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit out_bit;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_capture_cycle = cycle;
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], out_bit);
      data_out[bit_index] = out_bit;
    end
    tap_step(1, 0, unused);
    tap_update_cycle = cycle;
    tap_step(0, 0, unused);
  endtask

  // a DR scan paused halfway, and an IR scan likewise
  task automatic tap_data_paused(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit out_bit;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length / 2 - 1 || bit_index == length - 1, data_in[bit_index], out_bit);
      data_out[bit_index] = out_bit;
      if (bit_index == length / 2 - 1) begin
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
      end
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_instruction_paused(input logic [3:0] code);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, code[0], unused);
    tap_step(1, code[1], unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, code[2], unused);
    tap_step(1, code[3], unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // capture and update with no shift, through Exit1 and Pause
  task automatic tap_data_empty();
    bit unused;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_instruction_empty();
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] data;
    tap_data(32, 64'h0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %h %s, expected %h", data[31:0], when, IDCODE));
  endtask

  // resets
  // hits pause around the release, where the first accepting edge is not specified exactly
  task automatic core_reset(input int length);
    bit hits_on;
    @(posedge core_clk);
    #(2 * quarter_ns);
    core_rst_n = 0;
    #0.001;
    if (cluster_ready !== '0) fail($sformatf("cluster_ready %b right after core reset asserts", cluster_ready));
    if (tag_valid !== '0) fail($sformatf("tag_valid %b right after core reset asserts", tag_valid));
    if ((axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1) || (axi_arvalid && axi_arready === 1'b1))
      fail("AXI ready high right after core reset asserts");
    core_cycles(length - 1);
    hits_on = traffic_hits;
    stop_hits();
    core_cycles(1);
    core_rst_n = 1;
    core_cycles(RESET_GUARD);
    traffic_hits = hits_on;
  endtask

  task automatic axi_reset(input int length);
    match_cut_next = 16;
    final_cut_next = 4;
    cuts_uncertain = 1;
    @(posedge axi_clk);
    #(2 * quarter_ns);
    axi_rst_n = 0;
    #0.001;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail("AXI handshake high right after AXI reset asserts");
    axi_cycles(length);
    axi_rst_n = 1;
    core_cycles(SETTLE_CYCLES);
    match_cut = 16;
    final_cut = 4;
    cuts_uncertain = 0;
  endtask

  task automatic tap_port_reset(input int length);
    @(negedge tck);
    #5;
    trst_n = 0;
    repeat (length) @(posedge tck);
    #5;
    trst_n = 1;
    tap_idle(1);
  endtask

  // AXI edges from the release of the AXI reset (0) or the core reset (1) to arready,
  // with a read of MATCH_CUT offered through the reset
  task automatic axi_release_delay(input int which, output int delay);
    int waited;
    @(posedge axi_clk);
    #(2 * quarter_ns);
    if (which == 0) axi_rst_n = 0;
    else core_rst_n = 0;
    axi_araddr = MATCH_CUT;
    axi_arvalid = 1;
    axi_cycles(8);
    axi_rst_n = 1;
    core_rst_n = 1;
    delay = 0;
    while (axi_arready !== 1'b1 && delay < 20) begin
      @(posedge axi_clk);
      #(quarter_ns);
      delay++;
    end
    if (axi_arready !== 1'b1) fail($sformatf("arready never rose after the %s reset", which ? "core" : "AXI"));
    @(posedge axi_clk);
    #(quarter_ns);
    axi_arvalid = 0;
    axi_rready = 1;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 50) begin
      @(posedge axi_clk);
      waited++;
    end
    if (axi_rvalid !== 1'b1 || axi_rresp !== OKAY || axi_rdata !== 32'(match_cut))
      fail($sformatf("read after the %s reset: rvalid %b, response %b, data %h", which ? "core" : "AXI",
                     axi_rvalid, axi_rresp, axi_rdata));
    #(quarter_ns);
    axi_rready = 0;
  endtask

  task automatic start_up(input int core_length, input int axi_length, input int tap_length);
    core_rst_n = 0;
    axi_rst_n = 0;
    trst_n = 0;
    hit_valid = '0;
    hit_data = '0;
    cluster_valid = '0;
    cluster_data = '0;
    vertex_valid = 0;
    vertex_time = '0;
    tag_ready = '1;
    bus_in = '0;
    axi_awaddr = '0;
    axi_awvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = '0;
    axi_arvalid = 0;
    axi_rready = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    scan_in = '0;
    match_cut = 16;
    final_cut = 4;
    hit_mode = 0;
    region_limit = WORKLOAD_REGIONS;
    vertex_driven = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      ready_mode[column] = 0;
      stall_left[column] = 0;
      fresh[column] = 1;
      tag_held[column] = 0;
      presented[column] = 0;
      last_stall[column] = 0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      accepted_count[tile] = 0;
      cluster_taken[tile] = 0;
      file_pending[tile] = 0;
      hit_region[tile] = -1;
      cluster_region[tile] = -1;
      unmatched_from[tile] = NEVER;
      unmatched_until[tile] = -1;
      watch_after[tile] = -1;
      watch_done[tile] = 0;
      matched_by_tile[tile] = 0;
      measured_lane_hits[tile] = 0;
      measured_tile_tags[tile] = 0;
    end
    exact_latency = 0;
    ready_rule = 0;
    no_clusters_expected = 0;
    cuts_uncertain = 0;
    measuring = 0;
    for (int lane = 0; lane < TILES; lane++)
      for (int word = 0; word < 256; word++) calibration_known[lane][word] = 0;
    for (int column = 0; column < COLUMNS; column++)
      for (int word = 0; word < 256; word++) table_known[column][word] = 0;
    response_held[0] = 0;
    response_held[1] = 0;
    fork
      begin
        repeat (core_length) @(posedge core_clk);
        #(quarter_ns);
        core_rst_n = 1;
      end
      begin
        repeat (axi_length) @(posedge axi_clk);
        #(quarter_ns);
        axi_rst_n = 1;
      end
      begin
        repeat (tap_length) @(posedge tck);
        #5;
        trst_n = 1;
      end
    join
    core_cycles(SETTLE_CYCLES);
    check_bus = 1;
  endtask

  task automatic drain(input int limit);
    int waited;
    bit busy;
    stop_hits();
    stop_clusters();
    for (int column = 0; column < COLUMNS; column++) ready_mode[column] = 0;
    waited = 0;
    do begin
      core_cycles(1);
      busy = 0;
      for (int tile = 0; tile < TILES; tile++) if (expected[tile].size() != 0) busy = 1;
      waited++;
    end while (busy && waited < limit);
    if (busy) begin
      for (int tile = 0; tile < TILES; tile++)
        if (expected[tile].size() != 0)
          fail($sformatf("tile %0d: %0d clusters never answered (first accepted at cycle %0d)", tile,
                         expected[tile].size(), expected[tile][0].accepted));
    end
  endtask

  // workload
  task automatic run_workload();
    longint first_cycle;
    real hits_per_cycle;
    real tags_per_cycle;
    start_up(32, 16, 3);
    load_workload_tables();
    set_cuts(24, 6);
    exact_latency = 1;
    full_traffic();
    vertex_percent = 2;
    core_cycles(300);
    measuring = 1;
    core_cycles(3000);
    measuring = 0;
    drain(200);
    hits_per_cycle = real'(measured_hits) / real'(measured_cycles);
    tags_per_cycle = real'(measured_tags) / real'(measured_cycles);
    $display("workload: %0d cycles, %0d hits, %0d tags, %0d tagged, %0d matched of %0d clusters",
             measured_cycles, measured_hits, measured_tags, tagged_count, matched_count, tag_count);
    $display("FIGURE hits_per_cycle %0.3f", hits_per_cycle);
    $display("FIGURE tags_per_cycle %0.3f", tags_per_cycle);
    $display("FIGURE latency_cycles %0d", measured_latency);
    if (hits_per_cycle < 8.0) fail("fewer than eight hits a cycle");
    if (tags_per_cycle < 3.99) fail("fewer than four tag words a cycle");
    if (tagged_count < 100 || matched_count == tag_count) fail("the workload tags too few clusters to check anything");
  endtask

  // directed cases from the model
  logic [63:0] step_words [STEPS_MAX];
  logic [63:0] expected_words [EXPECTED_MAX];

  task automatic run_directed();
    int expected_index;
    int step_count;
    logic [3:0] kind;
    int index;
    logic [55:0] payload;
    bit slot_pending;
    int slot_tile;
    for (int entry = 0; entry < STEPS_MAX; entry++) step_words[entry] = '1;
    for (int entry = 0; entry < EXPECTED_MAX; entry++) expected_words[entry] = '1;
    $readmemh("tests/cases/directed_steps.hex", step_words);
    $readmemh("tests/cases/directed_expected.hex", expected_words);
    step_count = 0;
    while (step_count < STEPS_MAX && step_words[step_count][63:60] != 0) step_count++;
    if (setup_count == 0 || setup_count == SETUP_MAX || step_count == 0 || step_count == STEPS_MAX
        || step_words[step_count] !== 64'h0) begin
      fail("directed vectors missing or unterminated in tests/cases");
      return;
    end

    start_up(32, 16, 3);
    set_load(1);
    for (int entry = 0; entry < setup_count; entry++) begin
      logic [17:0] address;
      logic [31:0] data;
      address = setup_words[entry][49:32];
      data = setup_words[entry][31:0];
      write_expect(address, data, 4'hF, OKAY);
      if (address >= 18'h20000) begin
        table_mirror[(address - 18'h20000) / 18'h400][((address - 18'h20000) % 18'h400) / 4] = data;
        table_known[(address - 18'h20000) / 18'h400][((address - 18'h20000) % 18'h400) / 4] = 1;
      end else if (address[2]) begin
        calibration_mirror[(address - 18'h10000) / 18'h800][((address - 18'h10000) % 18'h800) / 8][63:32] = data;
        calibration_known[(address - 18'h10000) / 18'h800][((address - 18'h10000) % 18'h800) / 8] = 1;
      end else begin
        calibration_mirror[(address - 18'h10000) / 18'h800][((address - 18'h10000) % 18'h800) / 8][31:0] = data;
      end
    end
    set_load(0);

    // a slot step drives its cluster without waiting a cycle, so that the steps after it
    // place hits and clusters at exact edges from its acceptance
    expected_index = 0;
    slot_pending = 0;
    slot_tile = 0;
    exact_latency = 1;
    for (int step = 0; step < step_count; step++) begin
      kind = step_words[step][63:60];
      index = int'(step_words[step][59:56]);
      payload = step_words[step][55:0];
      if (slot_pending && kind != 1 && kind != 5) fail($sformatf("directed step %0d of kind %0d in a slot's cycle", step, kind));
      case (kind)
        1: begin
          hit_data[36 * index +: 36] = payload[35:0];
          hit_valid[index] = 1;
          core_cycles(1);
          hit_valid[index] = 0;
        end
        6: begin
          if (!payload[55])
            for (int waited = 0; waited < 100 && cluster_ready[index] !== 1'b1; waited++) core_cycles(1);
          if (cluster_ready[index] !== 1'b1)
            fail($sformatf("directed step %0d: tile %0d not ready in the slot it needs", step, index));
          if (expected_words[expected_index] === '1) fail("directed expected words run out");
          file_word[index] = expected_words[expected_index];
          file_pending[index] = 1;
          expected_index++;
          cluster_data[40 * index +: 40] = payload[39:0];
          cluster_valid[index] = 1;
          cluster_taken[index] = 0;
          slot_pending = 1;
          slot_tile = index;
        end
        2: begin
          if (expected_words[expected_index] === '1) fail("directed expected words run out");
          file_word[index] = expected_words[expected_index];
          file_pending[index] = 1;
          expected_index++;
          cluster_data[40 * index +: 40] = payload[39:0];
          cluster_valid[index] = 1;
          cluster_taken[index] = 0;
          for (int waited = 0; waited < 100 && !cluster_taken[index]; waited++) core_cycles(1);
          if (!cluster_taken[index]) fail($sformatf("directed cluster on tile %0d never accepted", index));
          cluster_valid[index] = 0;
          cluster_taken[index] = 0;
        end
        3: begin
          vertex_time = payload[15:0];
          vertex_valid = 1;
          core_cycles(1);
          vertex_valid = 0;
        end
        4: set_cuts(int'(payload[15:8]), int'(payload[7:0]));
        5: core_cycles(slot_pending ? 1 : int'(payload[15:0]));
        default: fail($sformatf("directed step %0d of unknown kind %0d", step, kind));
      endcase
      if (slot_pending && kind != 6) begin
        if (!cluster_taken[slot_tile]) fail($sformatf("directed step %0d: the slot's cluster on tile %0d was not taken", step, slot_tile));
        cluster_valid[slot_tile] = 0;
        cluster_taken[slot_tile] = 0;
        slot_pending = 0;
        if (kind == 5 && payload[15:0] > 1) core_cycles(int'(payload[15:0]) - 1);
      end
    end
    if (expected_words[expected_index] !== '1) fail("directed expected words left over");
    drain(200);
    $display("directed: %0d clusters from the model's vectors, %0d tagged", expected_index, tagged_count);
  endtask

  // AXI register map and table load
  task automatic run_axi();
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [63:0] value;
    logic [31:0] staged;
    start_up(32, 16, 3);

    // reset values and reserved bits
    read_expect(CONTROL, 0, OKAY);
    read_expect(STATUS, 0, OKAY);
    read_expect(MATCH_CUT, 16, OKAY);
    read_expect(FINAL_CUT, 4, OKAY);
    write_expect(MATCH_CUT, 32'hFFFFFF21, 4'hF, OKAY);
    read_expect(MATCH_CUT, 32'h21, OKAY);
    write_expect(FINAL_CUT, 32'h12345603, 4'hF, OKAY);
    read_expect(FINAL_CUT, 32'h03, OKAY);
    write_expect(CONTROL, 32'hFFFFFFFE, 4'hF, OKAY);
    read_expect(CONTROL, 0, OKAY);
    read_expect(STATUS, 0, OKAY);

    // strobes
    write_expect(FINAL_CUT, 32'h9, 4'h7, SLVERR);
    write_expect(FINAL_CUT, 32'h9, 4'h1, SLVERR);
    write_expect(MATCH_CUT, 32'h9, 4'h0, SLVERR);
    write_expect(CONTROL, 32'h1, 4'hE, SLVERR);
    read_expect(FINAL_CUT, 32'h03, OKAY);
    read_expect(MATCH_CUT, 32'h21, OKAY);
    read_expect(CONTROL, 0, OKAY);

    // unmapped addresses
    write_expect(18'h00014, 1, 4'hF, DECERR);
    write_expect(18'h0FFFC, 1, 4'hF, DECERR);
    write_expect(18'h14000, 1, 4'hF, DECERR);
    write_expect(18'h1FFFC, 1, 4'hF, DECERR);
    write_expect(18'h21000, 1, 4'hF, DECERR);
    write_expect(18'h3FFFC, 1, 4'hF, DECERR);
    read_expect(18'h00014, 0, DECERR);
    read_expect(18'h14000, 0, DECERR);
    read_expect(18'h21000, 0, DECERR);
    read_expect(18'h3FFFC, 0, DECERR);

    // table accesses with LOAD clear answer at once, so LOAD can still be set behind them
    write_expect(table_address(1, 5), 32'hDEADBEEF, 4'hF, SLVERR);
    write_expect(CONTROL, 1, 4'hF, OKAY);
    wait_status(1, 1, "LOAD_ACTIVE");
    read_expect(CONTROL, 1, OKAY);
    write_expect(CONTROL, 0, 4'hF, OKAY);
    wait_status(1, 0, "LOAD_ACTIVE clear");
    read_expect(table_address(1, 5), 0, SLVERR);
    write_expect(calibration_address(3, 2, 1), 32'h1, 4'hF, SLVERR);
    read_expect(calibration_address(3, 2, 0), 0, SLVERR);
    read_expect(calibration_address(3, 2, 1), 0, SLVERR);

    // load and read back
    load_workload_tables();
    set_load(1);
    for (int lane = 0; lane < TILES; lane++)
      for (int word = 0; word < 4; word++) begin
        read_expect(calibration_address(lane, word, 0), calibration_mirror[lane][word][31:0], OKAY);
        read_expect(calibration_address(lane, word, 1), calibration_mirror[lane][word][63:32], OKAY);
      end
    for (int column = 0; column < COLUMNS; column++)
      for (int region = 0; region < WORKLOAD_REGIONS; region += 5)
        read_expect(table_address(column, region), table_mirror[column][region], OKAY);
    write_table(2, 255, 32'hA5A5_0F0F);
    write_calibration(7, 255, 64'h0123_4567_89AB_CDEF);
    read_expect(table_address(2, 255), 32'hA5A5_0F0F, OKAY);
    read_expect(calibration_address(7, 255, 0), 32'h89AB_CDEF, OKAY);
    read_expect(calibration_address(7, 255, 1), 32'h0123_4567, OKAY);
    write_expect(table_address(2, 255), 32'h1111_2222, 4'hE, SLVERR);
    write_expect(calibration_address(7, 255, 1), 32'h3333_4444, 4'h3, SLVERR);
    read_expect(table_address(2, 255), 32'hA5A5_0F0F, OKAY);
    read_expect(calibration_address(7, 255, 1), 32'h0123_4567, OKAY);

    // staging register
    write_expect(calibration_address(2, 7, 0), 32'hAAAA_5555, 4'hF, OKAY);
    read_expect(calibration_address(2, 7, 0), calibration_mirror[2][7][31:0], OKAY);
    set_load(0);
    set_load(1);
    write_expect(calibration_address(2, 7, 1), 32'h0246_8ACE, 4'hF, OKAY);
    calibration_mirror[2][7] = 64'h0246_8ACE_AAAA_5555;
    read_expect(calibration_address(2, 7, 0), 32'hAAAA_5555, OKAY);
    read_expect(calibration_address(2, 7, 1), 32'h0246_8ACE, OKAY);
    write_expect(calibration_address(0, 1, 0), 32'h7777_8888, 4'hF, OKAY);
    write_expect(calibration_address(5, 3, 1), 32'h9999_AAAA, 4'hF, OKAY);
    calibration_mirror[5][3] = 64'h9999_AAAA_7777_8888;
    read_expect(calibration_address(5, 3, 0), 32'h7777_8888, OKAY);
    read_expect(calibration_address(0, 1, 0), calibration_mirror[0][1][31:0], OKAY);

    // responses held by the master for a few cycles
    response_delay = 3;
    write_table(3, 77, 32'h3C3C_C3C3);
    read_expect(table_address(3, 77), 32'h3C3C_C3C3, OKAY);
    write_expect(table_address(3, 78), 32'h1, 4'h1, SLVERR);
    read_expect(18'h3FFF0, 0, DECERR);
    read_expect(MATCH_CUT, 32'h21, OKAY);
    response_delay = 0;

    // a write and a read of one table word presented together
    for (int trial = 0; trial < 2; trial++) begin
      value[31:0] = random32();
      staged = table_mirror[1][3];
      fork
        axi_write(table_address(1, 3), value[31:0], 4'hF, response);
        axi_read(table_address(1, 3), data, read_response);
      join
      table_mirror[1][3] = value[31:0];
      if (response !== OKAY || read_response !== OKAY) fail("concurrent table write and read not OKAY");
      else if (read_accept_time >= write_accept_time && data !== value[31:0])
        fail($sformatf("read accepted with the write returned %h, expected the written %h", data, value[31:0]));
      else if (read_accept_time < write_accept_time && data !== staged)
        fail($sformatf("read accepted before the write returned %h, expected %h", data, staged));
    end

    // the AXI reset clears LOAD and the staging register
    write_expect(calibration_address(6, 9, 0), 32'hFFFF_FFFF, 4'hF, OKAY);
    axi_reset(8);
    read_expect(CONTROL, 0, OKAY);
    read_expect(MATCH_CUT, 16, OKAY);
    read_expect(FINAL_CUT, 4, OKAY);
    wait_status(1, 0, "LOAD_ACTIVE clear after AXI reset");
    set_load(1);
    write_expect(calibration_address(6, 9, 1), 32'h5A5A_5A5A, 4'hF, OKAY);
    read_expect(calibration_address(6, 9, 0), 32'h0, OKAY);
    read_expect(calibration_address(6, 9, 1), 32'h5A5A_5A5A, OKAY);
    calibration_mirror[6][9] = 64'h5A5A_5A5A_0000_0000;
    set_load(0);

    // clusters in flight when LOAD is set complete, hits under LOAD are dropped
    set_cuts(24, 6);
    full_traffic();
    core_cycles(200);
    traffic_hits = 0;
    hit_valid = '0;
    vertex_valid = 0;
    hit_mode = 2;
    write_expect(CONTROL, 1, 4'hF, OKAY);
    wait_status(1, 1, "LOAD_ACTIVE under traffic");
    hit_mode = 1;
    core_cycles(2);
    no_clusters_expected = 1;
    traffic_hits = 1;
    core_cycles(100);
    read_expect(table_address(0, 0), table_mirror[0][0], OKAY);
    stop_hits();
    no_clusters_expected = 0;
    set_load(0);
    traffic_hits = 1;
    core_cycles(300);
    drain(200);
    $display("axi: %0d clusters checked, %0d tagged", tag_count, tagged_count);
  endtask

  // with tag_ready low each tile of a column takes exactly its own credits and the stream
  // keeps every word; with it high one tile alone is taken in every slot of the credit loop
  task automatic check_credits();
    longint start_count [2];
    int waited;
    drain(400);
    hit_lanes = '1;
    hit_percent = 100;
    vertex_percent = 1;
    traffic_hits = 1;
    ready_mode[0] = 4;
    core_cycles(2);
    start_count[0] = accepted_count[0];
    start_count[1] = accepted_count[4];
    cluster_tiles = 8'h11;
    cluster_percent = 100;
    traffic_clusters = 1;
    core_cycles(4 * TAG_FIFO_WORDS);
    if (accepted_count[0] - start_count[0] != CREDITS || accepted_count[4] - start_count[1] != CREDITS)
      fail($sformatf("with tag_ready low tiles 0 and 4 took %0d and %0d clusters, expected %0d each",
                     accepted_count[0] - start_count[0], accepted_count[4] - start_count[1], CREDITS));
    if (tag_valid[0] !== 1'b1) fail("no tag word waiting on stream 0 with tag_ready low");
    stop_clusters();
    start_count[0] = tag_count;
    ready_mode[0] = 0;
    core_cycles(TAG_FIFO_WORDS + 1);
    if (tag_count - start_count[0] != TAG_FIFO_WORDS)
      fail($sformatf("stream 0 gave %0d words in the %0d cycles after tag_ready rose, expected %0d",
                     tag_count - start_count[0], TAG_FIFO_WORDS + 1, TAG_FIFO_WORDS));
    if (tag_valid[0] !== 1'b0) fail("stream 0 still valid after its two tiles' credits were returned");

    // one tile alone at full rate
    cluster_tiles = 8'h01;
    traffic_clusters = 1;
    core_cycles(4 * CREDITS);
    start_count[0] = accepted_count[0];
    core_cycles(20 * CREDITS);
    if (accepted_count[0] - start_count[0] != 10 * CREDITS)
      fail($sformatf("tile 0 alone took %0d clusters in %0d cycles, expected one every slot (%0d)",
                     accepted_count[0] - start_count[0], 20 * CREDITS, 10 * CREDITS));
    stop_clusters();
    drain(400);
  endtask

  // tag backpressure and credits
  task automatic run_stalls();
    longint start_count [TILES];
    longint column_count [2];
    start_up(32, 16, 3);
    load_workload_tables();
    set_cuts(24, 6);
    check_credits();
    full_traffic();
    for (int column = 0; column < COLUMNS; column++) ready_mode[column] = 1;
    core_cycles(2500);
    for (int column = 0; column < COLUMNS; column++) ready_mode[column] = 3;
    core_cycles(500);

    // credit starvation: column 0 taken every other cycle
    ready_mode[0] = 2;
    for (int column = 1; column < COLUMNS; column++) ready_mode[column] = 0;
    core_cycles(100);
    start_count[0] = accepted_count[0];
    start_count[1] = accepted_count[4];
    core_cycles(600);
    column_count[0] = accepted_count[0] - start_count[0];
    column_count[1] = accepted_count[4] - start_count[1];
    $display("stalls: column 0 with tag_ready every other cycle, tile 0 took %0d and tile 4 took %0d clusters in 600 cycles",
             column_count[0], column_count[1]);
    if (column_count[0] == 0 || column_count[1] == 0) fail("a tile of column 0 starved");
    if (column_count[0] + column_count[1] < 250) fail("column 0 below half rate with tag_ready every other cycle");
    drain(400);
    $display("stalls: %0d clusters checked, %0d tagged", tag_count, tagged_count);
  endtask

  // resets
  task automatic check_empty_window_after_core_reset();
    logic [35:0] word;
    int pad;
    stop_hits();
    stop_clusters();
    drain(200);
    vertex_time = 16'h0000;
    vertex_valid = 1;
    core_cycles(1);
    vertex_valid = 0;
    vertex_driven = 0;
    // hits that every region would match with the vertex at zero
    for (int count = 0; count < 16; count++) begin
      for (int lane = 0; lane < TILES; lane++) begin
        pad = (count * 4 + lane) % 64;
        hit_data[36 * lane +: 36] = make_hit(lane, pad, 120, 1000);
      end
      hit_valid = '1;
      core_cycles(1);
    end
    hit_valid = '0;
    core_cycles(2);
    matched_count = 0;
    cluster_tiles = '1;
    cluster_percent = 100;
    region_limit = WORKLOAD_REGIONS;
    traffic_clusters = 1;
    core_cycles(10);
    traffic_clusters = 0;
    core_cycles(1);
    cluster_valid = '0;
    if (matched_count == 0) fail("no cluster matched before the reset, so the empty-window check proves nothing");
    drain(200);
    // clusters stay offered through the reset and are taken in the first slot after it
    cluster_valid = '1;
    core_reset(16);
    matched_count = 0;
    for (int waited = 0; waited < 30 && cluster_valid != 0; waited++) begin
      core_cycles(1);
      for (int tile = 0; tile < TILES; tile++)
        if (cluster_taken[tile]) begin
          cluster_valid[tile] = 0;
          cluster_taken[tile] = 0;
        end
    end
    if (cluster_valid != 0) fail("clusters not taken after the core reset");
    if (matched_count != 0) fail("scoreboard expects a match after core reset");
    drain(200);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    int cut;
    // minimum lengths together from the start state
    start_up(16, 8, 2);
    tap_reset();
    check_idcode("after the first reset");
    load_workload_tables();
    set_cuts(24, 6);
    full_traffic();
    core_cycles(200);

    // core reset alone in mid-traffic, asserted while handshakes are high
    for (int waited = 0; waited < 50 && !(|(cluster_ready & cluster_valid) && |tag_valid); waited++) core_cycles(1);
    fork
      core_reset(16);
      begin
        core_cycles(3);
        read_expect(MATCH_CUT, 24, OKAY);
      end
    join
    core_cycles(200);

    // AXI reset alone in mid-traffic: cuts return to their reset values
    fork
      axi_reset(8);
      begin
        @(posedge axi_rst_n);
        #(quarter_ns);
        read_expect(FINAL_CUT, 4, OKAY);
      end
    join
    read_expect(MATCH_CUT, 16, OKAY);
    read_expect(CONTROL, 0, OKAY);
    core_cycles(100);
    set_cuts(24, 6);
    core_cycles(100);

    // TAP reset alone in mid-traffic
    tap_instruction(4'b1111);
    tap_port_reset(2);
    check_idcode("after trst_n alone");
    core_cycles(100);

    // all three together at minimum length in mid-traffic
    match_cut_next = 16;
    final_cut_next = 4;
    cuts_uncertain = 1;
    fork
      core_reset(16);
      begin
        @(posedge axi_clk);
        #(2 * quarter_ns);
        axi_rst_n = 0;
        axi_cycles(8);
        axi_rst_n = 1;
      end
      tap_port_reset(2);
    join
    core_cycles(SETTLE_CYCLES);
    match_cut = 16;
    final_cut = 4;
    cuts_uncertain = 0;
    check_idcode("after all resets together");
    read_expect(MATCH_CUT, 16, OKAY);
    core_cycles(200);

    // first slot after a core reset sees an empty window
    check_empty_window_after_core_reset();

    // handshakes high when an AXI reset asserts: a write response held by bready low
    match_cut_next = 30;
    final_cut_next = 4;
    cuts_uncertain = 1;
    axi_cycles(1);
    axi_awaddr = MATCH_CUT;
    axi_wdata = 32'd30;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 0;
    #(quarter_ns);
    for (int waited = 0; waited < 50 && !(axi_awready === 1'b1 && axi_wready === 1'b1); waited++) begin
      @(posedge axi_clk);
      #(2 * quarter_ns);
    end
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1) fail("awready and wready never high together");
    axi_rst_n = 0;
    #0.001;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0) fail("awready or wready high right after AXI reset asserts");
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_cycles(8);
    axi_rst_n = 1;
    core_cycles(SETTLE_CYCLES);
    match_cut = 16;
    cuts_uncertain = 0;
    read_expect(MATCH_CUT, 16, OKAY);

    // bvalid held, then the AXI reset
    cuts_uncertain = 1;
    match_cut_next = 16;
    final_cut_next = 7;
    axi_cycles(1);
    axi_awaddr = FINAL_CUT;
    axi_wdata = 32'd7;
    axi_awvalid = 1;
    axi_wvalid = 1;
    for (int waited = 0; waited < 50 && axi_bvalid !== 1'b1; waited++) begin
      @(posedge axi_clk);
      if (axi_awready === 1'b1) begin
        #(quarter_ns);
        axi_awvalid = 0;
        axi_wvalid = 0;
      end
      #(quarter_ns);
    end
    if (axi_bvalid !== 1'b1) fail("bvalid never rose");
    axi_rst_n = 0;
    #0.001;
    if (axi_bvalid !== 1'b0) fail("bvalid high right after AXI reset asserts");
    axi_cycles(8);
    axi_rst_n = 1;
    core_cycles(SETTLE_CYCLES);
    final_cut = 4;
    cuts_uncertain = 0;
    read_expect(FINAL_CUT, 4, OKAY);

    // rvalid held, then the AXI reset
    axi_cycles(1);
    axi_araddr = MATCH_CUT;
    axi_arvalid = 1;
    for (int waited = 0; waited < 50 && axi_rvalid !== 1'b1; waited++) begin
      @(posedge axi_clk);
      if (axi_arready === 1'b1) begin
        #(quarter_ns);
        axi_arvalid = 0;
      end
      #(quarter_ns);
    end
    if (axi_rvalid !== 1'b1) fail("rvalid never rose");
    axi_rst_n = 0;
    #0.001;
    if (axi_rvalid !== 1'b0) fail("rvalid high right after AXI reset asserts");
    axi_cycles(8);
    axi_rst_n = 1;
    core_cycles(SETTLE_CYCLES);
    read_expect(MATCH_CUT, 16, OKAY);

    // an access in the first AXI cycle after each reset
    cut = 40;
    axi_rst_n = 0;
    axi_cycles(8);
    axi_rst_n = 1;
    write_expect(MATCH_CUT, cut, 4'hF, OKAY);
    read_expect(MATCH_CUT, cut, OKAY);
    core_rst_n = 0;
    core_cycles(16);
    core_rst_n = 1;
    read_expect(MATCH_CUT, cut, OKAY);
    core_cycles(RESET_GUARD);
    match_cut = cut;
    final_cut = 4;

    drain(400);
    $display("resets: %0d clusters checked, %0d tagged", tag_count, tagged_count);
  endtask

  // resets in each cycle of a table transfer
  task automatic table_transfer(input bit write, input int column, input int word, input logic [31:0] value,
                                input int reset_cycle, input int which,
                                output logic [1:0] response, output logic [31:0] data, output bit answered);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = !write;
    answered = 0;
    response = 2'bxx;
    data = 'x;
    axi_cycles(1);
    if (write) begin
      axi_awaddr = table_address(column, word);
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_awvalid = 1;
      axi_wvalid = 1;
      axi_bready = 1;
    end else begin
      axi_araddr = table_address(column, word);
      axi_arvalid = 1;
      axi_rready = 1;
    end
    waited = 0;
    fork
      begin
        // the reset, half a core cycle after an AXI edge
        repeat (reset_cycle) @(posedge axi_clk);
        #(2 * quarter_ns);
        if (which != 1) core_rst_n = 0;
        if (which != 0) axi_rst_n = 0;
        repeat (16) @(posedge core_clk);
        #(quarter_ns);
        core_rst_n = 1;
        axi_rst_n = 1;
      end
      begin
        forever begin
          @(posedge axi_clk);
          if (which != 0 && axi_rst_n !== 1'b1) begin
            // the master is reset with the slave
            axi_awvalid = 0;
            axi_wvalid = 0;
            axi_arvalid = 0;
            axi_bready = 0;
            axi_rready = 0;
            break;
          end
          if (write) begin
            if (axi_awvalid && axi_awready === 1'b1) address_done = 1;
            if (axi_wvalid && axi_wready === 1'b1) data_done = 1;
            if (axi_bready && axi_bvalid === 1'b1) begin
              response = axi_bresp;
              answered = 1;
            end
          end else begin
            if (axi_arvalid && axi_arready === 1'b1) address_done = 1;
            if (axi_rready && axi_rvalid === 1'b1) begin
              response = axi_rresp;
              data = axi_rdata;
              answered = 1;
            end
          end
          #(quarter_ns);
          if (address_done) begin
            axi_awvalid = 0;
            axi_arvalid = 0;
          end
          if (data_done) axi_wvalid = 0;
          if (answered) begin
            axi_bready = 0;
            axi_rready = 0;
            break;
          end
          waited++;
          if (waited > 400) begin
            fail($sformatf("table transfer with a reset at AXI cycle %0d never answered", reset_cycle));
            break;
          end
        end
      end
    join
    core_cycles(SETTLE_CYCLES);
  endtask

  task automatic run_reset_transfer();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value;
    bit answered;
    int cut_off;
    start_up(32, 16, 3);
    load_workload_tables();
    set_load(1);
    cut_off = 0;

    // core reset in each cycle of a table write and of a table read
    for (int reset_cycle = 0; reset_cycle < 8; reset_cycle++) begin
      value = random32();
      table_transfer(1, 1, 20 + reset_cycle, value, reset_cycle, 0, response, data, answered);
      if (!answered) fail($sformatf("table write with a core reset at AXI cycle %0d got no response", reset_cycle));
      else if (response === OKAY) begin
        table_mirror[1][20 + reset_cycle] = value;
        table_known[1][20 + reset_cycle] = 1;
      end else if (response === SLVERR) begin
        cut_off++;
        table_known[1][20 + reset_cycle] = 0;
      end else fail($sformatf("table write with a core reset at AXI cycle %0d: response %b", reset_cycle, response));
      wait_status(1, 1, "LOAD_ACTIVE after core reset");
      if (table_known[1][20 + reset_cycle]) read_expect(table_address(1, 20 + reset_cycle), value, OKAY);
      else write_table(1, 20 + reset_cycle, value);

      table_transfer(0, 2, 3, 0, reset_cycle, 0, response, data, answered);
      if (!answered) fail($sformatf("table read with a core reset at AXI cycle %0d got no response", reset_cycle));
      else if (response === OKAY) begin
        if (data !== table_mirror[2][3]) fail($sformatf("table read with a core reset at AXI cycle %0d: %h, expected %h",
                                                        reset_cycle, data, table_mirror[2][3]));
      end else if (response === SLVERR) cut_off++;
      else fail($sformatf("table read with a core reset at AXI cycle %0d: response %b", reset_cycle, response));
      wait_status(1, 1, "LOAD_ACTIVE after core reset");
    end
    $display("reset_transfer: %0d of 16 table accesses cut off by a core reset with SLVERR", cut_off);
    if (cut_off == 0) fail("no core reset cut a table access off");

    // AXI reset, then both, in each cycle of a table write
    for (int which = 1; which <= 2; which++) begin
      for (int reset_cycle = 0; reset_cycle < 8; reset_cycle++) begin
        value = random32();
        cuts_uncertain = 1;
        match_cut_next = 16;
        final_cut_next = 4;
        table_transfer(1, 3, 40 + reset_cycle, value, reset_cycle, which, response, data, answered);
        match_cut = 16;
        final_cut = 4;
        cuts_uncertain = 0;
        if (answered && response !== OKAY && response !== SLVERR)
          fail($sformatf("table write with reset %0d at AXI cycle %0d: response %b", which, reset_cycle, response));
        read_expect(CONTROL, 0, OKAY);
        wait_status(1, 0, "LOAD_ACTIVE clear after AXI reset");
        read_expect(table_address(3, 40 + reset_cycle), 0, SLVERR);
        set_load(1);
        if (answered && response === OKAY) read_expect(table_address(3, 40 + reset_cycle), value, OKAY);
        write_table(3, 40 + reset_cycle, value);
      end
    end

    // lookups use the tables afterwards
    set_load(0);
    set_cuts(24, 6);
    full_traffic();
    core_cycles(400);
    drain(200);
    $display("reset_transfer: %0d clusters checked, %0d tagged", tag_count, tagged_count);
  endtask

  // BIST and TAP
  task automatic run_bist();
    logic [63:0] data;
    logic [63:0] status;
    longint started;
    longint finished;
    bit done;
    bit unused_bit;
    int release_delay [2];
    int axi_delay [2][2];
    longint run_update;
    longint since_run;
    start_up(32, 16, 3);
    tap_reset();
    check_idcode("after reset");
    tap_instruction(4'b0001);
    check_idcode("by instruction");
    tap_data_paused(32, 64'h0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %h through Pause-DR", data[31:0]));
    tap_instruction_paused(4'b1111);
    tap_data(4, 64'h5, data);
    if (data[3:0] !== 4'hA) fail($sformatf("BYPASS after an IR scan through Pause-IR shifted out %h", data[3:0]));
    tap_instruction_paused(4'b0001);
    tap_data_empty();
    check_idcode("after a DR scan with no shift");
    // the IR capture value above bits 1:0 is not specified, so IDCODE is loaded again
    tap_instruction_empty();
    tap_instruction(4'b0001);

    // BYPASS, by its code and by an unused one
    tap_instruction(4'b1111);
    tap_data(16, 64'hB36D, data);
    if (data[15:0] !== 16'h66DA) fail($sformatf("BYPASS shifted out %h, expected 66da", data[15:0]));
    tap_instruction(4'b0010);
    tap_data(8, 64'hA7, data);
    if (data[7:0] !== 8'h4E) fail($sformatf("unused instruction shifted out %h, expected 4e", data[7:0]));

    // SCAN_CTRL
    tap_instruction(4'b0101);
    tap_data(1, 64'h1, data);
    tap_data(1, 64'h0, data);
    if (data[0] !== 1'b1) fail("SCAN_CTRL did not read back test mode on");
    tap_data(1, 64'h0, data);
    if (data[0] !== 1'b0) fail("SCAN_CTRL did not read back test mode off");

    // test mode changes only in Update-DR of SCAN_CTRL, whatever the TAP does in between
    for (int gap = 0; gap < 4; gap++) begin
      tap_data(1, 64'h1, data);
      tap_idle(gap);
      tap_data(1, 64'h1, data);
      if (data[0] !== 1'b1) fail($sformatf("test mode on lost after %0d idle cycles", gap));
      tap_idle(gap + 1);
      tap_instruction(4'b1111);
      tap_data(2 + gap, 64'h0, data);
      tap_idle(gap);
      tap_instruction(4'b0101);
      tap_data(1, 64'h0, data);
      if (data[0] !== 1'b1) fail($sformatf("test mode on lost across BYPASS with %0d idle cycles", gap));
      tap_idle(gap + 1);
      tap_data(1, 64'h0, data);
      if (data[0] !== 1'b0) fail($sformatf("test mode off lost after %0d idle cycles", gap + 1));
    end
    core_cycles(8);

    // test mode bypasses the reset synchronizers, so cluster_ready returns sooner
    for (int mode = 1; mode >= 0; mode--) begin
      tap_instruction(4'b0101);
      tap_data(1, 64'(mode), data);
      core_cycles(8);
      @(posedge core_clk);
      #(2 * quarter_ns);
      core_rst_n = 0;
      core_cycles(16);
      core_rst_n = 1;
      release_delay[mode] = 0;
      while (cluster_ready === '0 && release_delay[mode] < 20) begin
        @(posedge core_clk);
        release_delay[mode]++;
      end
      core_cycles(RESET_GUARD);
    end
    $display("bist: cluster_ready back %0d edges after the core reset with test mode on, %0d with it off",
             release_delay[1], release_delay[0]);
    if (release_delay[1] >= release_delay[0]) fail("test mode did not bypass the core reset synchronizer");

    // the same in the AXI domain, for the AXI reset and for the core reset seen by the AXI port
    for (int mode = 1; mode >= 0; mode--) begin
      tap_instruction(4'b0101);
      tap_data(1, 64'(mode), data);
      core_cycles(8);
      for (int which = 0; which < 2; which++) begin
        axi_release_delay(which, axi_delay[mode][which]);
        core_cycles(RESET_GUARD);
      end
    end
    $display("bist: arready back %0d and %0d AXI edges after the AXI and core reset with test mode on, %0d and %0d with it off",
             axi_delay[1][0], axi_delay[1][1], axi_delay[0][0], axi_delay[0][1]);
    for (int which = 0; which < 2; which++)
      if (axi_delay[1][which] >= axi_delay[0][which])
        fail($sformatf("test mode did not bypass the %s reset synchronizer of the AXI domain", which ? "core" : "AXI"));

    // tables with known contents
    load_workload_tables();
    full_traffic();
    core_cycles(100);
    drain(200);

    // BIST through the TAP
    tap_instruction(4'b0100);
    for (int poll = 0; poll < 6; poll++) begin
      tap_idle(poll);
      tap_data(14, 64'h0, data);
      if (data[13:0] !== 14'h0) fail($sformatf("BIST status %b before any run", data[13:0]));
    end
    hit_mode = 2;
    tap_data(14, 64'h1, data);
    run_update = tap_update_cycle;
    started = cycle;
    wait_status(2, 2, "BIST_ACTIVE");
    no_clusters_expected = 1;
    hit_mode = 1;
    full_traffic();
    core_cycles(200);
    stop_hits();
    stop_clusters();
    hit_mode = 2;
    write_expect(CONTROL, 1, 4'hF, OKAY);
    read_expect(table_address(0, 0), 0, SLVERR);
    write_expect(table_address(0, 0), 32'h1, 4'hF, SLVERR);
    read_expect(calibration_address(0, 0, 0), 0, SLVERR);
    // done can not be seen before the run's 2,564 cycles, and is seen once they and
    // the synchronizers and the drain of the lookups have passed
    done = 0;
    for (int poll = 0; poll < 200 && !done; poll++) begin
      tap_data(14, 64'h1, status);
      done = status[13];
      since_run = tap_capture_cycle - run_update;
      if (done && since_run < 2564) fail($sformatf("BIST reads done %0d core cycles after the run bit rose", since_run));
      if (!done && since_run > 2564 + BIST_MARGIN) fail($sformatf("BIST not done %0d core cycles after the run bit rose", since_run));
      if (!done && status[12:0] !== 13'h0) fail($sformatf("BIST status %b before done", status[13:0]));
    end
    finished = cycle;
    no_clusters_expected = 0;
    if (!done) fail("BIST never done");
    else begin
      $display("bist: done after %0d core cycles, fail %b, fail_by_sram %b", finished - started, status[12], status[11:0]);
      if (status[12] !== 1'b0 || status[11:0] !== 12'h000) fail("BIST reports a failing SRAM");
      if (finished - started >= 50000) fail("BIST took 50,000 core cycles or more");
    end
    wait_status(3, 1, "LOAD_ACTIVE after BIST");
    for (int column = 0; column < COLUMNS; column++) begin
      read_expect(table_address(column, 0), 0, OKAY);
      read_expect(table_address(column, 255), 0, OKAY);
    end
    for (int lane = 0; lane < TILES; lane += 3) begin
      read_expect(calibration_address(lane, 17, 0), 0, OKAY);
      read_expect(calibration_address(lane, 200, 1), 0, OKAY);
    end

    // done stays set after the run bit falls, until a core reset or the next run
    for (int poll = 0; poll < 6; poll++) begin
      tap_idle(poll);
      tap_data(14, 64'h0, status);
      if (status[13:0] !== 14'h2000) fail($sformatf("BIST status %b after the run bit fell, expected done alone", status[13:0]));
    end

    // a core reset clears the status; the reset asserts just after a tck rising edge X
    // and the capture is at X+4, after two synchronizer stages and the status register
    tap_step(0, 0, unused_bit);
    fork
      begin
        #10;
        core_rst_n = 0;
        core_cycles(16);
        core_rst_n = 1;
        core_cycles(RESET_GUARD);
      end
      begin
        tap_step(0, 0, unused_bit);
        tap_data(14, 64'h0, status);
      end
    join
    if (status[13] !== 1'b0) fail("BIST reads done four tck edges after a core reset");
    tap_data(14, 64'h0, status);
    if (status[13:0] !== 14'h0) fail($sformatf("BIST status %b after a core reset", status[13:0]));

    // a second run, stopped by trst_n
    tap_data(14, 64'h0, data);
    tap_data(14, 64'h1, data);
    wait_status(2, 2, "BIST_ACTIVE on the second run");
    tap_port_reset(2);
    wait_status(2, 0, "BIST_ACTIVE clear after trst_n");
    wait_status(1, 1, "LOAD_ACTIVE after the stopped BIST");
    write_table(0, 0, 32'h0123_4567);
    read_expect(table_address(0, 0), 32'h0123_4567, OKAY);
    check_idcode("after trst_n stopped BIST");

    // tables reloaded, clusters run again
    hit_mode = 1;
    set_load(0);
    load_workload_tables();
    full_traffic();
    core_cycles(300);
    drain(200);
    $display("bist: %0d clusters checked", tag_count);
  endtask

  // vertex and cut changes with clusters in flight
  task automatic run_change();
    start_up(32, 16, 3);
    load_workload_tables();
    full_traffic();
    vertex_percent = 30;
    for (int change = 0; change < 12; change++) begin
      set_cut(MATCH_CUT, 4 + random_below(60));
      core_cycles(40 + random_below(40));
      set_cut(FINAL_CUT, random_below(20));
      core_cycles(40 + random_below(40));
    end
    drain(200);
    $display("change: %0d clusters checked, %0d tagged", tag_count, tagged_count);
  endtask

  // random traffic, resets and reloads
  task automatic rewrite_tables();
    bit hits_on;
    hits_on = traffic_hits;
    stop_hits();
    set_load(1);
    for (int count = 0; count < 4; count++) begin
      write_calibration(random_below(TILES), random_below((WORKLOAD_PADS + 3) / 4), random_calibration());
      write_table(random_below(COLUMNS), random_below(WORKLOAD_REGIONS), workload_table(random_below(WORKLOAD_REGIONS)));
    end
    set_load(0);
    traffic_hits = hits_on;
  endtask

  task automatic run_random();
    int event_kind;
    start_up(32, 16, 3);
    tap_reset();
    load_workload_tables();
    set_cuts(24, 6);
    full_traffic();
    for (int phase = 0; phase < 16; phase++) begin
      hit_percent = random_below(101);
      cluster_percent = random_below(101);
      vertex_percent = random_below(20);
      for (int column = 0; column < COLUMNS; column++) ready_mode[column] = random_below(4);
      core_cycles(150 + random_below(250));
      event_kind = random_below(7);
      case (event_kind)
        0: core_reset(16 + random_below(8));
        1: begin
          axi_reset(8 + random_below(4));
          set_cuts(4 + random_below(60), random_below(20));
        end
        2: set_cut(MATCH_CUT, 4 + random_below(60));
        3: set_cut(FINAL_CUT, random_below(20));
        4: rewrite_tables();
        5: begin
          tap_port_reset(2);
          check_idcode("after trst_n in random traffic");
        end
        default: ;
      endcase
    end
    drain(400);
    $display("random: %0d clusters checked, %0d tagged", tag_count, tagged_count);
  endtask

  // lane enable
  function automatic int pad_low_of(input int tile, input int region);
    return int'(table_mirror[tile % COLUMNS][region][31:22]);
  endfunction

  function automatic int pad_high_of(input int tile, input int region);
    return int'(table_mirror[tile % COLUMNS][region][21:12]);
  endfunction

  // the edge E of the next LANE_ENABLE write after the one whose handshake was 'previous'
  task automatic wait_effect(input longint previous, output longint start);
    for (int waited = 0; waited < 100 && lane_write_edge == previous; waited++) core_cycles(1);
    while (cycle < lane_write_edge + WRITE_EFFECT) core_cycles(1);
    start = lane_write_edge + WRITE_EFFECT;
  endtask

  // a LANE_ENABLE write with its handshake at a chosen AXI edge: the ready outputs rise one
  // AXI cycle after the valids are seen, so the valids go out four core edges before it
  task automatic lane_write_at(input logic [7:0] value, input longint handshake);
    longint previous;
    int waited;
    if (handshake - 4 < cycle || (handshake % 2) != axi_parity)
      fail($sformatf("LANE_ENABLE write asked for at edge %0d from edge %0d", handshake, cycle));
    while (cycle < handshake - 4) core_cycles(1);
    previous = lane_write_edge;
    axi_awaddr = LANE_ENABLE;
    axi_wdata = 32'(value);
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    for (waited = 0; waited < 40 && lane_write_edge == previous; waited++) core_cycles(1);
    axi_awvalid = 0;
    axi_wvalid = 0;
    if (lane_write_edge != handshake)
      fail($sformatf("LANE_ENABLE write handshake at edge %0d, expected %0d from valids at edge %0d",
                     lane_write_edge, handshake, handshake - 4));
    axi_bready = 1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_bvalid === 1'b1) break;
      waited++;
      if (waited > 50) break;
    end
    if (axi_bvalid !== 1'b1 || axi_bresp !== OKAY)
      fail($sformatf("LANE_ENABLE write of %h at edge %0d: bvalid %b, response %b", value, handshake, axi_bvalid, axi_bresp));
    #(quarter_ns);
    axi_bready = 0;
  endtask

  // the next AXI edge at least 'ahead' core edges from now
  function automatic longint axi_edge_after(input int ahead);
    longint edge_number;
    edge_number = cycle + ahead;
    if (edge_number % 2 != axi_parity) edge_number++;
    return edge_number;
  endfunction

  // the first cluster of a tile accepted after the watched edge, as the scoreboard expects it
  task automatic check_watch(input int tile, input int pad, input int count, input int difference, input string what);
    for (int waited = 0; waited < 40 && !watch_done[tile]; waited++) core_cycles(1);
    if (!watch_done[tile]) fail($sformatf("tile %0d took no cluster after edge %0d (%s)", tile, watch_after[tile], what));
    else if (watch_word[tile][63:62] != 2'b11 || watch_word[tile][22:13] != 10'(pad) || watch_word[tile][12:7] != 6'(count)
             || watch_word[tile][34:23] != 12'(difference))
      fail($sformatf("tile %0d cluster of edge %0d is expected as %h, not seeded at pad %0d with %0d hits and D %0d (%s)",
                     tile, watch_edge[tile], watch_word[tile], pad, count, difference, what));
    watch_after[tile] = -1;
  endtask

  // after a core reset a tile's cluster_ready must rise with that of a tile in the same slots
  task automatic same_return(input int tile, input int mate);
    longint first [2];
    @(posedge core_rst_n);
    first[0] = -1;
    first[1] = -1;
    for (int waited = 0; waited < 40 && (first[0] < 0 || first[1] < 0); waited++) begin
      core_cycles(1);
      if (first[0] < 0 && cluster_ready[tile] === 1'b1) first[0] = cycle;
      if (first[1] < 0 && cluster_ready[mate] === 1'b1) first[1] = cycle;
    end
    if (first[0] < 0 || first[0] != first[1])
      fail($sformatf("after the core reset cluster_ready[%0d] rose after edge %0d, cluster_ready[%0d] after edge %0d",
                     tile, first[0], mate, first[1]));
  endtask

  task automatic reload_tables();
    for (int lane = 0; lane < TILES; lane++)
      for (int word = 0; word < 256; word++)
        if (calibration_known[lane][word]) write_calibration(lane, word, calibration_mirror[lane][word]);
    for (int column = 0; column < COLUMNS; column++)
      for (int word = 0; word < 256; word++)
        if (table_known[column][word]) write_table(column, word, table_mirror[column][word]);
  endtask

  // every tile on a region of its own, and every lane's hits on that region's pads
  task automatic own_regions();
    for (int tile = 0; tile < TILES; tile++) begin
      cluster_region[tile] = tile;
      hit_region[tile] = tile;
    end
  endtask

  // LANE_ENABLE, restoring every lane; clusters accepted up to its E stay unmatched where asked
  task automatic enable_all();
    write_expect(LANE_ENABLE, 32'hFF, 4'hF, OKAY);
    for (int tile = 0; tile < TILES; tile++)
      if (unmatched_until[tile] == NEVER) unmatched_until[tile] = lane_write_edge + WRITE_EFFECT;
  endtask

  task automatic run_lane_register();
    start_up(32, 16, 3);
    tap_reset();

    // reset value, read-back, reserved bits
    read_expect(LANE_ENABLE, 32'hFF, OKAY);
    write_expect(LANE_ENABLE, 32'hFFFFFF5A, 4'hF, OKAY);
    read_expect(LANE_ENABLE, 32'h5A, OKAY);
    read_expect(LANE_ENABLE | 18'h3, 32'h5A, OKAY);
    for (int lane = 0; lane < TILES; lane++) begin
      write_expect(LANE_ENABLE, 32'h1 << lane, 4'hF, OKAY);
      read_expect(LANE_ENABLE, 32'h1 << lane, OKAY);
    end
    write_expect(LANE_ENABLE, 32'h0000_0100, 4'hF, OKAY);
    read_expect(LANE_ENABLE, 32'h0, OKAY);
    write_expect(LANE_ENABLE, 32'h3C, 4'hF, OKAY);

    // strobes
    write_expect(LANE_ENABLE, 32'hFF, 4'h7, SLVERR);
    write_expect(LANE_ENABLE, 32'hFF, 4'hE, SLVERR);
    write_expect(LANE_ENABLE, 32'hFF, 4'h1, SLVERR);
    write_expect(LANE_ENABLE, 32'hFF, 4'h0, SLVERR);
    read_expect(LANE_ENABLE, 32'h3C, OKAY);

    // the rest of the register page stays unmapped
    write_expect(18'h00014, 32'h0, 4'hF, DECERR);
    read_expect(18'h00014, 0, DECERR);
    write_expect(18'h00018, 32'h0, 4'hF, DECERR);
    read_expect(18'h0001C, 0, DECERR);
    write_expect(18'h0FFFC, 32'h0, 4'hF, DECERR);
    read_expect(18'h0FFFC, 0, DECERR);
    read_expect(LANE_ENABLE, 32'h3C, OKAY);
    read_expect(MATCH_CUT, 16, OKAY);
    read_expect(FINAL_CUT, 4, OKAY);
    read_expect(CONTROL, 0, OKAY);

    // a register access, so LOAD does not refuse it
    set_load(1);
    write_expect(LANE_ENABLE, 32'hC3, 4'hF, OKAY);
    read_expect(LANE_ENABLE, 32'hC3, OKAY);
    set_load(0);

    // the first access after each reset
    axi_rst_n = 0;
    axi_cycles(8);
    axi_rst_n = 1;
    read_expect(LANE_ENABLE, 32'hFF, OKAY);
    write_expect(LANE_ENABLE, 32'hA5, 4'hF, OKAY);
    core_rst_n = 0;
    core_cycles(16);
    core_rst_n = 1;
    read_expect(LANE_ENABLE, 32'hA5, OKAY);
    core_cycles(RESET_GUARD);
    tap_port_reset(2);
    read_expect(LANE_ENABLE, 32'hA5, OKAY);
    check_idcode("after trst_n with lanes disabled");

    // write and read presented together: the read returns the old or the new value
    for (int trial = 0; trial < 4; trial++) begin
      logic [1:0] response;
      logic [1:0] read_response;
      logic [31:0] data;
      logic [7:0] held;
      logic [7:0] value;
      held = lane_enable_held;
      value = 8'(random32());
      fork
        axi_write(LANE_ENABLE, 32'(value), 4'hF, response);
        axi_read(LANE_ENABLE, data, read_response);
      join
      if (response !== OKAY || read_response !== OKAY) fail("LANE_ENABLE write and read together not OKAY");
      else if (data !== 32'(held) && data !== 32'(value))
        fail($sformatf("LANE_ENABLE read beside a write of %h returned %h, held %h before", value, data, held));
      read_expect(LANE_ENABLE, 32'(value), OKAY);
    end
    write_expect(LANE_ENABLE, 32'hFF, 4'hF, OKAY);
    core_cycles(30);
    $display("lane_register: LANE_ENABLE reset value, read-back, strobes, neighbours and resets checked");
  endtask

  // one lane disabled in mid-traffic with a full window of hits on its tile's cluster region,
  // then enabled again; at_start tells whether the tile's last cluster before the flush came at E
  task automatic disable_lane_case(input int lane, output bit at_start);
    int region;
    int pad_low;
    int pad_high;
    longint previous;
    longint handshake;
    longint start;
    longint counts [TILES];
    longint matched_before;
    expect_record last;
    at_start = 0;
    region = random_below(WORKLOAD_REGIONS);
    pad_low = pad_low_of(lane, region);
    pad_high = pad_high_of(lane, region);
    cluster_region[lane] = region;
    hit_lanes[lane] = 0;
    hit_valid[lane] = 1;
    for (int count = 0; count < window_depth + 8; count++) begin
      hit_data[36 * lane +: 36] = random_region_hit(lane, region, pad_high - 2);
      core_cycles(1);
    end

    // disabled: the hit of E-1 is the only one at difference 0 and alone on its pads, so a
    // cluster at E keeps it as a group of one
    previous = lane_write_edge;
    handshake = -1;
    start = -1;
    fork
      write_expect(LANE_ENABLE, 32'(~(8'h01 << lane)), 4'hF, OKAY);
      begin
        for (int waited = 0; waited < 200 && (start < 0 || cycle < start + 30); waited++) begin
          if (handshake < 0 && lane_write_edge != previous) handshake = lane_write_edge;
          // driven now, presented at edge cycle+1
          if (handshake >= 0 && cycle + 1 == handshake + WRITE_EFFECT - 1)
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_high, 0, 16383);
          else if (handshake >= 0 && cycle + 1 == handshake + WRITE_EFFECT)
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_low, 0, 16383);
          else
            hit_data[36 * lane +: 36] = random_region_hit(lane, region, pad_high - 2);
          if (handshake >= 0 && cycle == handshake + WRITE_EFFECT) begin
            start = cycle;
            for (int tile = 0; tile < TILES; tile++) counts[tile] = accepted_count[tile];
            unmatched_from[lane] = start + 1;
            unmatched_until[lane] = NEVER;
            if (expected[lane].size() == 0) fail($sformatf("tile %0d has no cluster in flight at E (edge %0d)", lane, start));
            else begin
              last = expected[lane][expected[lane].size() - 1];
              if (last.accepted == start) begin
                at_start = 1;
                if (last.word[63:62] != 2'b11 || last.word[22:13] != 10'(pad_high) || last.word[12:7] != 6'd1
                    || last.word[34:23] != 12'd0)
                  fail($sformatf("lane %0d: the cluster of E (edge %0d) is expected as %h, not as the hit of E-1 at pad %0d alone",
                                 lane, start, last.word, pad_high));
              end else if (last.accepted != start - 1)
                fail($sformatf("tile %0d took its last cluster before the flush at edge %0d, expected E-1 or E (%0d)",
                               lane, last.accepted, start));
            end
          end
          core_cycles(1);
        end
      end
    join
    if (start < 0) begin
      fail($sformatf("lane %0d: no LANE_ENABLE handshake seen", lane));
      return;
    end

    // the other streams at full rate, and this tile back in its first slot from E+22
    for (int tile = 0; tile < TILES; tile++)
      if (accepted_count[tile] - counts[tile] != (tile == lane ? 4 : 15))
        fail($sformatf("lane %0d disabled at edge %0d: tile %0d took %0d clusters in the next 30 edges, expected %0d",
                       lane, start, tile, accepted_count[tile] - counts[tile], tile == lane ? 4 : 15));
    if (window[lane].size() != 0) fail($sformatf("bench: tile %0d window holds %0d hits after its flush", lane, window[lane].size()));

    // enabled again: the hit of E-1 is dropped and the hit of E is the window's only one
    previous = lane_write_edge;
    handshake = -1;
    start = -1;
    fork
      write_expect(LANE_ENABLE, 32'hFF, 4'hF, OKAY);
      begin
        for (int waited = 0; waited < 200 && (start < 0 || cycle < start + 4); waited++) begin
          if (handshake < 0 && lane_write_edge != previous) handshake = lane_write_edge;
          hit_valid[lane] = handshake < 0 || cycle + 1 == handshake + WRITE_EFFECT - 1 || cycle + 1 == handshake + WRITE_EFFECT;
          if (handshake < 0)
            hit_data[36 * lane +: 36] = random_region_hit(lane, region);
          else if (cycle + 1 == handshake + WRITE_EFFECT - 1)
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_low, 0, 16383);
          else
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_high, 1, 16383);
          if (handshake >= 0 && cycle == handshake + WRITE_EFFECT) begin
            start = cycle;
            unmatched_until[lane] = start;
            watch_after[lane] = start;
            watch_done[lane] = 0;
          end
          core_cycles(1);
        end
      end
    join
    check_watch(lane, pad_high, 1, 1, $sformatf("lane %0d enabled at edge %0d", lane, start));

    // hits fill the window again
    matched_before = matched_by_tile[lane];
    hit_valid[lane] = 1;
    for (int count = 0; count < 24; count++) begin
      hit_data[36 * lane +: 36] = random_region_hit(lane, region);
      core_cycles(1);
    end
    if (matched_by_tile[lane] == matched_before) fail($sformatf("tile %0d matched nothing after lane %0d was enabled again", lane, lane));
    hit_lanes[lane] = 1;
    cluster_region[lane] = -1;
  endtask

  // a core reset that moves the slots to the other parity of AXI edges
  task automatic flip_slots();
    int phase;
    for (int attempt = 0; attempt < 3; attempt++) begin
      phase = slot_parity ^ axi_parity;
      core_reset(16 + attempt);
      vertex_driven = 0;
      core_cycles(8);
      if (slot_parity >= 0 && (slot_parity ^ axi_parity) != phase) return;
    end
    fail("the slots kept their parity to the AXI edges through three core resets");
  endtask

  task automatic run_lane_disable();
    int at_start [TILES];
    bit last_at_start;
    start_up(32, 16, 3);
    load_workload_tables();
    set_cuts(24, 6);
    full_traffic();
    vertex_percent = 2;
    core_cycles(200);
    vertex_percent = 0;
    ready_rule = 1;
    exact_latency = 1;
    for (int lane = 0; lane < TILES; lane++) at_start[lane] = 0;

    // the flush starts at a non-AXI edge, so each phase of the slots gives half the tiles a last cluster at E
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) flip_slots();
      for (int lane = 0; lane < TILES; lane++) begin
        disable_lane_case(lane, last_at_start);
        at_start[lane] += int'(last_at_start);
      end
    end
    for (int lane = 0; lane < TILES; lane++)
      if (at_start[lane] != 1)
        fail($sformatf("tile %0d took a cluster at E in %0d of the two slot phases, expected one", lane, at_start[lane]));
    drain(200);
    $display("lane_disable: each lane disabled and enabled in both slot phases, %0d clusters checked, %0d tagged",
             tag_count, tagged_count);
  endtask

  // lane off, then (other >= 0) lane and other off 'gap' edges later, or as soon as the next
  // write can follow with gap 0, restarting the flush; lane on again inside the flush. Hits of
  // lane reach its tile from the enable on, and only those of F+19 and later outlive the
  // tile's reset (F the last disable): here two on one pad at +2 and +4 after hits at 0 on another.
  task automatic flush_with_enable(input int lane, input int other, input int gap);
    int region;
    int pad_low;
    int pad_high;
    longint first;
    longint last;
    longint enabled;
    logic [7:0] value;
    region = cluster_region[lane];
    pad_low = pad_low_of(lane, region);
    pad_high = pad_high_of(lane, region);
    hit_lanes[lane] = 0;
    hit_valid[lane] = 1;
    first = -1;
    last = -1;
    enabled = -1;
    fork
      begin
        value = 8'hFF & ~(8'h01 << lane);
        write_expect(LANE_ENABLE, 32'(value), 4'hF, OKAY);
        first = lane_write_edge + WRITE_EFFECT;
        unmatched_from[lane] = first + 1;
        unmatched_until[lane] = NEVER;
        if (other >= 0) begin
          value &= ~(8'h01 << other);
          if (gap > 0) lane_write_at(value, lane_write_edge + gap);
          else write_expect(LANE_ENABLE, 32'(value), 4'hF, OKAY);
          last = lane_write_edge + WRITE_EFFECT;
          unmatched_from[other] = last + 1;
          unmatched_until[other] = NEVER;
        end else last = first;
        value |= 8'h01 << lane;
        write_expect(LANE_ENABLE, 32'(value), 4'hF, OKAY);
        enabled = lane_write_edge + WRITE_EFFECT;
        unmatched_until[lane] = last + FLUSH_RESET_FIRST + 1;
        watch_after[lane] = last + FLUSH_RESET_FIRST + 1;
        watch_done[lane] = 0;
      end
      begin
        for (int waited = 0; waited < 300 && !(enabled >= 0 && cycle >= last + FLUSH_RESET_FIRST + 1); waited++) begin
          if (enabled >= 0 && cycle + 1 == last + FLUSH_RESET_FIRST)
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_high, 2, 8000);
          else if (enabled >= 0 && cycle + 1 == last + FLUSH_RESET_FIRST + 1)
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_high, 4, 8000);
          else
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_low, 0, 8000);
          core_cycles(1);
        end
        hit_valid[lane] = 0;
      end
    join
    $display("lane_flush: lane %0d off at edge %0d, %s at edge %0d, lane %0d on at edge %0d", lane, first,
             other >= 0 ? $sformatf("lanes %0d and %0d off", lane, other) : "no restart", last, lane, enabled);
    if (enabled < 0 || enabled > last + FLUSH_RESET_FIRST - 3)
      fail($sformatf("lane %0d enabled at edge %0d, not inside the flush of edge %0d", lane, enabled, last));
    if (other >= 0 && gap > 0 && last != first + gap)
      fail($sformatf("the restart came at edge %0d, %0d edges after the first disable, expected %0d", last, last - first, gap));
    check_watch(lane, pad_high, 2, 3, $sformatf("lane %0d enabled during the flush of edge %0d", lane, last));
    hit_lanes[lane] = 1;
    enable_all();
    core_cycles(window_depth + 10);
  endtask

  task automatic run_lane_flush();
    longint start;
    longint previous;
    longint resumed;
    longint counts [TILES];
    longint matched_before [TILES];
    logic [63:0] status;
    logic [63:0] data;
    bit done;
    start_up(32, 16, 3);
    tap_reset();
    load_workload_tables();
    set_cuts(24, 6);
    full_traffic();
    vertex_percent = 2;
    core_cycles(150);
    vertex_percent = 0;
    own_regions();
    ready_rule = 1;
    exact_latency = 1;
    core_cycles(window_depth + 10);

    // lanes 0, 2, 5 and 7 by one write flush together
    previous = lane_write_edge;
    fork
      write_expect(LANE_ENABLE, 32'h5A, 4'hF, OKAY);
      begin
        wait_effect(previous, start);
        for (int tile = 0; tile < TILES; tile++) counts[tile] = accepted_count[tile];
      end
    join
    for (int tile = 0; tile < TILES; tile++)
      if (!(8'h5A >> tile & 1)) begin
        unmatched_from[tile] = start + 1;
        unmatched_until[tile] = NEVER;
      end
    while (cycle < start + 40) core_cycles(1);
    for (int tile = 0; tile < TILES; tile++)
      if (accepted_count[tile] - counts[tile] != (8'h5A >> tile & 1 ? 20 : 9))
        fail($sformatf("lanes 0, 2, 5 and 7 off at edge %0d: tile %0d took %0d clusters in the next 40 edges", start, tile,
                       accepted_count[tile] - counts[tile]));
    for (int tile = 0; tile < TILES; tile++) matched_before[tile] = matched_by_tile[tile];
    enable_all();
    core_cycles(window_depth + 20);
    for (int tile = 0; tile < TILES; tile++)
      if (matched_by_tile[tile] == matched_before[tile]) fail($sformatf("tile %0d matched nothing after the lanes were enabled", tile));

    // a second disable before the first flush's tile reset, and one just after it began
    flush_with_enable(1, 6, 0);
    flush_with_enable(3, 4, 20);

    // enabled inside its own flush
    flush_with_enable(5, -1, 0);

    // tag stream 0 stopped from before E to E+40: tile 0 keeps no free credit at E+22, so its
    // cluster_ready rises only in the first slot after tag_ready returns a credit
    ready_mode[0] = 4;
    previous = lane_write_edge;
    fork
      write_expect(LANE_ENABLE, 32'hFE, 4'hF, OKAY);
      begin
        wait_effect(previous, start);
        unmatched_from[0] = start + 1;
        unmatched_until[0] = NEVER;
        while (cycle < start + 40) core_cycles(1);
        if (expected[0].size() != CREDITS) fail($sformatf("tile 0 holds %0d credits with its stream stopped", expected[0].size()));
        ready_mode[0] = 0;
      end
    join
    core_cycles(60);
    enable_all();
    core_cycles(window_depth + 10);

    // disabled while LOAD holds the SRAMs and LOAD cleared at once: the flush runs on after it
    ready_rule = 0;
    stop_hits();
    hit_mode = 2;
    write_expect(CONTROL, 1, 4'hF, OKAY);
    wait_status(1, 1, "LOAD_ACTIVE");
    hit_mode = 1;
    no_clusters_expected = 1;
    traffic_hits = 1;
    write_expect(LANE_ENABLE, 32'hFB, 4'hF, OKAY);
    start = lane_write_edge + WRITE_EFFECT;
    unmatched_from[2] = start + 1;
    unmatched_until[2] = NEVER;
    stop_hits();
    no_clusters_expected = 0;
    hit_mode = 2;
    write_expect(CONTROL, 0, 4'hF, OKAY);
    resumed = -1;
    for (int waited = 0; waited < 60 && resumed < 0; waited++) begin
      core_cycles(1);
      if ((cluster_ready & 8'hFB) != 0) resumed = cycle;
    end
    $display("lane_flush: lane 2 off at edge %0d under LOAD, the other tiles ready again after edge %0d (E+%0d)",
             start, resumed, resumed - start);
    read_expect(LANE_ENABLE, 32'hFB, OKAY);
    wait_status(1, 0, "LOAD_ACTIVE clear");
    core_cycles(SETTLE_CYCLES);
    hit_mode = 0;
    traffic_hits = 1;
    ready_rule = 1;
    while (cycle < start + 60) core_cycles(1);
    enable_all();
    core_cycles(window_depth + 10);

    // BIST with lane 4 disabled while it runs: the flush clears tile 4, BIST passes
    drain(200);
    tap_instruction(4'b0100);
    hit_mode = 2;
    tap_data(14, 64'h1, data);
    wait_status(2, 2, "BIST_ACTIVE");
    no_clusters_expected = 1;
    hit_mode = 1;
    full_traffic();
    vertex_percent = 0;
    write_expect(LANE_ENABLE, 32'hEF, 4'hF, OKAY);
    start = lane_write_edge + WRITE_EFFECT;
    unmatched_from[4] = start + 1;
    unmatched_until[4] = NEVER;
    read_expect(LANE_ENABLE, 32'hEF, OKAY);
    write_expect(LANE_ENABLE, 32'h0, 4'h3, SLVERR);
    read_expect(LANE_ENABLE, 32'hEF, OKAY);
    core_cycles(40);
    stop_hits();
    stop_clusters();
    hit_mode = 2;
    write_expect(CONTROL, 1, 4'hF, OKAY);
    done = 0;
    for (int poll = 0; poll < 200 && !done; poll++) begin
      tap_data(14, 64'h1, status);
      done = status[13];
    end
    if (!done) fail("BIST never done with lane 4 disabled");
    else if (status[12] !== 1'b0 || status[11:0] !== 12'h000) fail($sformatf("BIST status %b with lane 4 disabled", status[13:0]));
    no_clusters_expected = 0;
    wait_status(3, 1, "LOAD_ACTIVE after BIST");
    hit_mode = 1;
    reload_tables();
    set_load(0);
    full_traffic();
    vertex_percent = 0;
    ready_rule = 1;
    core_cycles(100);
    enable_all();
    core_cycles(100);
    drain(200);
    $display("lane_flush: %0d clusters checked, %0d tagged", tag_count, tagged_count);
  endtask

  task automatic run_lane_resets();
    longint counts [TILES];
    int region;
    int pad_low;
    int pad_high;
    longint enabled;
    longint handshake;
    longint start;
    longint matched_before;
    logic [7:0] value;
    int lane;
    start_up(32, 16, 3);
    tap_reset();
    load_workload_tables();
    // the cuts stay at their reset values, so an AXI reset leaves them unchanged
    full_traffic();
    vertex_percent = 2;
    core_cycles(150);
    vertex_percent = 0;
    own_regions();
    ready_rule = 1;
    exact_latency = 1;
    core_cycles(window_depth + 10);

    // AXI reset alone in mid-traffic with lanes 2 and 5 disabled: the register is 0xFF from the
    // reset's first AXI edge, so a hit there is dropped and one at the next edge accepted
    write_expect(LANE_ENABLE, 32'hDB, 4'hF, OKAY);
    start = lane_write_edge + WRITE_EFFECT;
    unmatched_from[2] = start + 1;
    unmatched_from[5] = start + 1;
    unmatched_until[2] = NEVER;
    unmatched_until[5] = NEVER;
    while (cycle < start + 30) core_cycles(1);
    region = cluster_region[2];
    pad_low = pad_low_of(2, region);
    pad_high = pad_high_of(2, region);
    matched_before = matched_by_tile[5];
    hit_lanes[2] = 0;
    hit_valid[2] = 1;
    enabled = -1;
    fork
      axi_reset(8);
      begin
        @(posedge axi_rst_n);
        #(quarter_ns);
        read_expect(LANE_ENABLE, 32'hFF, OKAY);
      end
      begin
        // the reset asserts half a core cycle after an AXI edge, two core edges before the next one
        for (int waited = 0; waited < 100 && (enabled < 0 || cycle < enabled + 1); waited++) begin
          if (enabled < 0 && axi_rst_n === 1'b0) enabled = cycle + 1;
          if (enabled < 0) hit_data[36 * 2 +: 36] = random_region_hit(2, region);
          else if (cycle + 1 == enabled) hit_data[36 * 2 +: 36] = region_hit(2, region, pad_low, 0, 16383);
          else hit_data[36 * 2 +: 36] = region_hit(2, region, pad_high, 1, 16383);
          core_cycles(1);
        end
        hit_valid[2] = 0;
        unmatched_until[2] = enabled + 1;
        unmatched_until[5] = enabled + 1;
        watch_after[2] = enabled + 1;
        watch_done[2] = 0;
      end
    join
    check_watch(2, pad_high, 1, 1, $sformatf("AXI reset with its first AXI edge at %0d", enabled));
    hit_lanes[2] = 1;
    core_cycles(window_depth + 10);
    if (matched_by_tile[5] == matched_before) fail("tile 5 matched nothing after the AXI reset enabled lane 5");

    // AXI reset during a flush: lane 3 takes hits again from the reset, the flush runs on
    region = cluster_region[3];
    pad_low = pad_low_of(3, region);
    pad_high = pad_high_of(3, region);
    hit_lanes[3] = 0;
    hit_valid[3] = 1;
    start = -1;
    fork
      begin
        write_expect(LANE_ENABLE, 32'hF7, 4'hF, OKAY);
        start = lane_write_edge + WRITE_EFFECT;
        unmatched_from[3] = start + 1;
        unmatched_until[3] = start + FLUSH_RESET_FIRST + 1;
        watch_after[3] = start + FLUSH_RESET_FIRST + 1;
        watch_done[3] = 0;
      end
      begin
        for (int waited = 0; waited < 100 && (start < 0 || cycle < start); waited++) core_cycles(1);
        fork
          axi_reset(8);
          begin
            @(posedge axi_rst_n);
            #(quarter_ns);
            read_expect(LANE_ENABLE, 32'hFF, OKAY);
          end
        join
      end
      begin
        for (int waited = 0; waited < 200 && !(start >= 0 && cycle >= start + FLUSH_RESET_FIRST + 1); waited++) begin
          if (start >= 0 && cycle + 1 == start + FLUSH_RESET_FIRST)
            hit_data[36 * 3 +: 36] = region_hit(3, region, pad_high, 2, 8000);
          else if (start >= 0 && cycle + 1 == start + FLUSH_RESET_FIRST + 1)
            hit_data[36 * 3 +: 36] = region_hit(3, region, pad_high, 4, 8000);
          else
            hit_data[36 * 3 +: 36] = region_hit(3, region, pad_low, 0, 8000);
          core_cycles(1);
        end
        hit_valid[3] = 0;
      end
    join
    check_watch(3, pad_high, 2, 3, $sformatf("AXI reset during the flush of edge %0d", start));
    hit_lanes[3] = 1;
    core_cycles(window_depth + 10);

    // core reset alone in mid-traffic with lane 6 disabled: no flush starts after it
    write_expect(LANE_ENABLE, 32'hBF, 4'hF, OKAY);
    start = lane_write_edge + WRITE_EFFECT;
    unmatched_from[6] = start + 1;
    unmatched_until[6] = NEVER;
    while (cycle < start + 30) core_cycles(1);
    for (int waited = 0; waited < 50 && !(|(cluster_ready & cluster_valid) && |tag_valid); waited++) core_cycles(1);
    fork
      core_reset(16);
      begin
        @(posedge core_rst_n);
        #(quarter_ns);
        read_expect(LANE_ENABLE, 32'hBF, OKAY);
      end
      same_return(6, 7);
    join
    vertex_driven = 0;
    core_cycles(window_depth + 10);
    enable_all();
    core_cycles(window_depth + 10);

    // core reset in each cycle from the handshake of a disable to the first edges of its flush
    for (int offset = 0; offset < 6; offset++) begin
      lane = offset;
      value = 8'hFF & ~(8'h01 << lane);
      handshake = axi_edge_after(8);
      unmatched_from[lane] = handshake + 16;
      unmatched_until[lane] = NEVER;
      fork
        lane_write_at(value, handshake);
        begin
          while (cycle < handshake + offset - 1) core_cycles(1);
          fork
            core_reset(16);
            begin
              @(posedge core_rst_n);
              #(quarter_ns);
              read_expect(LANE_ENABLE, 32'(value), OKAY);
            end
            same_return(lane, lane ^ 1);
          join
        end
      join
      vertex_driven = 0;
      core_cycles(window_depth + 10);
      enable_all();
      core_cycles(window_depth + 10);
    end

    // TAP reset during a flush
    write_expect(LANE_ENABLE, 32'h7F, 4'hF, OKAY);
    start = lane_write_edge + WRITE_EFFECT;
    unmatched_from[7] = start + 1;
    unmatched_until[7] = NEVER;
    trst_n = 0;
    repeat (2) @(posedge tck);
    #5;
    trst_n = 1;
    tap_idle(1);
    check_idcode("after trst_n during a flush");
    read_expect(LANE_ENABLE, 32'h7F, OKAY);
    enable_all();
    core_cycles(window_depth + 10);

    // AXI and core reset together at their minimum lengths during a flush of lanes 0 and 4
    write_expect(LANE_ENABLE, 32'hEE, 4'hF, OKAY);
    start = lane_write_edge + WRITE_EFFECT;
    unmatched_from[0] = start + 1;
    unmatched_from[4] = start + 1;
    unmatched_until[0] = NEVER;
    unmatched_until[4] = NEVER;
    fork
      core_reset(16);
      begin
        @(posedge axi_clk);
        #(2 * quarter_ns);
        axi_rst_n = 0;
        axi_cycles(8);
        axi_rst_n = 1;
      end
      begin
        @(posedge axi_rst_n);
        #(quarter_ns);
        read_expect(LANE_ENABLE, 32'hFF, OKAY);
      end
      same_return(0, 3);
      same_return(4, 7);
      begin
        @(posedge core_rst_n);
        unmatched_until[0] = cycle;
        unmatched_until[4] = cycle;
      end
    join
    vertex_driven = 0;
    for (int tile = 0; tile < TILES; tile++) counts[tile] = matched_by_tile[tile];
    core_cycles(window_depth + 40);
    for (int tile = 0; tile < TILES; tile++)
      if (matched_by_tile[tile] == counts[tile]) fail($sformatf("tile %0d matched nothing after the AXI and core reset", tile));
    drain(200);
    $display("lane_resets: %0d clusters checked, %0d tagged", tag_count, tagged_count);
  endtask

  // the workload with one lane disabled
  task automatic run_lane_rate();
    int lane;
    longint start;
    real hits_per_cycle;
    real tags_per_cycle;
    start_up(32, 16, 3);
    load_workload_tables();
    set_cuts(24, 6);
    exact_latency = 1;
    ready_rule = 1;
    full_traffic();
    vertex_percent = 2;
    core_cycles(300);
    lane = random_below(TILES);
    write_expect(LANE_ENABLE, 32'(~(8'h01 << lane)), 4'hF, OKAY);
    start = lane_write_edge + WRITE_EFFECT;
    unmatched_from[lane] = start + 1;
    unmatched_until[lane] = NEVER;
    core_cycles(100);
    measured_hits = 0;
    measured_tags = 0;
    measured_cycles = 0;
    measured_latency = 0;
    tagged_count = 0;
    matched_count = 0;
    tag_count = 0;
    measuring = 1;
    core_cycles(3000);
    measuring = 0;
    drain(200);
    hits_per_cycle = real'(measured_hits) / real'(measured_cycles);
    tags_per_cycle = real'(measured_tags) / real'(measured_cycles);
    $display("lane_rate: lane %0d disabled, %0d cycles, %0d hits, %0d tags (%0d from tile %0d), %0d tagged, %0d matched",
             lane, measured_cycles, measured_hits, measured_tags, measured_tile_tags[lane], lane, tagged_count, matched_count);
    $display("FIGURE lane_off_hits_per_cycle %0.3f", hits_per_cycle);
    $display("FIGURE lane_off_tags_per_cycle %0.3f", tags_per_cycle);
    $display("FIGURE lane_off_latency_cycles %0d", measured_latency);
    for (int other = 0; other < TILES; other++)
      if (other != lane && measured_lane_hits[other] != measured_cycles)
        fail($sformatf("lane %0d took %0d hits in %0d cycles", other, measured_lane_hits[other], measured_cycles));
    if (measured_lane_hits[lane] != 0) fail($sformatf("disabled lane %0d took %0d hits", lane, measured_lane_hits[lane]));
    if (hits_per_cycle < 7.0) fail("fewer than seven hits a cycle with one lane disabled");
    if (tags_per_cycle < 3.99) fail("fewer than four tag words a cycle with one lane disabled");
    if (2 * measured_tile_tags[lane] < measured_cycles - 2) fail($sformatf("tile %0d gave fewer than one tag word every two cycles", lane));
    if (measured_latency > LATENCY_LIMIT) fail("latency over the limit with one lane disabled");
    if (tagged_count < 100) fail("the workload tags too few clusters to check anything");
  endtask

  // flush status
  // a STATUS read with its address handshake at a chosen AXI edge, placed as lane_write_at places a write
  task automatic status_read_at(input longint handshake, input logic [31:0] want, input string what);
    longint taken;
    bit ready;
    int waited;
    if (handshake - 4 < cycle || (handshake % 2) != axi_parity)
      fail($sformatf("STATUS read asked for at edge %0d from edge %0d (%s)", handshake, cycle, what));
    while (cycle < handshake - 4) core_cycles(1);
    axi_araddr = STATUS;
    axi_arvalid = 1;
    taken = -1;
    for (waited = 0; waited < 20 && taken < 0; waited++) begin
      @(posedge axi_clk);
      ready = axi_arready === 1'b1;
      #(quarter_ns);
      if (ready) taken = cycle;
    end
    axi_arvalid = 0;
    if (taken != handshake) begin
      fail($sformatf("STATUS read handshake at edge %0d, expected %0d (%s)", taken, handshake, what));
      return;
    end
    axi_rready = 1;
    for (waited = 0; waited < 20; waited++) begin
      @(posedge axi_clk);
      if (axi_rvalid === 1'b1) break;
    end
    if (axi_rvalid !== 1'b1 || axi_rresp !== OKAY || axi_rdata !== want)
      fail($sformatf("STATUS read with its handshake at edge %0d: rvalid %b, response %b, data %h, expected %h (%s)",
                     handshake, axi_rvalid, axi_rresp, axi_rdata, want, what));
    #(quarter_ns);
    axi_rready = 0;
  endtask

  // STATUS as the specification gives it for a read with its handshake at r, F being the E
  // of the flush's last disable
  function automatic logic [31:0] flush_status(input longint read, input longint first, input longint last);
    return read >= first - 1 && read <= last + FLUSH_ACTIVE_END - 2 ? FLUSH_ACTIVE : 32'h0;
  endfunction

  function automatic string signed_text(input longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  task automatic run_flush_status();
    int lane;
    int region;
    int pad_low;
    int pad_high;
    int polls;
    longint handshake;
    longint restart;
    longint first;
    longint last;
    longint previous;
    longint start;
    longint read_edge;
    longint offsets [4][4];
    logic [7:0] value;
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] status;
    bit done;
    start_up(32, 16, 3);

    // identification after each way into Test-Logic-Reset
    tap_reset();
    check_idcode("after five TMS cycles at 1");
    tap_port_reset(2);
    check_idcode("after trst_n");

    load_workload_tables();
    set_cuts(24, 6);
    read_expect(STATUS, 32'h0, OKAY);
    full_traffic();
    vertex_percent = 2;
    core_cycles(150);
    vertex_percent = 0;
    own_regions();
    ready_rule = 1;
    exact_latency = 1;
    core_cycles(window_depth + 10);

    // reads at every AXI edge from h to E+27, four flushes, one lane each
    offsets = '{'{-3, 5, 13, 21}, '{-1, 7, 15, 23}, '{1, 9, 17, 25}, '{3, 11, 19, 27}};
    for (int phase = 0; phase < 4; phase++) begin
      lane = 2 * phase + 1;
      value = 8'hFF & ~(8'h01 << lane);
      handshake = axi_edge_after(12);
      first = handshake + WRITE_EFFECT;
      unmatched_from[lane] = first + 1;
      unmatched_until[lane] = NEVER;
      fork
        lane_write_at(value, handshake);
        begin
          for (int index = 0; index < 4; index++) begin
            read_edge = first + offsets[phase][index];
            status_read_at(read_edge, flush_status(read_edge, first, first),
                           $sformatf("lane %0d off at E = %0d, read at E%s", lane, first,
                                      signed_text(offsets[phase][index])));
          end
        end
      join
      while (cycle < first + 30) core_cycles(1);
      enable_all();
      core_cycles(window_depth + 10);
    end

    // a second disable ten edges later moves the end, a read at E+21 still sees the flush
    handshake = axi_edge_after(12);
    first = handshake + WRITE_EFFECT;
    restart = first + 10;
    unmatched_from[0] = first + 1;
    unmatched_until[0] = NEVER;
    unmatched_from[6] = restart + 1;
    unmatched_until[6] = NEVER;
    fork
      begin
        lane_write_at(8'hFE, handshake);
        lane_write_at(8'hBE, handshake + 10);
      end
      begin
        status_read_at(first + 3, flush_status(first + 3, first, restart), "E+3, lane 0 alone");
        status_read_at(first + 13, flush_status(first + 13, first, restart), "E+13 before a restart at E+10");
        status_read_at(first + 21, flush_status(first + 21, first, restart), "E+21 after a restart at E+10");
        status_read_at(restart + 21, flush_status(restart + 21, first, restart), "F+21 of a restarted flush");
      end
    join
    if (flush_status(first + 21, first, restart) != FLUSH_ACTIVE || flush_status(restart + 21, first, restart) != 0)
      fail("bench: the restart case reads the wrong edges");
    while (cycle < restart + 30) core_cycles(1);
    enable_all();
    core_cycles(window_depth + 10);

    // a read issued right after the disabling write's response sees the flush, and once a read
    // returns 0 an enable loses no hit: the hit of E-1 is dropped, the hit of E is kept
    lane = 4;
    region = cluster_region[lane];
    pad_low = pad_low_of(lane, region);
    pad_high = pad_high_of(lane, region);
    write_expect(LANE_ENABLE, 32'hEF, 4'hF, OKAY);
    first = lane_write_edge + WRITE_EFFECT;
    unmatched_from[lane] = first + 1;
    unmatched_until[lane] = NEVER;
    axi_read(STATUS, data, response);
    read_edge = status_sample_edge - READ_SAMPLE;
    if (response !== OKAY || data !== FLUSH_ACTIVE)
      fail($sformatf("STATUS read right after the response of the write that disabled lane 4 at E = %0d: response %b, data %h",
                     first, response, data));
    $display("flush_status: the first read after the response had its handshake at E%s and returned %h",
             signed_text(read_edge - first), data);
    polls = 1;
    do begin
      axi_read(STATUS, data, response);
      polls++;
    end while (response === OKAY && data === FLUSH_ACTIVE && polls < 20);
    if (response !== OKAY || data !== 32'h0) fail($sformatf("STATUS polled after a disable: response %b, data %h", response, data));
    $display("flush_status: lane 4 off at E = %0d, STATUS read %0d times until FLUSH_ACTIVE fell, at edge %0d", first,
             polls, cycle);
    hit_lanes[lane] = 0;
    hit_valid[lane] = 0;
    previous = lane_write_edge;
    handshake = -1;
    start = -1;
    fork
      write_expect(LANE_ENABLE, 32'hFF, 4'hF, OKAY);
      begin
        for (int waited = 0; waited < 200 && (start < 0 || cycle < start + 4); waited++) begin
          if (handshake < 0 && lane_write_edge != previous) handshake = lane_write_edge;
          hit_valid[lane] = handshake >= 0 && (cycle + 1 == handshake + WRITE_EFFECT - 1 || cycle + 1 == handshake + WRITE_EFFECT);
          if (handshake >= 0 && cycle + 1 == handshake + WRITE_EFFECT - 1)
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_low, 0, 16383);
          else
            hit_data[36 * lane +: 36] = region_hit(lane, region, pad_high, 1, 16383);
          if (handshake >= 0 && cycle == handshake + WRITE_EFFECT) begin
            start = cycle;
            unmatched_until[lane] = start;
            watch_after[lane] = start;
            watch_done[lane] = 0;
          end
          core_cycles(1);
        end
      end
    join
    hit_valid[lane] = 0;
    check_watch(lane, pad_high, 1, 1, $sformatf("lane %0d enabled at edge %0d after STATUS read 0", lane, start));
    hit_lanes[lane] = 1;
    core_cycles(window_depth + 10);

    // a read that meets a core reset: the reset falls in the cycle after the read's handshake r,
    // then in the cycle after r+1; the read is answered OKAY, with 0 and with the flush
    for (int late = 0; late < 2; late++) begin
      lane = 5 + late;
      value = 8'hFF & ~(8'h01 << lane);
      handshake = axi_edge_after(12);
      first = handshake + WRITE_EFFECT;
      read_edge = first + 7;
      unmatched_from[lane] = first + 1;
      unmatched_until[lane] = NEVER;
      fork
        lane_write_at(value, handshake);
        status_read_at(read_edge, late ? FLUSH_ACTIVE : 32'h0,
                       $sformatf("core reset after edge %0d", read_edge + late));
        begin
          while (cycle < read_edge - 1 + late) core_cycles(1);
          fork
            core_reset(16);
            begin
              @(negedge core_rst_n);
              #(quarter_ns);
              if (cluster_ready !== '0) fail($sformatf("cluster_ready %b in the core reset", cluster_ready));
            end
          join
        end
      join
      vertex_driven = 0;
      read_expect(LANE_ENABLE, 32'(value), OKAY);
      core_cycles(30);
      enable_all();
      core_cycles(window_depth + 10);
    end

    // the first read after a core reset, with lane 2 still disabled from before it: no flush
    write_expect(LANE_ENABLE, 32'hFB, 4'hF, OKAY);
    first = lane_write_edge + WRITE_EFFECT;
    unmatched_from[2] = first + 1;
    unmatched_until[2] = NEVER;
    core_cycles(4);
    fork
      core_reset(16);
      begin
        @(posedge core_rst_n);
        #(quarter_ns);
        read_expect(STATUS, 32'h0, OKAY);
        for (int poll = 0; poll < 4; poll++) read_expect(STATUS, 32'h0, OKAY);
        read_expect(LANE_ENABLE, 32'hFB, OKAY);
      end
    join
    vertex_driven = 0;
    write_expect(LANE_ENABLE, 32'hF3, 4'hF, OKAY);
    first = lane_write_edge + WRITE_EFFECT;
    unmatched_from[3] = first + 1;
    unmatched_until[3] = NEVER;
    read_expect(STATUS, FLUSH_ACTIVE, OKAY);
    while (cycle < first + 30) core_cycles(1);
    read_expect(STATUS, 32'h0, OKAY);
    enable_all();
    core_cycles(window_depth + 10);

    // during LOAD: 0x1, 0x5 in a flush, 0x1 after it
    ready_rule = 0;
    stop_hits();
    hit_mode = 2;
    write_expect(CONTROL, 1, 4'hF, OKAY);
    wait_status(1, 1, "LOAD_ACTIVE");
    hit_mode = 1;
    no_clusters_expected = 1;
    read_expect(STATUS, LOAD_ACTIVE, OKAY);
    write_expect(LANE_ENABLE, 32'hDF, 4'hF, OKAY);
    first = lane_write_edge + WRITE_EFFECT;
    unmatched_from[5] = first + 1;
    unmatched_until[5] = NEVER;
    read_expect(STATUS, LOAD_ACTIVE | FLUSH_ACTIVE, OKAY);
    while (cycle < first + 30) core_cycles(1);
    read_expect(STATUS, LOAD_ACTIVE, OKAY);
    no_clusters_expected = 0;
    hit_mode = 2;
    write_expect(CONTROL, 0, 4'hF, OKAY);
    wait_status(1, 0, "LOAD_ACTIVE clear");
    read_expect(STATUS, 32'h0, OKAY);
    core_cycles(SETTLE_CYCLES);
    hit_mode = 0;
    traffic_hits = 1;
    ready_rule = 1;
    enable_all();
    core_cycles(window_depth + 10);

    // while BIST runs, with LOAD clear: 0x2, 0x6 in a flush, 0x2 after it
    drain(200);
    tap_instruction(4'b0100);
    hit_mode = 2;
    tap_data(14, 64'h1, status);
    wait_status(2, 2, "BIST_ACTIVE");
    read_expect(STATUS, BIST_ACTIVE, OKAY);
    write_expect(LANE_ENABLE, 32'h7F, 4'hF, OKAY);
    first = lane_write_edge + WRITE_EFFECT;
    read_expect(STATUS, BIST_ACTIVE | FLUSH_ACTIVE, OKAY);
    while (cycle < first + 30) core_cycles(1);
    read_expect(STATUS, BIST_ACTIVE, OKAY);
    done = 0;
    for (int poll = 0; poll < 200 && !done; poll++) begin
      tap_data(14, 64'h1, status);
      done = status[13];
    end
    if (!done) fail("BIST never done with lane 7 disabled");
    else if (status[12:0] !== 13'h0) fail($sformatf("BIST status %b with lane 7 disabled", status[13:0]));
    wait_status(2, 0, "BIST_ACTIVE clear after done");
    read_expect(STATUS, 32'h0, OKAY);
    tap_data(14, 64'h0, status);
    tap_port_reset(2);
    check_idcode("after trst_n following BIST");
    set_load(1);
    reload_tables();
    set_load(0);
    enable_all();
    full_traffic();
    vertex_percent = 0;
    core_cycles(100);
    drain(200);
    $display("flush_status: %0d STATUS reads checked against FLUSH_ACTIVE, %0d of them at 1; %0d clusters checked",
             status_checks, status_ones, tag_count);
    if (status_ones < 16) fail("bench: too few STATUS reads met a flush");
  endtask

  // a run may name several tests, as in +test=axi,lane_register, which run one after the other
  string tests [$];

  initial begin
    int from;
    #1;
    from = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end
  end

  // the bench's build inlines every task into the initial block that calls it, and the C++
  // compiler takes far longer on one very large function than on several, so the lane tests
  // run from initial blocks of their own
  int lane_test = 0;

  initial forever begin
    wait (lane_test == 1);
    run_lane_register();
    lane_test = 0;
  end

  initial forever begin
    wait (lane_test == 2);
    run_lane_disable();
    lane_test = 0;
  end

  initial forever begin
    wait (lane_test == 3);
    run_lane_flush();
    lane_test = 0;
  end

  initial forever begin
    wait (lane_test == 4);
    run_lane_resets();
    lane_test = 0;
  end

  initial forever begin
    wait (lane_test == 5);
    run_lane_rate();
    lane_test = 0;
  end

  initial forever begin
    wait (lane_test == 6);
    run_flush_status();
    lane_test = 0;
  end

  // watchdog
  initial begin
    #2;
    repeat (tests.size()) #150us;
    $display("watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2;
    $display("test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    foreach (tests[index]) begin
      case (tests[index])
        "workload": run_workload();
        "directed": run_directed();
        "axi": run_axi();
        "stalls": run_stalls();
        "resets": run_resets();
        "reset_transfer": run_reset_transfer();
        "bist": run_bist();
        "change": run_change();
        "random": run_random();
        "lane_register": begin
          lane_test = 1;
          wait (lane_test == 0);
        end
        "lane_disable": begin
          lane_test = 2;
          wait (lane_test == 0);
        end
        "lane_flush": begin
          lane_test = 3;
          wait (lane_test == 0);
        end
        "lane_resets": begin
          lane_test = 4;
          wait (lane_test == 0);
        end
        "lane_rate": begin
          lane_test = 5;
          wait (lane_test == 0);
        end
        "flush_status": begin
          lane_test = 6;
          wait (lane_test == 0);
        end
        default: fail($sformatf("unknown test %s", tests[index]));
      endcase
      drain(400);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

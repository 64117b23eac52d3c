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
  localparam logic [31:0] IDCODE = 32'h1E670001;

  localparam logic [17:0] CONTROL = 18'h00000;
  localparam logic [17:0] STATUS = 18'h00004;
  localparam logic [17:0] MATCH_CUT = 18'h00008;
  localparam logic [17:0] FINAL_CUT = 18'h0000C;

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

  // window depth, from the model's case file; the model takes it from the RTL, so one edit there
  // and a run of model/make_cases.py move every check that depends on it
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

  // a group's weighted difference and merged count; of equal |d| the newest entry seeds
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

    // vertex
    if (vertex_valid === 1'b1 && !in_reset) begin
      if (uncertain) fail("bench drove vertex_valid next to a core reset release");
      vertex_register = vertex_time;
    end

    // clusters, against the hits accepted before this edge
    for (int index = 0; index < TILES; index++) begin
      if (cluster_ready[index] === 1'b1 && cluster_ready[(index + 4) % TILES] === 1'b1)
        fail($sformatf("cluster_ready of tiles %0d and %0d together", index, (index + 4) % TILES));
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
      end
    end

    // hits
    for (int lane = 0; lane < TILES; lane++) begin
      if (hit_valid[lane] && !in_reset) begin
        if (uncertain || hit_mode == 2) fail($sformatf("bench drove lane %0d where acceptance is not known", lane));
        else if (hit_mode == 0) begin
          hit_record hit;
          if (!calibration_known[lane][hit_data[36 * lane + 28 +: 8]])
            fail($sformatf("lane %0d hit on an uncalibrated pad", lane));
          hit.pad = int'(hit_data[36 * lane + 26 +: 10]);
          hit.time_value = corrected(lane, hit_data[36 * lane +: 36]);
          hit.amplitude = int'(hit_data[36 * lane +: 14]);
          window[lane].push_back(hit);
          if (window[lane].size() > window_depth) void'(window[lane].pop_front());
          if (measuring) measured_hits++;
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

    if (measuring) measured_cycles++;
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
          hit_data[36 * lane +: 36] = random_hit(lane);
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
          cluster_data[40 * tile +: 40] = {8'(random_below(region_limit)), 16'(random32()), 16'(random32())};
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
    end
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
    write_expect(18'h00010, 1, 4'hF, DECERR);
    write_expect(18'h0FFFC, 1, 4'hF, DECERR);
    write_expect(18'h14000, 1, 4'hF, DECERR);
    write_expect(18'h1FFFC, 1, 4'hF, DECERR);
    write_expect(18'h21000, 1, 4'hF, DECERR);
    write_expect(18'h3FFFC, 1, 4'hF, DECERR);
    read_expect(18'h00010, 0, DECERR);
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

  // watchdog
  initial begin
    #150us;
    $display("watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2;
    $display("test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "axi": run_axi();
      "stalls": run_stalls();
      "resets": run_resets();
      "reset_transfer": run_reset_transfer();
      "bist": run_bist();
      "change": run_change();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain(400);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

module egt_tile_tb;
  import egt_pkg::*;

  parameter int WINDOW_DEPTH = 32;

  localparam int LATENCY = 15;
  localparam int RANDOM_CYCLES = 40000;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          hit_valid = 1'b0;
  logic [HIT_W-1:0]              hit_data = '0;
  logic                          cluster_valid = 1'b0;
  logic [TILE_CLUSTER_W-1:0]     cluster_data = '0;
  logic                          result_valid;
  logic [RESULT_W-1:0]           result_data;
  logic                          scan_en = 1'b0;
  logic [TILE_SCAN_SEGMENTS-1:0] scan_in = '0;
  logic [TILE_SCAN_SEGMENTS-1:0] scan_out;

  egt_tile #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // reference of the tagging rule
  typedef struct packed {
    logic [PAD_W-1:0]  pad;
    logic [TIME_W-1:0] hit_time;
    logic [AMP_W-1:0]  amplitude;
  } hit_t;

  typedef struct packed {
    logic [REGION_W-1:0]     region;
    logic [CLUSTER_ID_W-1:0] id;
    logic [PAD_W-1:0]        pad_low;
    logic [PAD_W-1:0]        pad_high;
    logic [TIME_W-1:0]       expected_time;
    logic [CUT_W-1:0]        match_cut;
    logic [CUT_W-1:0]        final_cut;
  } cluster_t;

  typedef struct packed {
    logic                    tag;
    logic                    matched;
    logic [REGION_W-1:0]     region;
    logic [CLUSTER_ID_W-1:0] id;
    logic [TIME_W-1:0]       difference;
    logic [PAD_W-1:0]        seed_pad;
    logic [COUNT_W-1:0]      count;
  } result_t;

  function automatic int frame_difference(input int a, input int b);
    int d;
    d = (a - b + 4096) % 4096;
    if (d >= 2048) begin
      d = d - 4096;
    end
    return d;
  endfunction

  function automatic int absolute(input int value);
    return value < 0 ? -value : value;
  endfunction

  // a group's weighted difference and merged count
  function automatic void merge_group(input hit_t window[$], input bit marked[$], input int d[$], input int seed,
                                      output longint weighted, output int count);
    int     seed_pad;
    longint amplitude_sum;
    longint weighted_sum;
    seed_pad = int'(window[seed].pad);
    amplitude_sum = 0;
    weighted_sum = 0;
    count = 0;
    for (int j = 0; j < window.size(); j++) begin
      if (marked[j] && int'(window[j].pad) >= seed_pad - 1 && int'(window[j].pad) <= seed_pad + 1) begin
        amplitude_sum += longint'(window[j].amplitude);
        weighted_sum += longint'(window[j].amplitude) * longint'(d[j]);
        count++;
      end
    end
    weighted = amplitude_sum == 0 ? longint'(d[seed]) : weighted_sum / amplitude_sum;
  endfunction

  // window holds the accepted hits, oldest first; only the WINDOW_DEPTH newest count
  function automatic result_t reference(input hit_t window[$], input cluster_t cluster);
    result_t result;
    int      first;
    int      seed_a;
    int      seed_b;
    longint  weighted_a;
    longint  weighted_b;
    int      count_a;
    int      count_b;
    bit      pass_a;
    bit      pass_b;
    bit      keep_b;
    bit      marked [$];
    int      d [$];

    result = '0;
    result.region = cluster.region;
    result.id = cluster.id;
    first = window.size() > WINDOW_DEPTH ? window.size() - WINDOW_DEPTH : 0;

    // seed A, the newest of equal |d|
    seed_a = -1;
    for (int j = 0; j < window.size(); j++) begin
      d.push_back(frame_difference(int'(window[j].hit_time), int'(cluster.expected_time)));
      marked.push_back(j >= first
                       && window[j].pad >= cluster.pad_low && window[j].pad <= cluster.pad_high
                       && absolute(d[j]) <= int'(cluster.match_cut));
      if (marked[j] && (seed_a < 0 || absolute(d[j]) <= absolute(d[seed_a]))) begin
        seed_a = j;
      end
    end
    if (seed_a < 0) begin
      return result;
    end

    // seed B, outside group A's three pads
    seed_b = -1;
    for (int j = 0; j < window.size(); j++) begin
      if (marked[j] && absolute(int'(window[j].pad) - int'(window[seed_a].pad)) > 1
          && (seed_b < 0 || absolute(d[j]) <= absolute(d[seed_b]))) begin
        seed_b = j;
      end
    end

    merge_group(window, marked, d, seed_a, weighted_a, count_a);
    pass_a = (weighted_a < 0 ? -weighted_a : weighted_a) <= longint'(cluster.final_cut);
    keep_b = 1'b0;
    if (seed_b >= 0) begin
      merge_group(window, marked, d, seed_b, weighted_b, count_b);
      pass_b = (weighted_b < 0 ? -weighted_b : weighted_b) <= longint'(cluster.final_cut);
      keep_b = pass_b && (!pass_a || (weighted_b < 0 ? -weighted_b : weighted_b) < (weighted_a < 0 ? -weighted_a : weighted_a));
    end

    result.matched = 1'b1;
    result.tag = keep_b ? pass_b : pass_a;
    result.difference = TIME_W'(keep_b ? weighted_b : weighted_a);
    result.seed_pad = window[keep_b ? seed_b : seed_a].pad;
    result.count = COUNT_W'(keep_b ? count_b : count_a);
    return result;
  endfunction

  // model of the ports, at every edge
  hit_t     history [$];
  hit_t     pending_hit;
  bit       pending = 1'b0;
  result_t  expected [$];
  int       expected_edge [$];
  int       edge_count = 0;
  int       errors = 0;
  int       checked = 0;
  int       tagged_count = 0;
  int       matched_count = 0;
  bit       checking = 1'b1;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      history.delete();
      expected.delete();
      expected_edge.delete();
      pending = 1'b0;
    end else begin
      if (pending) begin
        history.push_back(pending_hit);
        if (history.size() > WINDOW_DEPTH) begin
          void'(history.pop_front());
        end
      end
      pending = hit_valid;
      pending_hit = hit_data;
      if (cluster_valid) begin
        expected.push_back(reference(history, cluster_t'(cluster_data)));
        expected_edge.push_back(edge_count + LATENCY);
      end
    end
  end

  // every result, at its edge
  always @(negedge clk) begin
    if (rst_n && checking && expected_edge.size() > 0 && expected_edge[0] < edge_count) begin
      $error("result due at edge %0d missing", expected_edge[0]);
      errors++;
      void'(expected.pop_front());
      void'(expected_edge.pop_front());
    end
    if (result_valid && checking) begin
      if (expected.size() == 0) begin
        $error("edge %0d: result without a cluster", edge_count);
        errors++;
      end else begin
        if (expected_edge[0] != edge_count || result_data !== expected[0]) begin
          $error("edge %0d (due %0d): result %h, expected %h", edge_count, expected_edge[0],
                 result_data, expected[0]);
          errors++;
        end
        checked++;
        tagged_count += int'(expected[0].tag);
        matched_count += int'(expected[0].matched);
        void'(expected.pop_front());
        void'(expected_edge.pop_front());
      end
    end
  end

  // stimulus
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      hit_valid = 1'b0;
      cluster_valid = 1'b0;
    end
  endtask

  task automatic send_hit(input int pad, input int hit_time, input int amplitude);
    @(negedge clk);
    hit_valid = 1'b1;
    hit_data = {PAD_W'(pad), TIME_W'(hit_time), AMP_W'(amplitude)};
    cluster_valid = 1'b0;
  endtask

  task automatic send_cluster(input int pad_low, input int pad_high, input int expected_time,
                              input int match_cut, input int final_cut);
    cluster_t cluster;
    cluster.region = REGION_W'($urandom);
    cluster.id = CLUSTER_ID_W'($urandom);
    cluster.pad_low = PAD_W'(pad_low);
    cluster.pad_high = PAD_W'(pad_high);
    cluster.expected_time = TIME_W'(expected_time);
    cluster.match_cut = CUT_W'(match_cut);
    cluster.final_cut = CUT_W'(final_cut);
    @(negedge clk);
    hit_valid = 1'b0;
    cluster_valid = 1'b1;
    cluster_data = cluster;
    @(negedge clk);
    cluster_valid = 1'b0;
  endtask

  // a directed cluster and its expected word, checked against the reference too
  task automatic expect_case(input string name, input int pad_low, input int pad_high, input int expected_time,
                             input int match_cut, input int final_cut,
                             input bit tag, input bit matched, input int difference, input int seed_pad,
                             input int count);
    result_t wanted;
    result_t modelled;
    cluster_t cluster;
    cluster = '0;
    cluster.pad_low = PAD_W'(pad_low);
    cluster.pad_high = PAD_W'(pad_high);
    cluster.expected_time = TIME_W'(expected_time);
    cluster.match_cut = CUT_W'(match_cut);
    cluster.final_cut = CUT_W'(final_cut);
    wanted = '0;
    wanted.tag = tag;
    wanted.matched = matched;
    wanted.difference = TIME_W'(difference);
    wanted.seed_pad = PAD_W'(seed_pad);
    wanted.count = COUNT_W'(count);
    modelled = reference(history, cluster);
    modelled.region = '0;
    modelled.id = '0;
    if (modelled != wanted) begin
      $error("%s: reference gives %h, the case wants %h", name, modelled, wanted);
      errors++;
    end
    send_cluster(pad_low, pad_high, expected_time, match_cut, final_cut);
    idle(LATENCY + 2);
  endtask

  function automatic cluster_t make_cluster(input int pad_low, input int pad_high, input int expected_time,
                                            input int match_cut, input int final_cut);
    cluster_t cluster;
    cluster.region = REGION_W'($urandom);
    cluster.id = CLUSTER_ID_W'($urandom);
    cluster.pad_low = PAD_W'(pad_low);
    cluster.pad_high = PAD_W'(pad_high);
    cluster.expected_time = TIME_W'(expected_time);
    cluster.match_cut = CUT_W'(match_cut);
    cluster.final_cut = CUT_W'(final_cut);
    return cluster;
  endfunction

  // the reference against a stated word, for a cluster about to be sent
  task automatic check_reference(input string name, input cluster_t cluster, input bit tag, input bit matched,
                                 input int difference, input int seed_pad, input int count);
    result_t wanted;
    wanted = '0;
    wanted.tag = tag;
    wanted.matched = matched;
    wanted.region = cluster.region;
    wanted.id = cluster.id;
    wanted.difference = TIME_W'(difference);
    wanted.seed_pad = PAD_W'(seed_pad);
    wanted.count = COUNT_W'(count);
    if (reference(history, cluster) != wanted) begin
      $error("%s: reference gives %h, the case wants %h", name, reference(history, cluster), wanted);
      errors++;
    end
  endtask

  task automatic present(input cluster_t cluster);
    @(negedge clk);
    hit_valid = 1'b0;
    cluster_valid = 1'b1;
    cluster_data = cluster;
  endtask

  // two clusters a given number of cycles apart
  task automatic send_pair(input cluster_t first, input cluster_t second, input int spacing);
    present(first);
    idle(spacing - 1);
    present(second);
    idle(LATENCY + 2);
  endtask

  // a cluster with a hit accepted at its own edge and at each edge after it
  task automatic send_with_hits(input cluster_t cluster, input int count, input int pad, input int hit_time,
                                input int amplitude);
    @(negedge clk);
    cluster_valid = 1'b1;
    cluster_data = cluster;
    hit_valid = 1'b1;
    hit_data = {PAD_W'(pad), TIME_W'(hit_time), AMP_W'(amplitude)};
    repeat (count - 1) begin
      @(negedge clk);
      cluster_valid = 1'b0;
    end
    idle(LATENCY + 2);
  endtask

  task automatic two_groups();
    cluster_t first;
    cluster_t second;

    // review case: group A (100, 101) fails at 39, group B (200) passes with +2
    reset(4);
    send_hit(100, 500, 10);
    send_hit(101, 540, 1000);
    send_hit(200, 502, 1000);
    idle(2);
    expect_case("review s2", 0, 255, 500, 50, 10, 1'b1, 1'b1, 2, 200, 1);

    // every mark in group A's pads: no group B
    reset(4);
    send_hit(100, 500, 10);
    send_hit(101, 540, 1000);
    send_hit(99, 497, 5);
    idle(2);
    expect_case("group A's pads only", 0, 255, 500, 50, 10, 1'b0, 1'b1, 39, 100, 3);

    // no group B with the widest final cut
    reset(4);
    send_hit(100, 700, 10);
    send_hit(101, 755, 10);
    idle(2);
    expect_case("no group B, K 255", 0, 255, 500, 255, 255, 1'b1, 1'b1, 227, 100, 2);

    // zero amplitude sum in one group only
    reset(4);
    send_hit(100, 502, 0);
    send_hit(101, 540, 0);
    send_hit(200, 503, 100);
    idle(2);
    expect_case("zero sum in A", 0, 255, 500, 50, 10, 1'b1, 1'b1, 2, 100, 2);
    reset(4);
    send_hit(100, 501, 10);
    send_hit(101, 540, 1000);
    send_hit(200, 497, 0);
    send_hit(201, 530, 0);
    idle(2);
    expect_case("zero sum in B", 0, 255, 500, 50, 10, 1'b1, 1'b1, -3, 200, 2);

    // equal |D|: group A, seeded by the newer hit, is kept
    reset(4);
    send_hit(100, 504, 100);
    send_hit(200, 496, 100);
    idle(2);
    expect_case("equal D", 0, 255, 500, 50, 10, 1'b1, 1'b1, -4, 200, 1);

    // a pad beside seed A never seeds B; a seed B two pads away shares an entry
    reset(4);
    send_hit(99, 520, 1000);
    send_hit(100, 500, 10);
    send_hit(101, 501, 10);
    send_hit(102, 495, 1000);
    idle(2);
    expect_case("adjacent pad", 0, 255, 500, 50, 10, 1'b1, 1'b1, -4, 102, 2);
    reset(4);
    send_hit(100, 500, 10);
    send_hit(101, 508, 100);
    send_hit(102, 501, 1000);
    idle(2);
    expect_case("shared entry", 0, 255, 500, 50, 10, 1'b1, 1'b1, 1, 102, 2);
    reset(4);
    send_hit(100, 500, 10);
    send_hit(101, 530, 1000);
    send_hit(102, 501, 1000);
    idle(2);
    expect_case("shared entry, both fail", 0, 255, 500, 50, 10, 1'b0, 1'b1, 29, 100, 2);

    // pad IDs do not wrap: pad 0 seeds B beside seed A at 1023
    reset(4);
    send_hit(1022, 540, 1000);
    send_hit(1023, 501, 10);
    send_hit(0, 502, 100);
    idle(2);
    expect_case("pad 0 seeds B", 0, 1023, 500, 50, 10, 1'b1, 1'b1, 2, 0, 1);

    // a wrapped time in one group only
    reset(4);
    send_hit(100, 4090, 10);
    send_hit(101, 4050, 1000);
    send_hit(200, 2, 1000);
    idle(2);
    expect_case("wrap in B, upper half", 0, 255, 4090, 50, 10, 1'b1, 1'b1, 8, 200, 1);
    reset(4);
    send_hit(100, 3, 10);
    send_hit(101, 43, 1000);
    send_hit(200, 4093, 1000);
    idle(2);
    expect_case("wrap in B, lower half", 0, 255, 3, 50, 10, 1'b1, 1'b1, -6, 200, 1);
    reset(4);
    send_hit(100, 4094, 100);
    send_hit(101, 2, 100);
    send_hit(200, 4060, 100);
    idle(2);
    expect_case("wrap in A", 0, 255, 4090, 50, 10, 1'b1, 1'b1, 6, 100, 2);

    // only a third group would pass
    reset(4);
    send_hit(100, 500, 10);
    send_hit(101, 540, 1000);
    send_hit(200, 501, 10);
    send_hit(201, 540, 1000);
    send_hit(300, 502, 1000);
    idle(2);
    expect_case("two groups bound", 0, 511, 500, 50, 10, 1'b0, 1'b1, 39, 100, 2);

    // pairs two cycles apart (four for the expected time), so that a register shared
    // wrongly between the groups of neighbouring clusters shows
    reset(4);
    send_hit(100, 500, 10);
    send_hit(101, 540, 1000);
    send_hit(200, 502, 1000);
    send_hit(300, 505, 10);
    idle(2);
    first = make_cluster(0, 255, 500, 50, 4);
    second = make_cluster(290, 310, 500, 50, 4);
    check_reference("divisor, first", first, 1'b1, 1'b1, 2, 200, 1);
    check_reference("divisor, second", second, 1'b0, 1'b1, 5, 300, 1);
    send_pair(first, second, 2);

    send_hit(400, 800, 300);
    idle(2);
    first = make_cluster(0, 255, 500, 50, 10);
    second = make_cluster(390, 410, 800, 50, 10);
    check_reference("held result, first", first, 1'b1, 1'b1, 2, 200, 1);
    check_reference("held result, second", second, 1'b1, 1'b1, 0, 400, 1);
    send_pair(first, second, 2);

    reset(4);
    send_hit(100, 4090, 10);
    send_hit(101, 4050, 1000);
    send_hit(200, 2, 1000);
    send_hit(500, 103, 50);
    idle(2);
    first = make_cluster(0, 255, 4090, 50, 10);
    second = make_cluster(490, 510, 100, 50, 10);
    check_reference("expected time, first", first, 1'b1, 1'b1, 8, 200, 1);
    check_reference("expected time, second", second, 1'b1, 1'b1, 3, 500, 1);
    send_pair(first, second, 4);

    reset(4);
    send_hit(300, 500, 10);
    send_hit(301, 540, 1000);
    send_hit(400, 502, 1000);
    send_hit(100, 500, 10);
    send_hit(101, 508, 1000);
    send_hit(102, 501, 1000);
    idle(2);
    first = make_cluster(290, 410, 500, 50, 3);
    second = make_cluster(90, 110, 500, 50, 3);
    check_reference("full marks, first", first, 1'b1, 1'b1, 2, 400, 1);
    check_reference("full marks, second", second, 1'b0, 1'b1, 7, 100, 2);
    send_pair(first, second, 2);
    send_pair(second, first, 2);
    send_pair(second, second, 4);

    // the oldest compared hit is group B's only member, with hits at every edge until
    // the write that first replaces a compared entry
    reset(4);
    send_hit(200, 502, 1000);
    send_hit(100, 500, 10);
    send_hit(101, 540, 1000);
    for (int j = 0; j < WINDOW_DEPTH - 3; j++) begin
      send_hit(1023, 0, 0);
    end
    idle(2);
    first = make_cluster(90, 210, 500, 50, 10);
    check_reference("guard", first, 1'b1, 1'b1, 2, 200, 1);
    send_with_hits(first, 8, 1023, 3000, 16383);

    // seed B's tie of |d| across every position of the write pointer, with the pointer
    // moving until group B's search
    for (int offset = 0; offset < WINDOW_DEPTH + 9; offset++) begin
      reset(4);
      repeat (offset) send_hit(500, 3000, 1);
      send_hit(300, 497, 50);
      send_hit(200, 503, 50);
      send_hit(100, 500, 10);
      send_hit(101, 540, 1000);
      idle(2);
      first = make_cluster(0, 400, 500, 50, 10);
      if (offset == 0) check_reference("seed B tie", first, 1'b1, 1'b1, 3, 200, 1);
      send_with_hits(first, 8, 500, 3000, 1);
    end
  endtask

  // clusters three cycles apart break the tile's contract; its assertion must fire once
  task automatic odd_spacing();
    cluster_t cluster;
    reset(4);
    send_hit(100, 500, 10);
    idle(2);
    cluster = make_cluster(0, 255, 500, 50, 10);
    checking = 1'b0;
    present(cluster);
    idle(2);
    present(cluster);
    idle(LATENCY + 4);
    $display("ODD SPACING SENT");
    $finish;
  endtask

  task automatic reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    hit_valid = 1'b0;
    cluster_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic directed();
    // wrap, expected time in the upper half: d = -1 and +3, D = +1
    reset(4);
    send_hit(40, 4094, 100);
    send_hit(40, 2, 100);
    idle(2);
    expect_case("wrap up", 30, 50, 4095, 8, 4, 1'b1, 1'b1, 1, 40, 2);

    // wrap, expected time in the lower half: d = -3 and +1, D = -1
    reset(4);
    send_hit(41, 4094, 100);
    send_hit(40, 2, 100);
    idle(2);
    expect_case("wrap down", 30, 50, 1, 8, 4, 1'b1, 1'b1, -1, 40, 2);

    // wrap with unequal amplitudes: d = -2 (A 300) and +5 (A 100), N = -100, D = -0 = 0
    reset(4);
    send_hit(40, 4093, 300);
    send_hit(39, 4, 100);
    idle(2);
    expect_case("wrap unequal", 30, 50, 4095, 8, 0, 1'b1, 1'b1, 0, 40, 2);

    // zero amplitude alone: the seed's own difference
    reset(4);
    send_hit(100, 1000, 0);
    idle(2);
    expect_case("zero alone tagged", 90, 110, 1003, 8, 4, 1'b1, 1'b1, -3, 100, 1);
    expect_case("zero alone untagged", 90, 110, 995, 8, 4, 1'b0, 1'b1, 5, 100, 1);

    // zero amplitude seed beside non-zero neighbours: D = (50*6 + 30*(-2)) / 80 = 3
    reset(4);
    send_hit(101, 1006, 50);
    send_hit(99, 998, 30);
    send_hit(100, 1000, 0);
    idle(2);
    expect_case("zero seed, neighbours", 90, 110, 1000, 8, 2, 1'b0, 1'b1, 3, 100, 3);

    // zero amplitudes all over the merged set
    reset(4);
    send_hit(101, 1002, 0);
    send_hit(100, 999, 0);
    idle(2);
    expect_case("zero merged set", 90, 110, 1000, 8, 1, 1'b1, 1'b1, -1, 100, 2);

    // tie of |d|: the newest wins, and only its neighbours merge
    reset(4);
    send_hit(10, 502, 10);
    send_hit(20, 498, 10);
    send_hit(11, 507, 10);
    idle(2);
    expect_case("tie newest", 0, 30, 500, 8, 8, 1'b1, 1'b1, -2, 20, 1);
    send_hit(10, 498, 7);
    idle(2);
    expect_case("tie newest again", 0, 30, 500, 8, 8, 1'b1, 1'b1, 2, 10, 3);

    // tie across the wrap of the write pointer
    reset(4);
    for (int j = 0; j < WINDOW_DEPTH + 2; j++) begin
      send_hit(500, 3000, 1);
    end
    send_hit(30, 1003, 5);
    for (int j = 0; j < 4; j++) begin
      send_hit(500, 3000, 1);
    end
    send_hit(60, 997, 5);
    idle(2);
    expect_case("tie over pointer wrap", 0, 100, 1000, 8, 8, 1'b1, 1'b1, -3, 60, 1);

    // no match: pads out of the window, then time out of the cut
    reset(4);
    send_hit(200, 1000, 77);
    idle(2);
    expect_case("no match pads", 201, 300, 1000, 8, 8, 1'b0, 1'b0, 0, 0, 0);
    expect_case("no match time", 100, 300, 1009, 8, 8, 1'b0, 1'b0, 0, 0, 0);
    expect_case("edge of cut", 100, 300, 1008, 8, 7, 1'b0, 1'b1, -8, 200, 1);

    // pad IDs do not wrap
    reset(4);
    send_hit(1023, 100, 40);
    send_hit(0, 101, 40);
    idle(2);
    expect_case("pad 0 seed", 0, 1023, 101, 8, 8, 1'b1, 1'b1, 0, 0, 1);
    expect_case("pad 1023 seed", 0, 1023, 100, 8, 8, 1'b1, 1'b1, 0, 1023, 1);

    // only the WINDOW_DEPTH newest hits are compared
    reset(4);
    send_hit(300, 2000, 9);
    for (int j = 0; j < WINDOW_DEPTH - 1; j++) begin
      send_hit(400, 2000, 9);
    end
    idle(2);
    expect_case("oldest in window", 290, 310, 2000, 0, 0, 1'b1, 1'b1, 0, 300, 1);
    send_hit(400, 2000, 9);
    idle(2);
    expect_case("oldest out of window", 290, 310, 2000, 0, 0, 1'b0, 1'b0, 0, 0, 0);

    // a hit beside the cluster in the same cycle is not seen, the one before is
    reset(4);
    send_hit(70, 700, 3);
    @(negedge clk);
    hit_valid = 1'b1;
    hit_data = {PAD_W'(71), TIME_W'(701), AMP_W'(3)};
    cluster_valid = 1'b1;
    cluster_data = {REGION_W'(5), CLUSTER_ID_W'(6), PAD_W'(60), PAD_W'(80), TIME_W'(701), CUT_W'(4), CUT_W'(4)};
    @(negedge clk);
    hit_valid = 1'b0;
    cluster_valid = 1'b0;
    idle(LATENCY + 2);

    // full window on one pad at full amplitude and the widest cut
    reset(4);
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      send_hit(512, (4096 - 255 + 17 * j) % 4096, 16383);
    end
    idle(2);
    send_cluster(0, 1023, 0, 255, 255);
    idle(LATENCY + 2);

    // reset clears the window: a cluster in the first slot after it finds nothing
    for (int j = 0; j < 8; j++) begin
      send_hit(5, 50, 5);
    end
    send_cluster(0, 10, 50, 4, 4);
    reset(16);
    send_cluster(0, 10, 50, 4, 4);
    idle(LATENCY + 2);
  endtask

  // random traffic around a moving centre, dense enough that most clusters match
  task automatic random_traffic(input int cycles);
    int centre;
    int spread;
    int pad_base;
    int pad_span;
    int gap;
    int match_cut_top;

    gap = 0;
    for (int n = 0; n < cycles; n++) begin
      if (n % 500 == 0) begin
        case ($urandom_range(0, 5))
          0: centre = $urandom_range(0, 20);
          1: centre = $urandom_range(4075, 4095);
          2: centre = $urandom_range(2038, 2058);
          default: centre = $urandom_range(0, 4095);
        endcase
        spread = $urandom_range(0, 3) == 0 ? 300 : $urandom_range(2, 24);
        match_cut_top = spread >= 300 ? 255 : spread + 4;
        case ($urandom_range(0, 4))
          0: pad_base = 0;
          1: pad_base = 1023 - 7;
          default: pad_base = $urandom_range(0, 1016);
        endcase
        pad_span = $urandom_range(1, 7);
      end
      if (n % 3000 == 2999) begin
        reset($urandom_range(1, 20));
      end

      @(negedge clk);
      hit_valid = $urandom_range(0, 9) != 0;
      hit_data = {PAD_W'(pad_base + $urandom_range(0, pad_span)),
                  TIME_W'(centre + spread - $urandom_range(0, 2 * spread)),
                  AMP_W'($urandom_range(0, 3) == 0 ? ($urandom_range(0, 1) ? 0 : 16383) : $urandom_range(0, 16383))};
      if (gap == 0) begin
        int low;
        int high;
        low = pad_base + $urandom_range(0, pad_span) - $urandom_range(0, 2);
        high = low + $urandom_range(0, 4);
        cluster_valid = 1'b1;
        cluster_data = {REGION_W'($urandom), CLUSTER_ID_W'($urandom),
                        PAD_W'(low < 0 ? 0 : low), PAD_W'(high > 1023 ? 1023 : high),
                        TIME_W'(centre + 4 - $urandom_range(0, 8)),
                        CUT_W'($urandom_range(0, match_cut_top)), CUT_W'($urandom_range(0, 12))};
        gap = $urandom_range(0, 7) == 0 ? 2 * $urandom_range(1, 3) - 1 : 1;
      end else begin
        cluster_valid = 1'b0;
        gap--;
      end
      // random rotation of the centre, so that times wrap through the frame
      if (n % 7 == 0) begin
        centre = (centre + 1) % 4096;
      end
    end
    idle(LATENCY + 2);
  endtask

  initial begin
    string test_name;
    reset(4);
    if ($value$plusargs("test=%s", test_name) && test_name == "odd_spacing") begin
      odd_spacing();
    end
    directed();
    two_groups();
    random_traffic(RANDOM_CYCLES);
    if (expected.size() != 0) begin
      $error("%0d results missing at the end", expected.size());
      errors++;
    end
    $display("FIGURE tile_results %0d", checked);
    $display("FIGURE tile_matched %0d", matched_count);
    $display("FIGURE tile_tagged %0d", tagged_count);
    if (errors == 0 && checked > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20 * (RANDOM_CYCLES + 20000));
    $display("TEST FAIL (watchdog)");
    $fatal(1);
  end

endmodule

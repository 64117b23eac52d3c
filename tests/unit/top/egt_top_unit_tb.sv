`timescale 1ps/1ps

module egt_top_unit_tb;
  import egt_pkg::*;

  localparam int HALF_PERIOD = 470;
  localparam int TCK_HALF = 20000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic                        core_clk = 1'b0;
  logic                        axi_clk = 1'b0;
  logic                        tck = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic                        axi_rst_n = 1'b0;
  logic                        trst_n = 1'b0;
  logic [TILES*HIT_W-1:0]      hit_data = '0;
  logic [TILES-1:0]            hit_valid = '0;
  logic [TILES*CLUSTER_W-1:0]  cluster_data = '0;
  logic [TILES-1:0]            cluster_valid = '0;
  logic [TILES-1:0]            cluster_ready;
  logic [VERTEX_W-1:0]         vertex_time = '0;
  logic                        vertex_valid = 1'b0;
  logic [COLUMNS*TAG_W-1:0]    tag_data;
  logic [COLUMNS-1:0]          tag_valid;
  logic [COLUMNS-1:0]          tag_ready = '1;
  logic [BUS_W-1:0]            bus_in = '0;
  logic [BUS_W-1:0]            bus_out;
  logic [AXI_ADDR_W-1:0]       axi_awaddr = '0;
  logic                        axi_awvalid = 1'b0;
  logic                        axi_awready;
  logic [AXI_DATA_W-1:0]       axi_wdata = '0;
  logic [3:0]                  axi_wstrb = '0;
  logic                        axi_wvalid = 1'b0;
  logic                        axi_wready;
  logic [1:0]                  axi_bresp;
  logic                        axi_bvalid;
  logic                        axi_bready = 1'b0;
  logic [AXI_ADDR_W-1:0]       axi_araddr = '0;
  logic                        axi_arvalid = 1'b0;
  logic                        axi_arready;
  logic [AXI_DATA_W-1:0]       axi_rdata;
  logic [1:0]                  axi_rresp;
  logic                        axi_rvalid;
  logic                        axi_rready = 1'b0;
  logic                        tms = 1'b1;
  logic                        tdi = 1'b0;
  logic                        tdo;
  logic                        scan_en = 1'b0;
  logic [SCAN_CHANNELS-1:0]    scan_in = '0;
  logic [SCAN_CHANNELS-1:0]    scan_out;

  egt_top dut (.*);

  // clocks: the AXI clock rises with every other core edge
  always begin
    #HALF_PERIOD;
    core_clk = 1'b1;
    axi_clk = !axi_clk;
    #HALF_PERIOD;
    core_clk = 1'b0;
  end

  int edge_count = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #100;
  endtask

  task automatic axi_tick();
    @(posedge axi_clk);
    #100;
  endtask

  // AXI master
  task automatic axi_write(input logic [AXI_ADDR_W-1:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, output logic [1:0] response);
    bit taken;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobes;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do begin
      taken = axi_awready && axi_wready;
      axi_tick();
    end while (!taken);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do begin
      taken = axi_bvalid;
      response = axi_bresp;
      axi_tick();
    end while (!taken);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [AXI_ADDR_W-1:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit taken;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      taken = axi_arready;
      axi_tick();
    end while (!taken);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      taken = axi_rvalid;
      response = axi_rresp;
      data = axi_rdata;
      axi_tick();
    end while (!taken);
    axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [AXI_ADDR_W-1:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    check(response == OKAY, $sformatf("write 0x%05h answered %0d", address, response));
  endtask

  task automatic read_expect(input logic [AXI_ADDR_W-1:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY && data == expected,
          $sformatf("read 0x%05h gave %08h/%0d, expected %08h", address, data, response, expected));
  endtask

  // hits, clusters and vertex
  function automatic logic [11:0] corrected(input logic [11:0] hit_time, input logic [9:0] offset,
                                            input logic [5:0] walk, input logic [13:0] amplitude);
    int product;
    product = (int'(walk) * (255 - int'(amplitude[13:6]))) >> 6;
    return 12'(int'(hit_time) - int'(offset) - product);
  endfunction

  task automatic send_hit(input int lane, input logic [9:0] pad, input logic [11:0] hit_time,
                          input logic [13:0] amplitude);
    hit_data[HIT_W*lane +: HIT_W] = {pad, hit_time, amplitude};
    hit_valid[lane] = 1'b1;
    core_tick();
    hit_valid[lane] = 1'b0;
  endtask

  // returns the accepting edge
  task automatic send_cluster(input int tile, input logic [7:0] region, input logic [15:0] id,
                              output int accepted);
    bit taken;
    cluster_data[CLUSTER_W*tile +: CLUSTER_W] = {region, id, 16'h1234};
    cluster_valid[tile] = 1'b1;
    do begin
      taken = cluster_ready[tile];
      core_tick();
    end while (!taken);
    accepted = edge_count;
    cluster_valid[tile] = 1'b0;
  endtask

  // tag monitor, sampled between edges
  typedef struct {
    int edge_index;
    logic [63:0] word;
  } tag_record_t;

  tag_record_t tag_queue [COLUMNS][$];
  int accepted_count [TILES];
  int accept_edges [TILES][$];

  always @(negedge core_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (tag_valid[column] && tag_ready[column]) begin
        tag_queue[column].push_back('{edge_count + 1, tag_data[TAG_W*column +: TAG_W]});
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (cluster_valid[tile] && cluster_ready[tile]) begin
        accepted_count[tile]++;
        accept_edges[tile].push_back(edge_count + 1);
      end
    end
  end

  task automatic wait_tag(input int column, output tag_record_t record);
    int timeout;
    timeout = 200;
    while (tag_queue[column].size() == 0 && timeout > 0) begin
      core_tick();
      timeout--;
    end
    check(timeout > 0, $sformatf("no tag word on stream %0d", column));
    if (tag_queue[column].size() != 0) begin
      record = tag_queue[column].pop_front();
    end else begin
      record = '{0, '0};
    end
  endtask

  function automatic logic [63:0] tag_word(input bit is_tagged, input bit matched, input int tile,
                                           input logic [7:0] region, input logic [15:0] id,
                                           input logic [11:0] difference, input logic [9:0] seed,
                                           input logic [5:0] count);
    return {is_tagged, matched, 3'(tile), region, id, difference, seed, count, 7'b0};
  endfunction

  // TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #TCK_HALF;
    tdo_value = tdo;
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] value,
                           output logic [31:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    captured = '0;
    for (int position = 0; position < length; position++) begin
      tap_step(position == length - 1, value[position], bit_out);
      captured[position] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // addresses
  function automatic logic [17:0] calibration_address(input int lane, input int word, input bit upper);
    return 18'(32'h10000 + 32'h800 * lane + 8 * word + 4 * upper);
  endfunction

  function automatic logic [17:0] table_address(input int column, input int word);
    return 18'(32'h20000 + 32'h400 * column + 4 * word);
  endfunction

  // test data
  localparam logic [9:0] PAD = 10'd517;
  localparam logic [9:0] OFFSET = 10'd100;
  localparam logic [5:0] WALK = 6'd40;
  localparam logic [11:0] HIT_TIME = 12'd2000;
  localparam logic [13:0] AMPLITUDE = 14'd3000;
  localparam logic [7:0] REGION = 8'd77;
  localparam logic [9:0] PAD_LOW = 10'd510;
  localparam logic [9:0] PAD_HIGH = 10'd520;
  localparam logic [11:0] FLIGHT = 12'd300;
  localparam logic [15:0] VERTEX = 16'hA5C0;

  logic [63:0] calibration_word;
  logic [31:0] table_word;
  logic [31:0] data;
  logic [1:0]  response;
  logic [31:0] captured;
  logic [11:0] expected_time;
  logic [11:0] difference;
  tag_record_t record;
  int          accepted;
  int          first_accept;
  int          last_accept [TILES];
  int          latency;
  bit          both_ready;
  bit          wrong_slot;

  initial begin
    // watchdog
    #(200_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    calibration_word = {10'd7, 6'd2, 10'd300, 6'd63, OFFSET, WALK, 10'd5, 6'd1};
    table_word = {PAD_LOW, PAD_HIGH, FLIGHT};

    // reset, all domains; the TAP's reset needs an edge on trst_n
    #1;
    trst_n = 1'b1;
    #1;
    trst_n = 1'b0;
    repeat (20) core_tick();
    trst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) core_tick();

    // registers after reset
    read_expect(18'h00008, 32'd16);
    read_expect(18'h0000C, 32'd4);
    read_expect(18'h00004, 32'd0);
    read_expect(18'h00010, 32'hFF);

    // identification, and STATUS.FLUSH_ACTIVE through the flush of a lane disabled with no traffic
    tap_step(1'b0, 1'b0, captured[0]);
    tap_shift(1'b0, 32, 32'h0, captured);
    check(captured == 32'h2E67_0001, $sformatf("IDCODE %08h after trst_n", captured));
    write_ok(18'h00010, 32'hFB);
    read_expect(18'h00004, 32'h4);
    repeat (30) core_tick();
    read_expect(18'h00004, 32'h0);
    write_ok(18'h00010, 32'hFF);
    write_ok(18'h00008, 32'hFFFF_FF14);
    read_expect(18'h00008, 32'd20);

    // errors
    axi_write(table_address(2, REGION), table_word, 4'hf, response);
    check(response == SLVERR, "table write with LOAD clear not SLVERR");
    axi_read(calibration_address(2, 0, 0), data, response);
    check(response == SLVERR && data == 0, "calibration read with LOAD clear not SLVERR");
    axi_read(18'h00014, data, response);
    check(response == DECERR && data == 0, "read at 0x00014 not DECERR");
    axi_read(18'h14000, data, response);
    check(response == DECERR, "read at 0x14000 not DECERR");
    axi_write(18'h21000, 32'h1, 4'hf, response);
    check(response == DECERR, "write at 0x21000 not DECERR");
    axi_write(18'h0000C, 32'h7, 4'h7, response);
    check(response == SLVERR, "partial strobe write not SLVERR");
    read_expect(18'h0000C, 32'd4);

    // table load
    write_ok(18'h00000, 32'h1);
    send_hit(3, 10'd40, 12'd1470, 14'h3fff);
    read_expect(18'h00004, 32'h1);
    write_ok(calibration_address(2, PAD[9:2], 0), calibration_word[31:0]);
    write_ok(calibration_address(2, PAD[9:2], 1), calibration_word[63:32]);
    read_expect(calibration_address(2, PAD[9:2], 0), calibration_word[31:0]);
    read_expect(calibration_address(2, PAD[9:2], 1), calibration_word[63:32]);
    write_ok(calibration_address(3, 10, 0), 32'h0);
    write_ok(calibration_address(3, 10, 1), 32'h0);
    write_ok(table_address(2, REGION), 32'h0BAD_0BAD);
    write_ok(table_address(3, 5), {10'd0, 10'd1023, 12'd0});
    write_ok(table_address(1, 9), {10'd0, 10'd0, 12'd0});
    write_ok(table_address(0, 0), {10'd0, 10'd0, 12'd0});

    // a write and a read of one word in the same cycle: the read sees the write
    fork
      axi_write(table_address(2, REGION), table_word, 4'hf, response);
      axi_read(table_address(2, REGION), data, captured[1:0]);
    join
    check(response == OKAY && captured[1:0] == OKAY && data == table_word,
          $sformatf("same-cycle write and read gave %08h", data));
    read_expect(table_address(2, REGION), table_word);

    write_ok(18'h00000, 32'h0);
    read_expect(18'h00004, 32'h0);

    // one hit, one cluster on tile 2
    vertex_time = VERTEX;
    vertex_valid = 1'b1;
    core_tick();
    vertex_valid = 1'b0;
    send_hit(2, PAD, HIT_TIME, AMPLITUDE);
    core_tick();
    send_cluster(2, REGION, 16'hBEEF, accepted);
    wait_tag(2, record);
    expected_time = VERTEX[11:0] + FLIGHT;
    difference = corrected(HIT_TIME, OFFSET, WALK, AMPLITUDE) - expected_time;
    latency = record.edge_index - accepted;
    $display("tile 2 tag %016h, latency %0d, difference %0d", record.word, latency, $signed(difference));
    check(record.word == tag_word(1, 1, 2, REGION, 16'hBEEF, difference, PAD, 6'd1), "tag word of tile 2");
    // presented at c+19, so it leaves at c+20 with tag_ready high
    check(latency == 20, $sformatf("latency %0d", latency));

    // tile 6 shares the table and the stream, and has no hit
    send_cluster(6, REGION, 16'h0006, accepted);
    wait_tag(2, record);
    check(record.word == tag_word(0, 0, 6, REGION, 16'h0006, 12'd0, 10'd0, 6'd0), "tag word of tile 6");

    // a vertex accepted at the cluster's own edge is used
    while (!cluster_ready[2]) begin
      core_tick();
    end
    cluster_data[CLUSTER_W*2 +: CLUSTER_W] = {REGION, 16'hC0DE, 16'h0};
    cluster_valid[2] = 1'b1;
    vertex_time = VERTEX - 16'd2;
    vertex_valid = 1'b1;
    core_tick();
    cluster_valid[2] = 1'b0;
    vertex_valid = 1'b0;
    wait_tag(2, record);
    difference = corrected(HIT_TIME, OFFSET, WALK, AMPLITUDE) - (VERTEX[11:0] - 12'd2 + FLIGHT);
    check(record.word == tag_word(1, 1, 2, REGION, 16'hC0DE, difference, PAD, 6'd1),
          $sformatf("vertex at the accepting edge: %016h", record.word));

    // the hit sent while LOAD was set was dropped; the same hit now counts
    send_cluster(3, 8'd5, 16'h0301, accepted);
    wait_tag(3, record);
    check(record.word == tag_word(0, 0, 3, 8'd5, 16'h0301, 12'd0, 10'd0, 6'd0), "hit during load not dropped");
    send_hit(3, 10'd40, 12'd1470, 14'h3fff);
    core_tick();
    send_cluster(3, 8'd5, 16'h0302, accepted);
    wait_tag(3, record);
    check(record.word == tag_word(1, 1, 3, 8'd5, 16'h0302, 12'd0, 10'd40, 6'd1),
          $sformatf("hit after load: %016h", record.word));

    // slots and credits with the stream stalled
    tag_ready[1] = 1'b0;
    accepted_count[1] = 0;
    accepted_count[5] = 0;
    accept_edges[1].delete();
    accept_edges[5].delete();
    cluster_data[CLUSTER_W*1 +: CLUSTER_W] = {8'd9, 16'd0, 16'h0};
    cluster_data[CLUSTER_W*5 +: CLUSTER_W] = {8'd9, 16'd256, 16'h0};
    cluster_valid[1] = 1'b1;
    cluster_valid[5] = 1'b1;
    both_ready = 1'b0;
    wrong_slot = 1'b0;
    last_accept[1] = -1;
    last_accept[5] = -1;
    for (int cycle = 0; cycle < 140; cycle++) begin
      if (cycle == 80) begin
        check(accepted_count[1] == CREDITS_PER_TILE && accepted_count[5] == CREDITS_PER_TILE,
              $sformatf("stalled stream took %0d and %0d clusters", accepted_count[1], accepted_count[5]));
        check(tag_queue[1].size() == 0, "tag word left a stalled stream");
        tag_ready[1] = 1'b1;
      end
      both_ready |= cluster_ready[1] && cluster_ready[5];
      for (int tile = 1; tile <= 5; tile += 4) begin
        if (cluster_ready[tile]) begin
          if (last_accept[tile] >= 0 && ((edge_count + 1 - last_accept[tile]) % 2) != 0) begin
            wrong_slot = 1'b1;
          end
          last_accept[tile] = edge_count + 1;
        end
      end
      core_tick();
      cluster_data[CLUSTER_W*1 + 16 +: 16] = 16'(accepted_count[1]);
      cluster_data[CLUSTER_W*5 + 16 +: 16] = 16'(accepted_count[5] + 256);
    end
    cluster_valid[1] = 1'b0;
    cluster_valid[5] = 1'b0;
    repeat (30) core_tick();
    check(!both_ready, "tiles 1 and 5 ready in one cycle");
    check(!wrong_slot, "a ready outside the tile's slot parity");

    // every word left, in order per tile; the first word's credit came back
    check(tag_queue[1].size() == accepted_count[1] + accepted_count[5],
          $sformatf("%0d words for %0d clusters", tag_queue[1].size(), accepted_count[1] + accepted_count[5]));
    begin
      int next_id [2];
      int tile_of_first;
      next_id[0] = 0;
      next_id[1] = 256;
      record = tag_queue[1][0];
      tile_of_first = int'(record.word[61:59]);
      $display("stall release: first word of tile %0d accepted at %0d left at %0d, next acceptance of that tile at %0d",
               tile_of_first, accept_edges[tile_of_first][0], record.edge_index,
               accept_edges[tile_of_first][CREDITS_PER_TILE]);
      check(accept_edges[tile_of_first][CREDITS_PER_TILE] - record.edge_index <= 3,
            "returned credit not used within three edges");
      while (tag_queue[1].size() != 0) begin
        record = tag_queue[1].pop_front();
        if (record.word[61:59] == 3'd1) begin
          check(record.word[50:35] == 16'(next_id[0]), $sformatf("tile 1 order: %0d", record.word[50:35]));
          next_id[0]++;
        end else begin
          check(record.word[61:59] == 3'd5, "tile index on stream 1");
          check(record.word[50:35] == 16'(next_id[1]), $sformatf("tile 5 order: %0d", record.word[50:35]));
          next_id[1]++;
        end
      end
    end

    // full rate with the stream ready: one cluster every two cycles per tile
    accepted_count[0] = 0;
    accepted_count[4] = 0;
    accept_edges[0].delete();
    tag_queue[0].delete();
    cluster_data[0 +: CLUSTER_W] = {8'd0, 16'h0, 16'h0};
    cluster_data[CLUSTER_W*4 +: CLUSTER_W] = {8'd0, 16'h4, 16'h0};
    cluster_valid[0] = 1'b1;
    cluster_valid[4] = 1'b1;
    repeat (10) core_tick();
    accepted_count[0] = 0;
    accepted_count[4] = 0;
    repeat (100) core_tick();
    check(accepted_count[0] == 50 && accepted_count[4] == 50,
          $sformatf("full rate took %0d and %0d clusters in 100 cycles", accepted_count[0], accepted_count[4]));
    begin
      int first_leave;
      first_leave = 0;
      foreach (tag_queue[0][index]) begin
        if (first_leave == 0 && tag_queue[0][index].word[61:59] == 3'd0) begin
          first_leave = tag_queue[0][index].edge_index;
        end
      end
      $display("full rate: tile 0 accepted at %0d, %0d, ..., first word left at %0d, acceptance %0d at %0d",
               accept_edges[0][0], accept_edges[0][1], first_leave, CREDITS_PER_TILE + 1,
               accept_edges[0][CREDITS_PER_TILE]);
      check(accept_edges[0][CREDITS_PER_TILE] - accept_edges[0][0] == 2 * CREDITS_PER_TILE, "full rate bubble");
    end

    // core reset alone in mid-traffic: ready and valid fall at once
    #200;
    core_rst_n = 1'b0;
    #1;
    check(cluster_ready == '0 && tag_valid == '0 && !axi_awready && !axi_arready,
          "handshake outputs did not fall with the core reset");
    cluster_valid[0] = 1'b0;
    cluster_valid[4] = 1'b0;
    repeat (16) core_tick();
    core_rst_n = 1'b1;
    repeat (4) core_tick();
    for (int column = 0; column < COLUMNS; column++) begin
      tag_queue[column].delete();
    end
    read_expect(18'h00008, 32'd20);
    send_cluster(2, REGION, 16'hD00D, accepted);
    wait_tag(2, record);
    check(record.word == tag_word(0, 0, 2, REGION, 16'hD00D, 12'd0, 10'd0, 6'd0),
          $sformatf("after core reset, window not empty: %016h", record.word));

    // BIST through the TAP, with LOAD set
    write_ok(18'h00000, 32'h1);
    read_expect(18'h00004, 32'h1);
    repeat (2) tap_step(1'b0, 1'b0, captured[0]);
    tap_shift(1'b1, 4, 32'b0100, captured);
    tap_shift(1'b0, 14, 32'h1, captured);
    repeat (20) core_tick();
    read_expect(18'h00004, 32'h3);
    axi_read(table_address(2, REGION), data, response);
    check(response == SLVERR, "table read during BIST not SLVERR");
    repeat (3000) core_tick();
    read_expect(18'h00004, 32'h1);
    repeat (4) tap_step(1'b0, 1'b0, captured[0]);
    tap_shift(1'b0, 14, 32'h1, captured);
    $display("BIST status %04h", captured[13:0]);
    check(captured[13:12] == 2'b10 && captured[11:0] == 12'h0, $sformatf("BIST status %04h", captured[13:0]));
    read_expect(table_address(2, REGION), 32'h0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

module bist_tb;
  import egt_pkg::*;

  localparam int MARCH_CYCLES = 2564;
  localparam int OPERATIONS = 10 * 256;

  typedef struct packed {
    logic       write;
    logic [7:0] address;
    logic       value;
  } operation_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;

  logic                   bist_mode;
  logic                   bist_read;
  logic                   bist_write;
  logic [SRAM_ADDR_W-1:0] bist_addr;
  logic                   bist_data;
  logic                   bist_check;
  logic                   bist_expect;
  logic                   bist_clear;
  logic                   done;

  logic                   table_mode = 1'b0;
  logic                   table_read = 1'b0;
  logic                   table_write = 1'b0;
  logic [SRAM_ADDR_W-1:0] table_addr = '0;
  logic [LANE_SRAM_W-1:0] table_wdata = '0;
  logic                   func_read = 1'b0;
  logic [SRAM_ADDR_W-1:0] func_addr = '0;

  logic [SRAMS-1:0]       fail;
  logic [LANE_SRAM_W-1:0] read_data [SRAMS];

  int         errors = 0;
  operation_t expected [$];
  int         operation_index = 0;
  logic       pending_read = 1'b0;
  logic       pending_value = 1'b0;
  logic [SRAMS-1:0] stuck_mask = '0;

  always #0.5 clk = ~clk;

  egt_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .bist_mode   (bist_mode),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .done        (done)
  );

  for (genvar lane = 0; lane < TILES; lane++) begin : g_lane
    egt_sram_lane u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .table_mode  (table_mode),
      .bist_mode   (bist_mode),
      .func_read   (func_read),
      .func_addr   (func_addr),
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
      .bist_fail   (fail[lane]),
      .read_data   (read_data[lane])
    );
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_table
    logic [TABLE_SRAM_W-1:0] table_read_data;

    egt_sram_table u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .table_mode  (table_mode),
      .bist_mode   (bist_mode),
      .func_read   (func_read),
      .func_addr   (func_addr),
      .table_read  (table_read),
      .table_write (table_write),
      .table_addr  (table_addr),
      .table_wdata (table_wdata[TABLE_SRAM_W-1:0]),
      .bist_read   (bist_read),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (fail[TILES + column]),
      .read_data   (table_read_data)
    );

    assign read_data[TILES + column] = LANE_SRAM_W'(table_read_data);
  end

  function automatic logic [LANE_SRAM_W-1:0] pattern(int address);
    return {32'(address * 32'h9e37_79b9), 32'(address * 32'h0101_0101 ^ 32'h5a5a_0f0f)};
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // expected march, one entry per operation
  task automatic build_march();
    for (int address = 0; address < 256; address++) begin
      expected.push_back('{1'b1, 8'(address), 1'b0});
    end
    for (int element = 1; element <= 4; element++) begin
      logic read_value;
      read_value = element[0] ? 1'b0 : 1'b1;
      for (int step = 0; step < 256; step++) begin
        int address;
        address = element >= 3 ? 255 - step : step;
        expected.push_back('{1'b0, 8'(address), read_value});
        expected.push_back('{1'b1, 8'(address), !read_value});
      end
    end
    for (int address = 0; address < 256; address++) begin
      expected.push_back('{1'b0, 8'(address), 1'b0});
    end
  endtask

  // operation monitor against the march
  always @(posedge clk) begin
    if (rst_n) begin
      check(!(bist_read && bist_write), "read and write together");
      if (bist_read || bist_write) begin
        check(bist_mode, "operation outside BIST mode");
        if (operation_index < expected.size()) begin
          check(bist_write == expected[operation_index].write, $sformatf("operation %0d kind", operation_index));
          check(bist_addr == expected[operation_index].address, $sformatf("operation %0d address %0d", operation_index, bist_addr));
          if (bist_write) begin
            check(bist_data == expected[operation_index].value, $sformatf("operation %0d data", operation_index));
          end
        end else begin
          check(1'b0, "operation beyond the march");
        end
        operation_index <= operation_index + 1;
      end
      if (bist_clear) begin
        operation_index <= 0;
      end
      check(bist_check == pending_read, "check not one cycle after the read");
      if (bist_check) begin
        check(bist_expect == pending_value, "expected value of the check");
      end
      pending_read <= bist_read;
      pending_value <= expected[operation_index < expected.size() ? operation_index : 0].value;
    end else begin
      pending_read <= 1'b0;
    end
  end

  task automatic reset_core(input int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    cycles(1);
  endtask

  task automatic march(input logic [SRAMS-1:0] expected_fail);
    int count;
    count = 0;
    run = 1'b1;
    do begin
      cycles(1);
      count++;
      if (count == 3) begin
        check(fail == '0, "fail flags not cleared at start");
      end
      if (!done) begin
        check(bist_mode, "BIST mode low before done");
      end
    end while (!done && count < 2 * MARCH_CYCLES);
    $display("FIGURE bist_cycles %0d", count);
    check(count == MARCH_CYCLES, $sformatf("march took %0d cycles", count));
    check(operation_index == OPERATIONS, $sformatf("%0d operations", operation_index));
    check(!bist_mode, "BIST mode high after done");
    check(fail == expected_fail, $sformatf("fail flags %b, expected %b", fail, expected_fail));
  endtask

  task automatic table_access(input logic write, input int address, input logic [LANE_SRAM_W-1:0] data);
    table_read = !write;
    table_write = write;
    table_addr = 8'(address);
    table_wdata = data;
    cycles(1);
    table_read = 1'b0;
    table_write = 1'b0;
  endtask

  task automatic check_cleared();
    for (int address = 0; address < 256; address += 37) begin
      func_read = 1'b1;
      func_addr = 8'(address);
      cycles(1);
      func_read = 1'b0;
      for (int sram = 0; sram < SRAMS; sram++) begin
        check(read_data[sram] == '0, $sformatf("word after march, sram %0d address %0d", sram, address));
      end
    end
  endtask

  initial begin
    string stuck_path;

    build_march();
    if ($value$plusargs("stuck_ram=%s", stuck_path)) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        string path;
        path = sram < TILES ? $sformatf("bist_tb.g_lane[%0d].u_sram.u_ram", sram)
                            : $sformatf("bist_tb.g_table[%0d].u_sram.u_ram", sram - TILES);
        stuck_mask[sram] = path == stuck_path;
      end
      check(stuck_mask != '0, "stuck_ram names no SRAM");
    end

    reset_core(16);
    check(!done && !bist_mode && fail == '0, "state after reset");

    // table port writes, functional port reads, functional port never writes
    table_mode = 1'b1;
    for (int address = 0; address < 256; address += 37) begin
      table_access(1'b1, address, pattern(address));
    end
    for (int address = 0; address < 256; address += 37) begin
      table_access(1'b0, address, '0);
      for (int sram = 0; sram < SRAMS; sram++) begin
        logic [LANE_SRAM_W-1:0] word;
        word = pattern(address);
        if (sram >= TILES) begin
          word[LANE_SRAM_W-1:TABLE_SRAM_W] = '0;
        end
        check(read_data[sram] == word, $sformatf("table read sram %0d address %0d", sram, address));
      end
    end
    table_mode = 1'b0;
    table_write = 1'b1;
    table_wdata = '1;
    func_addr = 8'd37;
    cycles(2);
    table_write = 1'b0;
    func_read = 1'b1;
    cycles(1);
    func_read = 1'b0;
    check(read_data[0] == pattern(37), "write through the functional port");

    // clean or faulty march, with the table port busy: BIST wins
    table_mode = 1'b1;
    table_write = 1'b1;
    table_wdata = '1;
    march(stuck_mask);
    table_mode = 1'b0;
    table_write = 1'b0;
    if (stuck_mask == '0) begin
      check_cleared();
    end

    // done holds while run stays high, and after it falls
    cycles(50);
    check(done && !bist_mode, "done held with run high");
    run = 1'b0;
    cycles(50);
    check(done && !bist_mode, "done held after run fell");

    // second run clears done and the flags
    march(stuck_mask);

    // run falling mid-march stops it
    run = 1'b0;
    cycles(3);
    run = 1'b1;
    cycles(500);
    check(bist_mode && !done, "march running");
    run = 1'b0;
    cycles(2);
    check(!bist_mode && !done, "march stopped by run");
    cycles(3000);
    check(!bist_mode && !done, "stopped march stays stopped");

    // core reset mid-march; run held high starts nothing
    run = 1'b1;
    cycles(700);
    rst_n = 1'b0;
    cycles(1);
    check(!bist_mode && !done && fail == '0, "reset stops the march");
    cycles(15);
    rst_n = 1'b1;
    cycles(3000);
    check(!bist_mode && !done, "run held through reset started a march");
    run = 1'b0;
    cycles(2);
    march(stuck_mask);

    // run rising in the first cycle after reset starts a march
    run = 1'b0;
    rst_n = 1'b0;
    cycles(16);
    rst_n = 1'b1;
    march(stuck_mask);

    if (errors == 0) begin
      $display("TEST PASS bist_tb");
    end else begin
      $fatal(1, "TEST FAIL bist_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "TEST FAIL bist_tb, watchdog");
  end

endmodule

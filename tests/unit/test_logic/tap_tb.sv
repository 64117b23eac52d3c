module tap_tb;
  import egt_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h2E67_0001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic                   bist_run;
  logic                   test_mode;
  logic                   run;
  logic                   bist_mode;
  logic                   bist_read;
  logic                   bist_write;
  logic [SRAM_ADDR_W-1:0] bist_addr;
  logic                   bist_data;
  logic                   bist_check;
  logic                   bist_expect;
  logic                   bist_clear;
  logic                   done;
  logic [SRAMS-1:0]       fail;
  logic [SRAMS-1:0]       stuck_mask = '0;
  longint                 core_cycles = 0;
  int                     errors = 0;

  // core clock 941 ps, tck 40 ns from an unrelated phase
  always #0.4705 clk = ~clk;

  initial begin
    #7.3;
    forever #20 tck = ~tck;
  end

  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
  end

  // core cycles from the run bit to done
  longint run_rise = 0;

  always @(posedge bist_run) begin
    run_rise = core_cycles;
  end

  always @(posedge done) begin
    $display("FIGURE bist_run_to_done_cycles %0d", core_cycles - run_rise);
  end

  egt_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_run  (bist_run),
    .test_mode (test_mode),
    .bist_done (done),
    .bist_fail (fail)
  );

  sync_2ff u_run_sync (
    .clk (clk),
    .d   (bist_run),
    .q   (run)
  );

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
    logic [LANE_SRAM_W-1:0] read_data;

    egt_sram_lane u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .table_mode  (1'b0),
      .bist_mode   (bist_mode),
      .func_read   (1'b0),
      .func_addr   ('0),
      .table_read  (1'b0),
      .table_write (1'b0),
      .table_addr  ('0),
      .table_wdata ('0),
      .bist_read   (bist_read),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (fail[lane]),
      .read_data   (read_data)
    );
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_table
    logic [TABLE_SRAM_W-1:0] read_data;

    egt_sram_table u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .table_mode  (1'b0),
      .bist_mode   (bist_mode),
      .func_read   (1'b0),
      .func_addr   ('0),
      .table_read  (1'b0),
      .table_write (1'b0),
      .table_addr  ('0),
      .table_wdata ('0),
      .bist_read   (bist_read),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (fail[TILES + column]),
      .read_data   (read_data)
    );
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // tester drives after the falling edge and samples tdo at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #2;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic tms_reset();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, code[bit_index], captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
  endtask

  // shifts length bits; with pause_at >= 0 it passes through Pause-DR after that bit
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                          input int pause_at = -1);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      logic bit_out;
      step(bit_index == length - 1 || bit_index == pause_at, data_in[bit_index], bit_out);
      data_out[bit_index] = bit_out;
      if (bit_index == pause_at && bit_index != length - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic read_idcode(input string when);
    logic [63:0] data_out;
    shift_dr(32, 64'h0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h %s", data_out[31:0], when));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] data_in;
    logic [63:0] data_out;
    load_ir(code);
    data_in = 64'h0000_0000_000b_5a93 ^ 64'(code);
    shift_dr(24, data_in, data_out);
    check(data_out[23:0] == {data_in[22:0], 1'b0}, $sformatf("bypass of code %b gave %h", code, data_out[23:0]));
  endtask

  task automatic bist_status(input logic start, output logic [13:0] status);
    logic [63:0] data_out;
    shift_dr(14, 64'(start), data_out);
    status = data_out[13:0];
  endtask

  task automatic bist_to_done();
    logic [13:0] status;
    int          polls;
    bist_status(1'b1, status);
    polls = 0;
    do begin
      repeat (10) move(1'b0);
      bist_status(1'b1, status);
      polls++;
    end while (!status[13] && polls < 40);
    check(status[13], "BIST not done through the TAP");
    check(status[12] == (stuck_mask != '0), $sformatf("fail bit %b", status[12]));
    check(status[11:0] == stuck_mask, $sformatf("fail_by_sram %b, expected %b", status[11:0], stuck_mask));
  endtask

  initial begin
    string       stuck_path;
    logic [3:0]  captured;
    logic [13:0] status;
    logic [63:0] data_out;

    if ($value$plusargs("stuck_ram=%s", stuck_path)) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        string path;
        path = sram < TILES ? $sformatf("tap_tb.g_lane[%0d].u_sram.u_ram", sram)
                            : $sformatf("tap_tb.g_table[%0d].u_sram.u_ram", sram - TILES);
        stuck_mask[sram] = path == stuck_path;
      end
      check(stuck_mask != '0, "stuck_ram names no SRAM");
    end

    // trst_n for two tck cycles, the core reset with it
    repeat (2) @(posedge tck);
    #3;
    trst_n = 1'b1;
    rst_n = 1'b1;
    check(!bist_run && !test_mode && tdo == 1'b0, "TAP outputs after reset");

    // IDCODE is the instruction after reset
    move(1'b0);
    read_idcode("after trst_n");
    shift_dr(32, 64'h0, data_out, 9);
    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h through Pause-DR", data_out[31:0]));

    // BYPASS for 1111 and every undefined code
    for (int code = 0; code < 16; code++) begin
      if (code != 4'b0001 && code != 4'b0100 && code != 4'b0101) begin
        check_bypass(4'(code));
      end
    end

    // instruction register through Pause-IR
    load_ir(4'b1111);
    step(1'b1, 1'b0, captured[0]);
    step(1'b1, 1'b0, captured[0]);
    step(1'b0, 1'b0, captured[0]);
    step(1'b0, 1'b0, captured[0]);
    step(1'b0, 1'b1, captured[0]);
    step(1'b1, 1'b0, captured[1]);
    step(1'b0, 1'b0, data_out[0]);
    step(1'b0, 1'b0, data_out[0]);
    step(1'b1, 1'b0, data_out[0]);
    step(1'b0, 1'b0, data_out[0]);
    step(1'b0, 1'b0, captured[2]);
    step(1'b1, 1'b0, captured[3]);
    step(1'b1, 1'b0, data_out[0]);
    step(1'b0, 1'b0, data_out[0]);
    check(captured == 4'b0001, $sformatf("Capture-IR through Pause-IR gave %b", captured));
    read_idcode("loaded through Pause-IR");
    load_ir(4'b1111);
    tms_reset();
    read_idcode("after a TMS reset");

    // scan control sets and clears test mode
    load_ir(4'b0101);
    shift_dr(1, 64'h1, data_out);
    check(data_out[0] == 1'b0 && test_mode, "SCAN_CTRL set");
    shift_dr(1, 64'h1, data_out);
    check(data_out[0] == 1'b1 && test_mode, "SCAN_CTRL read back");
    shift_dr(1, 64'h0, data_out);
    check(data_out[0] == 1'b1 && !test_mode, "SCAN_CTRL clear");
    shift_dr(1, 64'h1, data_out);
    check(test_mode, "SCAN_CTRL set again");
    load_ir(4'b0001);
    read_idcode("in test mode");
    check(test_mode, "test mode lost by an instruction change");
    tms_reset();
    check(!test_mode, "test mode kept through Test-Logic-Reset");
    load_ir(4'b0101);
    shift_dr(1, 64'h1, data_out);
    trst_n = 1'b0;
    #1;
    check(!test_mode, "test mode kept through trst_n");
    @(posedge tck);
    #3;
    trst_n = 1'b1;
    move(1'b0);

    // BIST started and read through the TAP
    load_ir(4'b0100);
    bist_status(1'b0, status);
    check(status == '0, $sformatf("status %b before BIST", status));
    bist_to_done();
    bist_status(1'b0, status);
    check(status[13] && status[11:0] == stuck_mask, "status after run cleared");
    check(!bist_run && !bist_mode, "run bit cleared");
    repeat (4) move(1'b0);
    bist_to_done();
    bist_status(1'b0, status);

    // trst_n stops a running march
    bist_status(1'b1, status);
    repeat (20) move(1'b0);
    check(bist_mode && !done, "march running before trst_n");
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #3;
    trst_n = 1'b1;
    repeat (100) @(posedge clk);
    check(!bist_run && !bist_mode && !done, "trst_n did not stop the march");
    move(1'b0);
    read_idcode("after trst_n mid-march");

    // Test-Logic-Reset also stops it
    load_ir(4'b0100);
    bist_status(1'b1, status);
    repeat (20) move(1'b0);
    check(bist_mode, "march running before Test-Logic-Reset");
    tms_reset();
    repeat (100) @(posedge clk);
    check(!bist_run && !bist_mode && !done, "Test-Logic-Reset did not stop the march");

    // core reset reads as not done
    load_ir(4'b0100);
    bist_to_done();
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) move(1'b0);
    bist_status(1'b1, status);
    check(status == '0, $sformatf("status %b after a core reset", status));
    check(!bist_mode, "core reset with run high restarted BIST");

    if (errors == 0) begin
      $display("TEST PASS tap_tb");
    end else begin
      $fatal(1, "TEST FAIL tap_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "TEST FAIL tap_tb, watchdog");
  end

endmodule

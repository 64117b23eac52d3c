package xcheck_pkg;
  longint core_cycle = 0;
  bit     counting = 1'b0;
  int     accesses [string];
  longint first_access [string];
  longint last_access [string];
endpackage

// accesses of one SRAM, at its pins
module sram_access_monitor (
  input logic clk,
  input logic ce
);
  string name;

  initial begin
    name = $sformatf("%m");
  end

  always @(posedge clk) begin
    if (ce === 1'b1 && xcheck_pkg::counting) begin
      if (!xcheck_pkg::accesses.exists(name)) begin
        xcheck_pkg::accesses[name] = 0;
        xcheck_pkg::first_access[name] = xcheck_pkg::core_cycle;
      end
      xcheck_pkg::accesses[name]++;
      xcheck_pkg::last_access[name] = xcheck_pkg::core_cycle;
    end
  end
endmodule

bind fakeram_256x64 sram_access_monitor u_access_monitor (.clk(clk), .ce(ce_in));
bind fakeram7_256x32 sram_access_monitor u_access_monitor (.clk(clk), .ce(ce_in));

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 300;
  localparam int BIST_LIMIT_CYCLES = 50000;
  localparam int BIST_DR_W = 14;
  localparam int IDCODE_DR_W = 32;
  localparam logic [3:0] BIST = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h2E67_0001;
  localparam int SRAMS = 12;
  // the integration notes' wait in Run-Test/Idle, and its test here: done must be seen at the first read
  localparam int WAIT_TCK = 70;
  // SRAM accesses stop within this many core cycles of the reset that cuts a run short
  localparam int STOP_CYCLES = 8;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic [8*36-1:0] hit_data = '0;
  logic [7:0]      hit_valid = '0;
  logic [8*40-1:0] cluster_data = '0;
  logic [7:0]      cluster_valid = '0;
  logic [7:0]      cluster_ready;
  logic [15:0]     vertex_time = '0;
  logic            vertex_valid = 1'b0;
  logic [4*64-1:0] tag_data;
  logic [3:0]      tag_valid;
  logic [3:0]      tag_ready = '1;
  logic [287:0]    bus_in = '0;
  logic [287:0]    bus_out;
  logic [17:0]     axi_awaddr = '0;
  logic            axi_awvalid = 1'b0;
  logic            axi_awready;
  logic [31:0]     axi_wdata = '0;
  logic [3:0]      axi_wstrb = '0;
  logic            axi_wvalid = 1'b0;
  logic            axi_wready;
  logic [1:0]      axi_bresp;
  logic            axi_bvalid;
  logic            axi_bready = 1'b1;
  logic [17:0]     axi_araddr = '0;
  logic            axi_arvalid = 1'b0;
  logic            axi_arready;
  logic [31:0]     axi_rdata;
  logic [1:0]      axi_rresp;
  logic            axi_rvalid;
  logic            axi_rready = 1'b1;
  logic            scan_en = 1'b0;
  logic [35:0]     scan_in = '0;
  logic [35:0]     scan_out;

  longint core_cycles = 0;
  int     errors = 0;
  string  omit = "";

  // core clock 942 ps in simulation, the AXI clock rising on every other core edge
  always begin
    #0.471;
    core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.471;
    core_clk = 1'b0;
  end

  // tck 40 ns, unrelated in phase
  initial begin
    #7.3;
    forever #20 tck = ~tck;
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    xcheck_pkg::core_cycle <= core_cycles + 1;
  end

  egt_top dut (.*);

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at core cycle %0d: %s", core_cycles, message);
    end
  endtask

  // resets as the integration notes ask: core and AXI held for 32 core cycles,
  // trst_n pulsed for three tck cycles; +omit=NAME leaves one of them out
  task automatic apply_resets();
    if (omit == "core_rst_n") core_rst_n = 1'b1;
    if (omit == "axi_rst_n") axi_rst_n = 1'b1;
    if (omit == "trst_n") trst_n = 1'b1;
    repeat (3) @(posedge tck);
    if (omit != "trst_n") trst_n = 1'b1;
    repeat (32) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // every control output known at each core falling edge, tdo at each tck rising edge
  task automatic check_known(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(cluster_ready)) fail($sformatf("cluster_ready = %b", cluster_ready));
      if ($isunknown(tag_valid)) fail($sformatf("tag_valid = %b", tag_valid));
      if ($isunknown({axi_awready, axi_wready, axi_arready}))
        fail($sformatf("AXI ready awready %b wready %b arready %b", axi_awready, axi_wready, axi_arready));
      if ($isunknown({axi_bvalid, axi_rvalid}))
        fail($sformatf("AXI valid bvalid %b rvalid %b", axi_bvalid, axi_rvalid));
      if ($isunknown(scan_out)) fail($sformatf("scan_out = %b", scan_out));
      if (cycle % 42 == 0 && $isunknown(tdo)) fail($sformatf("tdo = %b", tdo));
    end
  endtask

  // TAP: the tester drives after the falling edge and samples tdo at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #2;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, code[bit_index], captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic shift_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      step(bit_index == width - 1, data_in[bit_index], data_out[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic note_step(input string name, input string run);
    $display("bist step %s (%s) at core cycle %0d", name, run, core_cycles);
  endtask

  // SRAM accesses since the counts were cleared: total span over all SRAMs, and the fewest and most of one SRAM
  task automatic access_summary(output longint first, output longint last, output int fewest, output int most);
    first = -1;
    last = -1;
    fewest = -1;
    most = 0;
    if (xcheck_pkg::accesses.num() != SRAMS) fail($sformatf("%0d of %0d SRAMs accessed", xcheck_pkg::accesses.num(), SRAMS));
    foreach (xcheck_pkg::accesses[name]) begin
      if (first < 0 || xcheck_pkg::first_access[name] < first) first = xcheck_pkg::first_access[name];
      if (xcheck_pkg::last_access[name] > last) last = xcheck_pkg::last_access[name];
      if (fewest < 0 || xcheck_pkg::accesses[name] < fewest) fewest = xcheck_pkg::accesses[name];
      if (xcheck_pkg::accesses[name] > most) most = xcheck_pkg::accesses[name];
    end
  endtask

  task automatic clear_accesses();
    xcheck_pkg::accesses.delete();
    xcheck_pkg::first_access.delete();
    xcheck_pkg::last_access.delete();
    xcheck_pkg::counting = 1'b1;
  endtask

  // the BIST steps of the integration notes, from Test-Logic-Reset or Run-Test/Idle
  task automatic bist_select(input string run, input logic from_reset);
    note_step("select", run);
    if (from_reset) move(1'b0);
    load_ir(BIST);
  endtask

  task automatic bist_start(input string run);
    logic [31:0] unused;
    note_step("start", run);
    shift_dr(BIST_DR_W, 32'd1, unused);
  endtask

  task automatic bist_wait(input string run, input int tck_cycles);
    note_step("wait", run);
    repeat (tck_cycles) move(1'b0);
  endtask

  task automatic bist_read(input string run, input logic keep_running, output logic [BIST_DR_W-1:0] status);
    logic [31:0] data;
    note_step("read status", run);
    shift_dr(BIST_DR_W, 32'(keep_running), data);
    status = data[BIST_DR_W-1:0];
    $display("bist: %s status done %b fail %b fail_by_sram %b", run, status[13], status[12], status[11:0]);
  endtask

  task automatic bist_finish(input string run);
    logic [31:0] unused;
    note_step("finish", run);
    shift_dr(BIST_DR_W, 32'd0, unused);
  endtask

  // a whole run: select, start, wait, read status, finish; done must show at the first read
  task automatic bist_run(input string run, input logic from_reset, input logic [SRAMS-1:0] expected_fail,
                          input logic report);
    logic [BIST_DR_W-1:0] status;
    longint start;
    longint first;
    longint last;
    int fewest;
    int most;
    clear_accesses();
    start = core_cycles;
    bist_select(run, from_reset);
    bist_start(run);
    bist_wait(run, WAIT_TCK);
    bist_read(run, 1'b1, status);
    if (status[13] !== 1'b1) fail($sformatf("%s: BIST done not seen at the first read after %0d tck cycles", run, WAIT_TCK));
    if (status[12] !== |expected_fail || status[11:0] !== expected_fail)
      fail($sformatf("%s: fail %b fail_by_sram %b, expected %b", run, status[12], status[11:0], expected_fail));
    if (core_cycles - start >= BIST_LIMIT_CYCLES) fail($sformatf("%s: BIST took %0d cycles", run, core_cycles - start));
    access_summary(first, last, fewest, most);
    if (report) begin
      $display("FIGURE bist_tap_cycles %0d", core_cycles - start);
      $display("FIGURE bist_march_cycles %0d", last - first + 1);
      $display("FIGURE bist_sram_accesses %0d", most);
    end
    // March C- is ten operations on each of the 256 words, back to back
    if (fewest != 2560 || most != 2560 || last - first + 1 != 2560)
      fail($sformatf("%s: SRAM accesses %0d to %0d over %0d cycles, expected 2560", run, fewest, most, last - first + 1));
    bist_finish(run);
    access_summary(first, last, fewest, most);
    if (most != 2560) fail($sformatf("%s: SRAM accessed after done", run));
    bist_read(run, 1'b0, status);
    if (status !== {1'b1, |expected_fail, expected_fail})
      fail($sformatf("%s: status %b after finish, expected done and the same flags", run, status));
  endtask

  // stop a run with trst_n or the core reset, part-way through the march
  task automatic bist_cut_short(input string run, input string cause);
    logic [BIST_DR_W-1:0] status;
    logic [31:0] idcode;
    longint cut;
    longint first;
    longint last;
    int fewest;
    int most;
    clear_accesses();
    bist_select(run, 1'b0);
    bist_start(run);
    bist_wait(run, 20);
    @(posedge tck);
    #3;
    cut = core_cycles;
    $display("bist: %s cut short by %s at core cycle %0d", run, cause, cut);
    if (cause == "trst_n") begin
      trst_n = 1'b0;
      repeat (2) @(posedge tck);
      #3;
      trst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      repeat (16) @(posedge core_clk);
      #0.2;
      core_rst_n = 1'b1;
    end
    repeat (40) @(posedge core_clk);
    access_summary(first, last, fewest, most);
    if (most == 0 || most >= 2560) fail($sformatf("%s: %0d SRAM accesses before the cut, not part of a run", run, most));
    if (last > cut + STOP_CYCLES)
      fail($sformatf("%s: SRAM accessed %0d core cycles after %s", run, last - cut, cause));
    $display("bist: %s last SRAM access %0d core cycles after %s, %0d of 2560 accesses done", run, last - cut, cause, most);

    if (cause == "trst_n") begin
      // the TAP is back in Test-Logic-Reset with IDCODE, the run bit cleared and no status
      move(1'b0);
      shift_dr(IDCODE_DR_W, 32'd0, idcode);
      if (idcode !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %h after trst_n", run, idcode));
      load_ir(BIST);
      bist_read(run, 1'b0, status);
      if (status !== '0) fail($sformatf("%s: status %b after trst_n, expected 0", run, status));
    end else begin
      // the run bit is still set; a core reset needs it to fall and rise again before the next run
      bist_wait(run, WAIT_TCK);
      bist_read(run, 1'b1, status);
      if (status !== '0) fail($sformatf("%s: status %b after the core reset, expected 0", run, status));
      access_summary(first, last, fewest, most);
      if (last > cut + STOP_CYCLES) fail($sformatf("%s: BIST started again with the run bit held through the core reset", run));
      bist_finish(run);
    end
  endtask

  // BIST started and read through the TAP, counted in core cycles from the first
  // TAP step to the status read that shows done; then runs cut short by each reset
  task automatic run_bist();
    string stuck;
    int index;
    logic [SRAMS-1:0] expected_fail = '0;
    if ($value$plusargs("stuck_ram=%s", stuck)) begin
      if ($sscanf(stuck, "xcheck_tb.dut.g_lane[%d]", index) == 1) expected_fail[index] = 1'b1;
      else if ($sscanf(stuck, "xcheck_tb.dut.g_column[%d]", index) == 1) expected_fail[8 + index] = 1'b1;
      else fail($sformatf("+stuck_ram=%s names no SRAM", stuck));
    end
    bist_run("first run", 1'b1, expected_fail, 1'b1);
    bist_cut_short("second run", "trst_n");
    bist_cut_short("third run", "core_rst_n");
    bist_run("fourth run", 1'b0, expected_fail, 1'b0);
    check_known(100);
  endtask

  initial begin
    void'($value$plusargs("omit=%s", omit));
    apply_resets();

    // synchronizers and the tile's registered reset settle
    repeat (20) @(posedge core_clk);
    check_known(CHECK_CYCLES);
    $display("xcheck: %0d core cycles checked after the resets", CHECK_CYCLES);

    if ($test$plusargs("bist")) begin
      run_bist();
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("control outputs unknown or BIST failed");
    end
    $finish;
  end

endmodule

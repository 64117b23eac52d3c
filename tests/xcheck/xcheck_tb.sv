module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 300;
  localparam int BIST_LIMIT_CYCLES = 50000;
  localparam int BIST_DR_W = 14;
  localparam logic [3:0] BIST = 4'b0100;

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

  task automatic shift_dr(input logic [BIST_DR_W-1:0] data_in, output logic [BIST_DR_W-1:0] data_out);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < BIST_DR_W; bit_index++) begin
      step(bit_index == BIST_DR_W - 1, data_in[bit_index], data_out[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // BIST started and read through the TAP, counted in core cycles from the
  // first TAP step to the status read that shows done
  task automatic run_bist();
    logic [BIST_DR_W-1:0] status;
    longint start;
    int reads = 0;
    move(1'b0);
    start = core_cycles;
    load_ir(BIST);
    shift_dr(14'd1, status);
    do begin
      repeat (16) move(1'b0);
      shift_dr(14'd1, status);
      reads++;
    end while (status[13] !== 1'b1 && core_cycles - start < BIST_LIMIT_CYCLES);
    $display("FIGURE bist_tap_cycles %0d", core_cycles - start);
    $display("bist: status done %b fail %b fail_by_sram %b after %0d status reads", status[13], status[12],
             status[11:0], reads);
    if (status[13] !== 1'b1) fail("BIST done not seen");
    if (status[12:0] !== '0) fail($sformatf("BIST failed: fail %b fail_by_sram %b", status[12], status[11:0]));
    if (core_cycles - start >= BIST_LIMIT_CYCLES) fail($sformatf("BIST took %0d cycles", core_cycles - start));
    shift_dr(14'd0, status);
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

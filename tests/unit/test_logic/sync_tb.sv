module sync_tb;

  logic       clk = 1'b0;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic       async_rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  int         gated_edges = 0;
  int         errors = 0;

  always #5 clk = ~clk;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // edges, then a little past the last one
  task automatic edges(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  initial begin
    // two-stage synchronizer: two edges of latency
    edges(3);
    sync_d = 3'b101;
    edges(1);
    check(sync_q == 3'b000, "synchronizer passed data after one edge");
    edges(1);
    check(sync_q == 3'b101, "synchronizer data after two edges");
    sync_d = 3'b010;
    edges(1);
    check(sync_q == 3'b101, "synchronizer changed after one edge");
    edges(1);
    check(sync_q == 3'b010, "synchronizer second word");

    // reset synchronizer: release after two edges, assertion at once
    check(rst_n == 1'b0, "reset held while the port is low");
    #2;
    async_rst_n = 1'b1;
    edges(1);
    check(rst_n == 1'b0, "reset released after one edge");
    edges(1);
    check(rst_n == 1'b1, "reset not released after two edges");
    @(negedge clk);
    #1;
    async_rst_n = 1'b0;
    #0.1;
    check(rst_n == 1'b0, "reset not asserted before the next edge");
    #3;
    async_rst_n = 1'b1;
    #1;
    check(rst_n == 1'b0, "reset released without an edge");
    edges(2);
    check(rst_n == 1'b1, "second release");

    // test mode passes the port straight through
    test_mode = 1'b1;
    async_rst_n = 1'b0;
    #0.1;
    check(rst_n == 1'b0, "test mode assertion");
    #2;
    async_rst_n = 1'b1;
    #0.1;
    check(rst_n == 1'b1, "test mode release without an edge");
    test_mode = 1'b0;
    #0.1;
    check(rst_n == 1'b0, "synchronizer kept the assertion made in test mode");
    edges(2);
    check(rst_n == 1'b1, "release after test mode");

    // clock gate: off, on, and scan enable
    edges(1);
    gated_edges = 0;
    edges(4);
    check(gated_edges == 0, "gate open with both enables low");
    @(negedge clk);
    enable = 1'b1;
    edges(4);
    check(gated_edges == 4, $sformatf("%0d edges through an open gate", gated_edges));
    check(gated_clk == 1'b1, "gated clock high with the clock");

    // an enable change while the clock is high waits for the low phase
    enable = 1'b0;
    #1;
    check(gated_clk == 1'b1, "gated pulse cut short");
    @(negedge clk);
    #0.1;
    check(gated_clk == 1'b0, "gated clock low with the clock");
    gated_edges = 0;
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    check(gated_clk == 1'b0, "gate opened in the high phase");
    edges(1);
    check(gated_edges == 1, "gate open at the next edge");
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    edges(3);
    check(gated_edges == 3, "test enable opens the gate");
    @(negedge clk);
    test_enable = 1'b0;
    gated_edges = 0;
    edges(3);
    check(gated_edges == 0, "gate closed again");

    if (errors == 0) begin
      $display("TEST PASS sync_tb");
    end else begin
      $fatal(1, "TEST FAIL sync_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "TEST FAIL sync_tb, watchdog");
  end

endmodule

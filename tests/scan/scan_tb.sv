`timescale 1ns/1ps
module scan_tb;

  localparam int CHANNELS = 36;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 64;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam logic [3:0] SCAN_CTRL = 4'b0101;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic [CHANNELS-1:0] scan_in = '0;
  logic [CHANNELS-1:0] scan_out;

  // both functional clocks run at the shift period, rising together
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) axi_clk = ~axi_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  egt_top u_top (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .tck           (tck),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .trst_n        (trst_n),
    .hit_data      ('0),
    .hit_valid     ('0),
    .cluster_data  ('0),
    .cluster_valid ('0),
    .cluster_ready (),
    .vertex_time   ('0),
    .vertex_valid  (1'b0),
    .tag_data      (),
    .tag_valid     (),
    .tag_ready     ('0),
    .bus_in        ('0),
    .bus_out       (),
    .axi_awaddr    ('0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_bresp     (),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_araddr    ('0),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_rdata     (),
    .axi_rresp     (),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TMS and TDI change on the falling edge of tck, and the TAP samples them on the rising edge
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_shift(input int width, input logic [31:0] value);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tap_step(bit_index == width - 1, value[bit_index]);
    end
  endtask

  task automatic tap_scan_control(input logic test_mode);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift(4, SCAN_CTRL);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift(1, test_mode);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // chain lengths in flops and the polarity at each scan output, from the chain definition
  int length [CHANNELS];
  logic polarity [CHANNELS];
  logic pattern [CHANNELS][MAX_LENGTH + EXTRA_BITS];
  int longest;
  int errors;
  int checked;

  initial begin
    string chains;
    int file;
    int channel;
    int flops;
    int inverted;
    int seed;

    if (!$value$plusargs("chains=%s", chains)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(chains, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", chains);
    end
    for (int index = 0; index < CHANNELS; index++) begin
      length[index] = 0;
    end
    while ($fscanf(file, "%d %d %d", channel, flops, inverted) == 3) begin
      length[channel] = flops;
      polarity[channel] = inverted[0];
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHANNELS; index++) begin
      if (length[index] == 0 || length[index] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d has no usable length", index);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_BITS; bit_index++) begin
        pattern[index][bit_index] = $random(seed);
      end
    end

    // resets released, then test mode through the TAP's SCAN_CTRL instruction
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0);
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    tap_scan_control(1'b1);
    repeat (8) @(negedge core_clk);

    // shift: the bit driven before rising edge j leaves the chain after edge j + length
    scan_en = 1'b1;
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CHANNELS; index++) begin
        if (cycle >= length[index] && cycle - length[index] < MAX_LENGTH + EXTRA_BITS) begin
          checked++;
          if (scan_out[index] !== (pattern[index][cycle - length[index]] ^ polarity[index])) begin
            errors++;
            if (errors <= 10) begin
              $display("scan: chain %0d bit %0d came out %b, expected %b", index, cycle - length[index],
                       scan_out[index], pattern[index][cycle - length[index]] ^ polarity[index]);
            end
          end
        end
        scan_in[index] = pattern[index][cycle];
      end
    end

    $display("scan: %0d chains, longest %0d flops, %0d bits checked, %0d wrong", CHANNELS, longest, checked, errors);
    if (errors != 0 || checked == 0) begin
      $display("scan shift failed");
      $fatal(1);
    end
    $display("scan shift passed");
    $finish;
  end

endmodule

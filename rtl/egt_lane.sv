module egt_lane
  import egt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    stop,
  input  logic                    enable,

  // hit port
  input  logic                    hit_valid,
  input  logic [HIT_W-1:0]        hit_data,

  // corrected hit towards the tile
  output logic                    tile_hit_valid,
  output logic [HIT_W-1:0]        tile_hit_data,

  // collar
  input  logic                    table_mode,
  input  logic                    table_read,
  input  logic                    table_write,
  input  logic [SRAM_ADDR_W-1:0]  table_addr,
  input  logic [LANE_SRAM_W-1:0]  table_wdata,
  input  logic                    bist_mode,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [SRAM_ADDR_W-1:0]  bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_check,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  output logic                    bist_fail,
  output logic [LANE_SRAM_W-1:0]  read_data
);

  localparam int RECORD_W = 16;
  localparam int OFFSET_W = 10;
  localparam int WALK_W = 6;
  localparam int SCALE_W = TIME_W + WALK_W;
  localparam int PRODUCT_W = 14;

  logic                   port_valid_q;
  logic [HIT_W-1:0]       port_data_q;
  logic                   port_clk;
  logic [PAD_W-1:0]       port_pad;
  logic [TIME_W-1:0]      port_time;
  logic [AMP_W-1:0]       port_amp;
  logic [7:0]             port_weight;
  logic [9:0]             port_triple;

  logic                   read_valid_q;
  logic                   read_clk;
  logic [PAD_W-1:0]       read_pad_q;
  logic [TIME_W-1:0]      read_time_q;
  logic [AMP_W-1:0]       read_amp_q;
  logic [9:0]             read_triple_q;

  logic [RECORD_W-1:0]    record;
  logic [OFFSET_W-1:0]    offset;
  logic [WALK_W-1:0]      walk_coefficient;
  logic [7:0]             weight;
  logic [9:0]             row [3];
  logic [PRODUCT_W-1:0]   product;
  logic [SCALE_W-1:0]     scaled;
  logic [TIME_W-1:0]      corrected_time;

  logic                   out_valid_q;
  logic                   out_clk;
  logic [HIT_W-1:0]       out_data_q;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= hit_valid && !stop && enable;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= hit_data;
  end

  assign port_pad = port_data_q[HIT_W-1 -: PAD_W];
  assign port_time = port_data_q[AMP_W +: TIME_W];
  assign port_amp = port_data_q[AMP_W-1:0];

  // walk weight 255 - A[13:6] and its triple, ahead of the SRAM data
  assign port_weight = ~port_amp[AMP_W-1 -: 8];
  assign port_triple = {2'b00, port_weight} + {1'b0, port_weight, 1'b0};

  // SRAM read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= port_valid_q;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (port_valid_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pad_q <= port_pad;
    read_time_q <= port_time;
    read_amp_q <= port_amp;
    read_triple_q <= port_triple;
  end

  egt_sram_lane u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .table_mode  (table_mode),
    .bist_mode   (bist_mode),
    .func_read   (port_valid_q),
    .func_addr   (port_pad[PAD_W-1:2]),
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
    .bist_fail   (bist_fail),
    .read_data   (read_data)
  );

  // record select
  always_comb begin
    case (read_pad_q[1:0])
      2'd0:    record = read_data[0*RECORD_W +: RECORD_W];
      2'd1:    record = read_data[1*RECORD_W +: RECORD_W];
      2'd2:    record = read_data[2*RECORD_W +: RECORD_W];
      default: record = read_data[3*RECORD_W +: RECORD_W];
    endcase
  end

  assign offset = record[RECORD_W-1 -: OFFSET_W];
  assign walk_coefficient = record[WALK_W-1:0];
  assign weight = ~read_amp_q[AMP_W-1 -: 8];

  // walk product in radix 4: each pair of coefficient bits picks 0, 1, 2 or 3 times the weight
  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      case (walk_coefficient[2*pair +: 2])
        2'd0:    row[pair] = '0;
        2'd1:    row[pair] = {2'b00, weight};
        2'd2:    row[pair] = {1'b0, weight, 1'b0};
        default: row[pair] = read_triple_q;
      endcase
    end
  end

  assign product = PRODUCT_W'(row[0]) + PRODUCT_W'({row[1], 2'b00}) + PRODUCT_W'({row[2], 4'b0000});

  // time - offset - floor(product / 64), as one sum: the ones below the time
  // turn the truncation of the product into a borrow from the time
  assign scaled = {read_time_q, {WALK_W{1'b1}}} - SCALE_W'({offset, {WALK_W{1'b0}}}) - SCALE_W'(product);
  assign corrected_time = scaled[SCALE_W-1 -: TIME_W];

  // corrected hit register beside the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= read_valid_q;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= {read_pad_q, corrected_time, read_amp_q};
  end

  assign tile_hit_valid = out_valid_q;
  assign tile_hit_data = out_data_q;

endmodule

module egt_lane_flush
  import egt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [TILES-1:0] lane_enable,
  input  logic [TILES-1:0] tile_in_reset,
  output logic [TILES-1:0] hold_clusters,
  output logic [TILES-1:0] tile_reset,
  output logic             flush_active
);

  // the last cluster accepted before the flush leaves its tile at count 18, so
  // the tile's reset register is loaded low at counts 18 and 19 and the flush
  // ends at count 20
  localparam int COUNT_W = 5;
  localparam logic [COUNT_W-1:0] RESET_FIRST = 5'd18;
  localparam logic [COUNT_W-1:0] FLUSH_LAST = 5'd20;

  logic [TILES-1:0]   enable_q;
  logic [TILES-1:0]   pending_q;
  logic [COUNT_W-1:0] count_q;
  logic [TILES-1:0]   disable_now;
  logic               flush_end;
  logic               reset_window;

  assign disable_now = enable_q & ~lane_enable;
  assign flush_end = count_q == FLUSH_LAST;
  assign reset_window = count_q >= RESET_FIRST && !flush_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      pending_q <= '0;
      count_q <= '0;
    end else begin
      enable_q <= lane_enable;
      pending_q <= (pending_q & {TILES{!flush_end}}) | disable_now;
      if (|disable_now) begin
        count_q <= '0;
      end else if (|pending_q) begin
        count_q <= count_q + 1'b1;
      end
    end
  end

  assign hold_clusters = pending_q | disable_now;

  // STATUS.FLUSH_ACTIVE: a flush of some tile is pending
  assign flush_active = |pending_q;

  // a disable during a flush restarts the shared count, and a tile already in
  // reset then stays there until the common end
  assign tile_reset = pending_q & {TILES{!flush_end}} & ({TILES{reset_window}} | tile_in_reset);

endmodule

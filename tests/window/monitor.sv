// one line a core cycle for scripts/check_window.py
module window_monitor #(
  parameter int TILES = 8
) (
  input logic             clk,
  input logic [TILES-1:0] hit_valid,
  input logic [TILES-1:0] tile_cluster_valid,
  input bit               measuring
);
  always @(posedge clk) begin
    $display("WINDOW %0.3f %02h %02h %0d", $realtime, hit_valid, tile_cluster_valid, measuring);
  end
endmodule

bind egt_tb window_monitor u_window_monitor (
  .clk                (core_clk),
  .hit_valid          (hit_valid),
  .tile_cluster_valid (dut.tile_cluster_valid),
  .measuring          (measuring)
);

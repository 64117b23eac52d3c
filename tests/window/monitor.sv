// Full-rate monitor for the power window: bound into the bench, it prints one line for
// each rising edge of core_clk with the simulation time in ns, the hit valids of the
// eight lanes at the top's ports, the cluster valids into the eight tiles inside the
// top, and whether the bench is in its measured traffic. scripts/check_window.py
// reads these lines.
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

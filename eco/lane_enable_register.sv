module lane_enable_register
  import egt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [TILES-1:0] data,
  output logic [TILES-1:0] lane_enable
);

  logic [TILES-1:0] lane_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable_q <= '1;
    end else if (write) begin
      lane_enable_q <= data;
    end
  end

  assign lane_enable = lane_enable_q;

endmodule

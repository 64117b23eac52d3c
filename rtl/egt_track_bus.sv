module egt_track_bus
  import egt_pkg::*;
(
  input  logic             clk,
  input  logic [BUS_W-1:0] bus_in,
  output logic [BUS_W-1:0] bus_out
);

  logic [BUS_W-1:0] west_q;
  logic [BUS_W-1:0] east_q;

  // west and east stages, no reset; only repeaters lie between them
  always_ff @(posedge clk) begin
    west_q <= bus_in;
    east_q <= west_q;
  end

  assign bus_out = east_q;

endmodule

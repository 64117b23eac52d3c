module lane_enable_delta
  import egt_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  axi_clk,
  input  logic                  core_reset_n,
  input  logic                  axi_reset_n,

  // AXI slave registers of release 1.1, from their flip-flops' inverted outputs
  input  logic [1:0]            write_state_n,
  input  logic [AXI_ADDR_W-1:2] write_address_n,
  input  logic                  write_strobes_n,
  input  logic [TILES-1:0]      write_data_n,
  input  logic [1:0]            read_state_n,
  input  logic [AXI_ADDR_W-1:2] read_address_n,

  // next states of release 1.1 and those of release 1.2
  input  logic [1:0]            bresp_next,
  output logic [1:0]            bresp_patched,
  input  logic [1:0]            rresp_next,
  output logic [1:0]            rresp_patched,
  input  logic [TILES-1:0]      rdata_next,
  output logic [TILES-1:0]      rdata_patched,
  input  logic [TILES-1:0]      port_valid_next,
  output logic [TILES-1:0]      port_valid_patched,
  input  logic [TILES-1:0]      ready_next,
  output logic [TILES-1:0]      ready_patched,
  input  logic [TILES-1:0]      tile_rst_next,
  output logic [TILES-1:0]      tile_rst_patched,

  // inverted outputs of the tiles' reset registers
  input  logic [TILES-1:0]      tile_rst_n_n
);

  localparam logic [1:0] ACCESS_DECODE = 2'd1;
  localparam logic [AXI_ADDR_W-1:2] LANE_ENABLE_WORD = 16'h0004;

  logic             write_lane;
  logic             read_lane;
  logic [TILES-1:0] lane_enable;
  logic [TILES-1:0] hold_clusters;
  logic [TILES-1:0] tile_reset;

  // the decode state of each channel with the register's address
  assign write_lane = axi_reset_n && ~write_state_n == ACCESS_DECODE && ~write_address_n == LANE_ENABLE_WORD;
  assign read_lane = axi_reset_n && ~read_state_n == ACCESS_DECODE && ~read_address_n == LANE_ENABLE_WORD;

  lane_enable_register u_axi (
    .clk         (axi_clk),
    .rst_n       (axi_reset_n),
    .write       (write_lane && !write_strobes_n),
    .data        (~write_data_n),
    .lane_enable (lane_enable)
  );

  assign bresp_patched = write_lane ? {write_strobes_n, 1'b0} : bresp_next;
  assign rresp_patched = read_lane ? 2'b00 : rresp_next;
  assign rdata_patched = read_lane ? lane_enable : rdata_next;

  egt_lane_flush u_flush (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lane_enable   (lane_enable),
    .tile_in_reset (tile_rst_n_n),
    .hold_clusters (hold_clusters),
    .tile_reset    (tile_reset)
  );

  assign port_valid_patched = port_valid_next & lane_enable;
  assign ready_patched = ready_next & ~hold_clusters;
  assign tile_rst_patched = tile_rst_next & ~tile_reset;

endmodule

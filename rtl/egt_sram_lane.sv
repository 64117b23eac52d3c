module egt_sram_lane
  import egt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    table_mode,
  input  logic                    bist_mode,
  input  logic                    func_read,
  input  logic [SRAM_ADDR_W-1:0]  func_addr,
  input  logic                    table_read,
  input  logic                    table_write,
  input  logic [SRAM_ADDR_W-1:0]  table_addr,
  input  logic [LANE_SRAM_W-1:0]  table_wdata,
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

  localparam int GROUPS = LANE_SRAM_W / 8;

  logic                    ram_read;
  logic                    ram_write;
  logic [SRAM_ADDR_W-1:0]  ram_addr;
  logic [LANE_SRAM_W-1:0]  ram_wdata;
  logic [GROUPS-1:0]       mismatch_q;
  logic                    fail_q;

  // port select, BIST first
  always_comb begin
    if (bist_mode) begin
      ram_read = bist_read;
      ram_write = bist_write;
      ram_addr = bist_addr;
    end else if (table_mode) begin
      ram_read = table_read;
      ram_write = table_write;
      ram_addr = table_addr;
    end else begin
      ram_read = func_read;
      ram_write = 1'b0;
      ram_addr = func_addr;
    end
  end

  assign ram_wdata = bist_mode ? {LANE_SRAM_W{bist_data}} : table_wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_read | ram_write),
    .we_in   (ram_write),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (read_data)
  );

  // compare registered in byte groups, so the read data sees a short path
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      mismatch_q[group] <= bist_check && (read_data[8*group +: 8] != {8{bist_expect}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail_q <= 1'b0;
    end else if (|mismatch_q) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule

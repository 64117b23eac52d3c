module egt_tile_window
  import egt_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32,
  parameter int ENTRIES = WINDOW_DEPTH + WINDOW_GUARD,
  parameter int POINTER_W = $clog2(ENTRIES),
  parameter int PRODUCT_W = AMP_W + TIME_W
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               write,
  input  logic [PAD_W-1:0]                   write_pad,
  input  logic [TIME_W-1:0]                  write_time,
  input  logic [AMP_W-1:0]                   write_amplitude,
  output logic [ENTRIES-1:0]                 live,
  output logic [POINTER_W-1:0]               write_pointer,
  output logic [ENTRIES-1:0][PAD_W-1:0]      pad,
  output logic [ENTRIES-1:0][TIME_W-1:0]     hit_time,
  output logic [ENTRIES-1:0][AMP_W-1:0]      amplitude,
  output logic [ENTRIES-1:0][PRODUCT_W-1:0]  product
);

  localparam int GUARD = ENTRIES - WINDOW_DEPTH;
  localparam int ENTRY_W = PAD_W + TIME_W + AMP_W + PRODUCT_W;

  logic [PRODUCT_W-1:0] write_product;
  logic [ENTRIES-1:0]   write_select;
  logic [ENTRIES-1:0]   retire_select;

  assign write_product = write_amplitude * write_time;

  // the entry GUARD places ahead of the pointer leaves the window
  for (genvar k = 0; k < ENTRIES; k++) begin : g_select
    assign write_select[k] = write && write_pointer == POINTER_W'(k);
    assign retire_select[k] = write && write_pointer == POINTER_W'((k + ENTRIES - GUARD) % ENTRIES);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      if (write_pointer == POINTER_W'(ENTRIES - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // written since reset and among the WINDOW_DEPTH newest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= (live & ~retire_select) | write_select;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    egt_tile_register #(
      .WIDTH (ENTRY_W)
    ) u_entry (
      .clk     (clk),
      .enable  (write_select[k]),
      .scan_en (scan_en),
      .d       ({write_pad, write_time, write_amplitude, write_product}),
      .q       ({pad[k], hit_time[k], amplitude[k], product[k]})
    );
  end

endmodule

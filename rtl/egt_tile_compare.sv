module egt_tile_compare
  import egt_pkg::*;
#(
  parameter int ENTRIES = 36,
  parameter int POINTER_W = $clog2(ENTRIES)
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            cluster_valid,
  input  logic [PAD_W-1:0]                pad_low,
  input  logic [PAD_W-1:0]                pad_high,
  input  logic [TIME_W-1:0]               expected_time,
  input  logic [CUT_W-1:0]                match_cut,
  input  logic [ENTRIES-1:0]              live,
  input  logic [POINTER_W-1:0]            write_pointer,
  input  logic [ENTRIES-1:0][PAD_W-1:0]   pad,
  input  logic [ENTRIES-1:0][TIME_W-1:0]  hit_time,
  output logic [ENTRIES-1:0]              mark,
  output logic [ENTRIES-1:0]              early,
  output logic [ENTRIES-1:0][CUT_W-1:0]   distance,
  output logic [POINTER_W-1:0]            pointer
);

  logic [ENTRIES-1:0]             mark_next;
  logic [ENTRIES-1:0]             early_next;
  logic [ENTRIES-1:0][CUT_W-1:0]  distance_next;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic [TIME_W-1:0] difference;
    logic [TIME_W-1:0] magnitude;
    logic              in_pads;
    logic              in_time;

    // signed frame difference, modulo 4096
    assign difference = hit_time[k] - expected_time;
    assign magnitude = difference[TIME_W-1] ? TIME_W'(0) - difference : difference;

    assign in_pads = pad[k] >= pad_low && pad[k] <= pad_high;
    assign in_time = magnitude <= TIME_W'(match_cut);

    assign mark_next[k] = live[k] && in_pads && in_time;
    assign early_next[k] = difference[TIME_W-1];
    assign distance_next[k] = magnitude[CUT_W-1:0];
  end

  egt_tile_register #(
    .WIDTH (ENTRIES * (CUT_W + 2) + POINTER_W)
  ) u_compare (
    .clk     (clk),
    .enable  (cluster_valid),
    .scan_en (scan_en),
    .d       ({mark_next, early_next, distance_next, write_pointer}),
    .q       ({mark, early, distance, pointer})
  );

endmodule

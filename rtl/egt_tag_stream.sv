module egt_tag_stream
  import egt_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // results of the column's two tiles, upper row first
  input  logic [1:0]            result_valid,
  input  logic [2*RESULT_W-1:0] result_data,

  // tag port
  output logic                  tag_valid,
  output logic [TAG_W-1:0]      tag_data,
  input  logic                  tag_ready,

  // credit back to the tile whose word left
  output logic [1:0]            credit_return
);

  // the output register is the last of the stream's words
  localparam int ENTRIES = TAG_FIFO_DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int FILL_W = $clog2(ENTRIES + 1);
  localparam int WORD_W = 1 + RESULT_W;

  logic                   in_valid;
  logic [WORD_W-1:0]      in_word;
  logic                   out_valid_q;
  logic [WORD_W-1:0]      out_word_q;
  logic                   out_clk;
  logic                   leave;
  logic                   out_free;
  logic                   empty;
  logic                   push;
  logic                   pop;
  logic                   out_load;
  logic [POINTER_W-1:0]   write_pointer_q;
  logic [POINTER_W-1:0]   read_pointer_q;
  logic [FILL_W-1:0]     count_q;
  logic [FILL_W-1:0]     count_if_free;
  logic [FILL_W-1:0]     count_if_held;
  logic [ENTRIES-1:0]     entry_clk;
  logic [WORD_W-1:0]      entry_word [ENTRIES];
  logic [WORD_W-1:0]      head_word;

  // the tiles write on alternate cycles; the tile bit rides with the word
  assign in_valid = |result_valid;
  assign in_word = result_valid[1] ? {1'b1, result_data[RESULT_W +: RESULT_W]} : {1'b0, result_data[0 +: RESULT_W]};

  assign leave = out_valid_q && tag_ready;
  assign out_free = !out_valid_q || tag_ready;
  assign empty = count_q == '0;

  // every word is written at the write pointer, and a word that goes straight
  // to the output register is read out of its entry in the same cycle; this
  // keeps tag_ready off the write side and the entry gates
  assign push = in_valid;
  assign out_load = out_free && (in_valid || !empty);
  assign pop = out_load;

  // both fills are formed ahead of tag_ready, which only selects one
  assign count_if_free = empty ? count_q : count_q + FILL_W'(in_valid) - 1'b1;
  assign count_if_held = count_q + FILL_W'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_W'(ENTRIES - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_W'(ENTRIES - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= out_free ? count_if_free : count_if_held;
    end
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer_q == POINTER_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WORD_W-1:0] word_q;

    always_ff @(posedge entry_clk[entry]) begin
      word_q <= in_word;
    end

    assign entry_word[entry] = word_q;

  end

  // head of the FIFO; pointers past the last entry never occur
  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_pointer_q == POINTER_W'(entry)) begin
        head_word = entry_word[entry];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= in_valid || !empty;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word_q <= empty ? in_word : head_word;
  end

  // tagged, matched, tile index, region, cluster ID, difference, seed pad, count, reserved
  assign tag_valid = out_valid_q && port_rst_n;
  assign tag_data = {out_word_q[RESULT_W-1 -: 2], out_word_q[RESULT_W], 2'(COLUMN), out_word_q[RESULT_W-3:0], 7'b0};

  assign credit_return[0] = leave && !out_word_q[RESULT_W];
  assign credit_return[1] = leave && out_word_q[RESULT_W];

  // checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) (push && !pop) |-> count_q != FILL_W'(ENTRIES));
  fill_bound : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) count_q <= FILL_W'(ENTRIES));
  one_writer : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(&result_valid));

endmodule

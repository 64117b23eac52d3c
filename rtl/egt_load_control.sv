module egt_load_control (
  input  logic clk,
  input  logic rst_n,

  // table load
  input  logic load_request,
  input  logic table_request,
  input  logic table_busy,

  // BIST
  input  logic bist_request,
  input  logic bist_mode,

  output logic stop,
  output logic table_mode,
  output logic bist_hold,
  output logic bist_run
);

  logic want_table;
  logic stop_q;
  logic table_mode_q;
  logic armed_q;
  logic bist_run_q;
  logic started_q;

  // lookups stop at once; the SRAMs change ports after one more cycle, when
  // the last hit and cluster accepted have passed their reads
  assign want_table = load_request || table_request || table_busy;
  assign stop = want_table || table_mode_q || bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      table_mode_q <= 1'b0;
    end else begin
      stop_q <= stop;
      table_mode_q <= want_table && (table_mode_q || stop_q);
    end
  end

  // a run starts only after the run bit was seen low since the last core
  // reset or run, so a run bit held high through a core reset starts nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      bist_run_q <= 1'b0;
      started_q <= 1'b0;
    end else begin
      armed_q <= !bist_request || (armed_q && !bist_run_q);
      bist_run_q <= bist_request && (bist_run_q || (armed_q && stop_q));
      started_q <= bist_run_q && (started_q || bist_mode);
    end
  end

  assign bist_hold = bist_mode || (bist_request && armed_q) || (bist_run_q && !started_q);

  assign table_mode = table_mode_q;
  assign bist_run = bist_run_q;

endmodule

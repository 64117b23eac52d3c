module egt_bist
  import egt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  output logic                   bist_mode,
  output logic                   bist_read,
  output logic                   bist_write,
  output logic [SRAM_ADDR_W-1:0] bist_addr,
  output logic                   bist_data,
  output logic                   bist_check,
  output logic                   bist_expect,
  output logic                   bist_clear,
  output logic                   done
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [SRAM_ADDR_W-1:0] TOP_ADDRESS = '1;

  logic                   run_q;
  logic                   start;
  logic                   busy_q;
  logic [2:0]             element_q;
  logic [SRAM_ADDR_W-1:0] address_q;
  logic                   second_q;
  logic                   element_down;
  logic                   element_reads;
  logic                   element_writes;
  logic                   read_step;
  logic                   last_step;
  logic                   last_address;
  logic                   last_operation;
  logic                   next_down;
  logic                   mode_q;
  logic                   read_q;
  logic                   write_q;
  logic [SRAM_ADDR_W-1:0] addr_q;
  logic                   data_q;
  logic                   check_q;
  logic                   expect_q;
  logic                   clear_q;
  logic [2:0]             drain_q;
  logic                   done_q;

  // run edge; not reset, so a run bit held high through a core reset starts nothing
  always_ff @(posedge clk) begin
    run_q <= run;
  end

  assign start = run && !run_q;

  // march elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_down = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_reads = element_q != 3'd0;
  assign element_writes = element_q != LAST_ELEMENT;
  assign read_step = element_reads && !second_q;
  assign last_step = !element_reads || !element_writes || second_q;
  assign last_address = element_down ? (address_q == '0) : (address_q == TOP_ADDRESS);
  assign last_operation = last_step && last_address && (element_q == LAST_ELEMENT);
  assign next_down = (element_q == 3'd2) || (element_q == 3'd3);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (!run || last_operation) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
    end else if (busy_q) begin
      if (!last_step) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_address) begin
          address_q <= element_down ? address_q - 1'b1 : address_q + 1'b1;
        end else begin
          element_q <= element_q + 1'b1;
          address_q <= next_down ? TOP_ADDRESS : '0;
        end
      end
    end
  end

  // operation registers towards the collars
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      read_q <= busy_q && run && read_step;
      write_q <= busy_q && run && !read_step;
      check_q <= read_q;
      clear_q <= start;
    end
  end

  // elements write 0 and 1 in turn, and read the complement of what they write
  always_ff @(posedge clk) begin
    addr_q <= address_q;
    data_q <= element_q[0];
    expect_q <= !data_q;
  end

  // the last compare reaches the fail flags three edges after the last operation
  always_ff @(posedge clk) begin
    if (!rst_n || !run || start) begin
      drain_q <= '0;
    end else begin
      drain_q <= {drain_q[1:0], busy_q && last_operation};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      mode_q <= 1'b0;
    end else if (start) begin
      mode_q <= 1'b1;
    end else if (drain_q[2]) begin
      mode_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done_q <= 1'b0;
    end else if (drain_q[2]) begin
      done_q <= 1'b1;
    end
  end

  assign bist_mode = mode_q;
  assign bist_read = read_q;
  assign bist_write = write_q;
  assign bist_addr = addr_q;
  assign bist_data = data_q;
  assign bist_check = check_q;
  assign bist_expect = expect_q;
  assign bist_clear = clear_q;
  assign done = done_q;

endmodule

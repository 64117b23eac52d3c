module egt_table_access
  import egt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          table_mode,
  input  logic                          bist_hold,

  // requests held by the AXI side until acknowledged
  input  logic                          write_request,
  input  logic [3:0]                    write_target,
  input  logic [SRAM_ADDR_W-1:0]        write_word,
  input  logic [LANE_SRAM_W-1:0]        write_data,
  output logic                          write_ack,
  output logic                          write_error,
  input  logic                          read_request,
  input  logic [3:0]                    read_target,
  input  logic [SRAM_ADDR_W-1:0]        read_word,
  output logic                          read_ack,
  output logic                          read_error,
  output logic [LANE_SRAM_W-1:0]        read_result,
  output logic                          busy,

  // table ports of the collars, lanes 0 to 7 then cluster tables 0 to 3
  output logic [SRAMS-1:0]              table_read,
  output logic [SRAMS-1:0]              table_write,
  output logic [SRAM_ADDR_W-1:0]        table_addr,
  output logic [LANE_SRAM_W-1:0]        table_wdata,
  input  logic [TILES*LANE_SRAM_W-1:0]  lane_read_data,
  input  logic [COLUMNS*TABLE_SRAM_W-1:0] table_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    READ,
    CAPTURE
  } access_state_t;

  access_state_t           state_q;
  logic                    write_pending;
  logic                    read_pending;
  logic                    issue_write;
  logic                    issue_read;
  logic                    issue;
  logic [3:0]              issue_target;
  logic [SRAMS-1:0]        target_select;
  logic [3:0]              target_q;
  logic                    write_ack_q;
  logic                    write_error_q;
  logic                    read_ack_q;
  logic                    read_error_q;
  logic [SRAMS-1:0]        table_read_q;
  logic [SRAMS-1:0]        table_write_q;
  logic                    issue_clk;
  logic [SRAM_ADDR_W-1:0]  table_addr_q;
  logic [LANE_SRAM_W-1:0]  table_wdata_q;
  logic [LANE_SRAM_W-1:0]  selected_data;
  logic                    result_clk;
  logic [LANE_SRAM_W-1:0]  read_result_q;

  // write first when both wait, so a read of the same word sees the new data
  assign write_pending = write_request && !write_ack_q;
  assign read_pending = read_request && !read_ack_q;
  assign issue_write = (state_q == IDLE) && write_pending && table_mode && !bist_hold;
  assign issue_read = (state_q == IDLE) && !write_pending && read_pending && table_mode && !bist_hold;
  assign issue = issue_write || issue_read;
  assign issue_target = issue_write ? write_target : read_target;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      target_select[sram] = issue_target == 4'(sram);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      table_read_q <= '0;
      table_write_q <= '0;
    end else begin
      table_read_q <= issue_read ? target_select : '0;
      table_write_q <= issue_write ? target_select : '0;
      case (state_q)
        IDLE: begin
          if (issue_write) begin
            state_q <= WRITE;
          end else if (issue_read) begin
            state_q <= READ;
          end
        end
        WRITE:   state_q <= IDLE;
        READ:    state_q <= CAPTURE;
        default: state_q <= IDLE;
      endcase
    end
  end

  // acknowledges stay up until the request falls; a request that meets BIST
  // ends at once with an error and leaves the SRAMs untouched
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack_q <= 1'b0;
      write_error_q <= 1'b0;
      read_ack_q <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      if (state_q == WRITE) begin
        write_ack_q <= 1'b1;
        write_error_q <= 1'b0;
      end else if ((state_q == IDLE) && write_pending && bist_hold) begin
        write_ack_q <= 1'b1;
        write_error_q <= 1'b1;
      end else if (!write_request) begin
        write_ack_q <= 1'b0;
      end
      if (state_q == CAPTURE) begin
        read_ack_q <= 1'b1;
        read_error_q <= 1'b0;
      end else if ((state_q == IDLE) && !write_pending && read_pending && bist_hold) begin
        read_ack_q <= 1'b1;
        read_error_q <= 1'b1;
      end else if (!read_request) begin
        read_ack_q <= 1'b0;
      end
    end
  end

  // address, data and target of the access
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    target_q <= issue_target;
    table_addr_q <= issue_write ? write_word : read_word;
    table_wdata_q <= write_data;
  end

  // read data, taken in the cycle after the read
  always_comb begin
    if (target_q < 4'(TILES)) begin
      selected_data = lane_read_data[LANE_SRAM_W*target_q[2:0] +: LANE_SRAM_W];
    end else begin
      selected_data = LANE_SRAM_W'(table_read_data[TABLE_SRAM_W*target_q[1:0] +: TABLE_SRAM_W]);
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (state_q == CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_result_q <= selected_data;
  end

  assign write_ack = write_ack_q;
  assign write_error = write_error_q;
  assign read_ack = read_ack_q;
  assign read_error = read_error_q;
  assign read_result = read_result_q;
  assign busy = state_q != IDLE;

  assign table_read = table_read_q;
  assign table_write = table_write_q;
  assign table_addr = table_addr_q;
  assign table_wdata = table_wdata_q;

endmodule

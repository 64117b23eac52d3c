module egt_axi_slave
  import egt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,
  input  logic                   axi_port_rst_n,
  input  logic                   core_port_rst_n,

  // AXI4-Lite
  input  logic [AXI_ADDR_W-1:0]  axi_awaddr,
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [AXI_DATA_W-1:0]  axi_wdata,
  input  logic [3:0]             axi_wstrb,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  output logic [1:0]             axi_bresp,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  input  logic [AXI_ADDR_W-1:0]  axi_araddr,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  output logic [AXI_DATA_W-1:0]  axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,

  // configuration towards the core
  output logic                   load,
  output logic [CUT_W-1:0]       match_cut,
  output logic [CUT_W-1:0]       final_cut,
  output logic [TILES-1:0]       lane_enable,

  // status from the core
  input  logic                   load_active,
  input  logic                   bist_active,
  input  logic                   flush_active,

  // table accesses, executed in the core domain
  output logic                   write_request,
  output logic [3:0]             write_target,
  output logic [SRAM_ADDR_W-1:0] write_word,
  output logic [LANE_SRAM_W-1:0] write_data,
  input  logic                   write_ack,
  input  logic                   write_error,
  output logic                   read_request,
  output logic [3:0]             read_target,
  output logic [SRAM_ADDR_W-1:0] read_word,
  input  logic                   read_ack,
  input  logic                   read_error,
  input  logic [LANE_SRAM_W-1:0] read_result
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [CUT_W-1:0] MATCH_CUT_RESET = 8'd16;
  localparam logic [CUT_W-1:0] FINAL_CUT_RESET = 8'd4;
  localparam logic [AXI_ADDR_W-1:0] LANE_ENABLE_ADDRESS = 18'h00010;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TABLE,
    ACCESS_RESPONSE
  } access_state_t;

  // decoded address
  typedef struct packed {
    logic                   register_space;
    logic                   lane_enable;
    logic                   calibration;
    logic                   cluster_table;
    logic [1:0]             register_index;
    logic                   upper_half;
    logic [3:0]             target;
    logic [SRAM_ADDR_W-1:0] word;
  } decode_t;

  function automatic decode_t decode(input logic [AXI_ADDR_W-1:0] address);
    decode_t result;
    result.register_space = address[AXI_ADDR_W-1:4] == '0;
    result.lane_enable = address[AXI_ADDR_W-1:2] == LANE_ENABLE_ADDRESS[AXI_ADDR_W-1:2];
    result.calibration = address[AXI_ADDR_W-1:14] == 4'b0100;
    result.cluster_table = address[AXI_ADDR_W-1:12] == 6'b100000;
    result.register_index = address[3:2];
    result.upper_half = address[2];
    result.target = result.calibration ? {1'b0, address[13:11]} : {2'b10, address[11:10]};
    result.word = result.calibration ? address[10:3] : address[9:2];
    return result;
  endfunction

  logic                   control_load_q;
  logic [CUT_W-1:0]       match_cut_q;
  logic [CUT_W-1:0]       final_cut_q;
  logic [TILES-1:0]       lane_enable_q;
  logic [AXI_DATA_W-1:0]  staging_q;
  logic                   table_allowed;

  access_state_t          write_state_q;
  logic                   write_ready_q;
  logic                   write_accept;
  logic [AXI_ADDR_W-1:0]  write_address_q;
  logic [AXI_DATA_W-1:0]  write_data_q;
  logic                   write_strobes_q;
  decode_t                write_decode;
  logic                   write_request_q;
  logic                   bvalid_q;
  logic [1:0]             bresp_q;

  access_state_t          read_state_q;
  logic                   read_ready_q;
  logic                   read_accept;
  logic [AXI_ADDR_W-1:0]  read_address_q;
  decode_t                read_decode;
  logic                   read_request_q;
  logic                   rvalid_q;
  logic [1:0]             rresp_q;
  logic [AXI_DATA_W-1:0]  rdata_q;
  logic [AXI_DATA_W-1:0]  register_data;

  // a table access needs LOAD, no BIST and the core out of reset
  assign table_allowed = control_load_q && !bist_active && core_rst_n;

  // write channel: address and data are taken together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= (write_state_q == ACCESS_IDLE) && axi_awvalid && axi_wvalid && !write_ready_q && core_rst_n && !write_ack;
    end
  end

  assign write_accept = write_ready_q && axi_awvalid && axi_wvalid && core_rst_n;

  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_address_q <= axi_awaddr;
      write_data_q <= axi_wdata;
      write_strobes_q <= &axi_wstrb;
    end
  end

  assign write_decode = decode(write_address_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state_q <= ACCESS_IDLE;
      write_request_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
      control_load_q <= 1'b0;
      match_cut_q <= MATCH_CUT_RESET;
      final_cut_q <= FINAL_CUT_RESET;
      lane_enable_q <= '1;
      staging_q <= '0;
    end else begin
      case (write_state_q)
        ACCESS_IDLE: begin
          if (write_accept) begin
            write_state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          write_state_q <= ACCESS_RESPONSE;
          bvalid_q <= 1'b1;
          bresp_q <= OKAY;
          if (!write_decode.register_space && !write_decode.lane_enable && !write_decode.calibration && !write_decode.cluster_table) begin
            bresp_q <= DECERR;
          end else if (!write_strobes_q) begin
            bresp_q <= SLVERR;
          end else if (write_decode.register_space) begin
            case (write_decode.register_index)
              2'd0:    control_load_q <= write_data_q[0];
              2'd2:    match_cut_q <= write_data_q[CUT_W-1:0];
              2'd3:    final_cut_q <= write_data_q[CUT_W-1:0];
              default: ;
            endcase
          end else if (write_decode.lane_enable) begin
            lane_enable_q <= write_data_q[TILES-1:0];
          end else if (!table_allowed) begin
            bresp_q <= SLVERR;
          end else if (write_decode.calibration && !write_decode.upper_half) begin
            staging_q <= write_data_q;
          end else begin
            write_state_q <= ACCESS_TABLE;
            write_request_q <= 1'b1;
            bvalid_q <= 1'b0;
          end
        end
        ACCESS_TABLE: begin
          if (!core_rst_n) begin
            write_state_q <= ACCESS_RESPONSE;
            write_request_q <= 1'b0;
            bvalid_q <= 1'b1;
            bresp_q <= SLVERR;
          end else if (write_ack) begin
            write_state_q <= ACCESS_RESPONSE;
            write_request_q <= 1'b0;
            bvalid_q <= 1'b1;
            bresp_q <= write_error ? SLVERR : OKAY;
          end
        end
        default: begin
          if (axi_bready) begin
            write_state_q <= ACCESS_IDLE;
            bvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // read channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= (read_state_q == ACCESS_IDLE) && axi_arvalid && !read_ready_q && core_rst_n && !read_ack;
    end
  end

  assign read_accept = read_ready_q && axi_arvalid && core_rst_n;

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_address_q <= axi_araddr;
    end
  end

  assign read_decode = decode(read_address_q);

  always_comb begin
    case (read_decode.register_index)
      2'd0:    register_data = AXI_DATA_W'(control_load_q);
      2'd1:    register_data = AXI_DATA_W'({flush_active, bist_active, load_active});
      2'd2:    register_data = AXI_DATA_W'(match_cut_q);
      default: register_data = AXI_DATA_W'(final_cut_q);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state_q <= ACCESS_IDLE;
      read_request_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
      rdata_q <= '0;
    end else begin
      case (read_state_q)
        ACCESS_IDLE: begin
          if (read_accept) begin
            read_state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          read_state_q <= ACCESS_RESPONSE;
          rvalid_q <= 1'b1;
          rresp_q <= OKAY;
          rdata_q <= '0;
          if (!read_decode.register_space && !read_decode.lane_enable && !read_decode.calibration && !read_decode.cluster_table) begin
            rresp_q <= DECERR;
          end else if (read_decode.register_space) begin
            rdata_q <= register_data;
          end else if (read_decode.lane_enable) begin
            rdata_q <= AXI_DATA_W'(lane_enable_q);
          end else if (!table_allowed) begin
            rresp_q <= SLVERR;
          end else begin
            read_state_q <= ACCESS_TABLE;
            read_request_q <= 1'b1;
            rvalid_q <= 1'b0;
          end
        end
        ACCESS_TABLE: begin
          if (!core_rst_n) begin
            read_state_q <= ACCESS_RESPONSE;
            read_request_q <= 1'b0;
            rvalid_q <= 1'b1;
            rresp_q <= SLVERR;
          end else if (read_ack) begin
            read_state_q <= ACCESS_RESPONSE;
            read_request_q <= 1'b0;
            rvalid_q <= 1'b1;
            rresp_q <= read_error ? SLVERR : OKAY;
            if (!read_error) begin
              rdata_q <= read_decode.upper_half && read_decode.calibration ? read_result[LANE_SRAM_W-1 -: AXI_DATA_W] : read_result[AXI_DATA_W-1:0];
            end
          end
        end
        default: begin
          if (axi_rready) begin
            read_state_q <= ACCESS_IDLE;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // handshake outputs fall with either reset without waiting for an edge
  assign axi_awready = write_ready_q && axi_port_rst_n && core_port_rst_n;
  assign axi_wready = write_ready_q && axi_port_rst_n && core_port_rst_n;
  assign axi_arready = read_ready_q && axi_port_rst_n && core_port_rst_n;
  assign axi_bvalid = bvalid_q && axi_port_rst_n;
  assign axi_rvalid = rvalid_q && axi_port_rst_n;
  assign axi_bresp = bresp_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

  assign load = control_load_q;
  assign match_cut = match_cut_q;
  assign final_cut = final_cut_q;
  assign lane_enable = lane_enable_q;

  assign write_request = write_request_q;
  assign write_target = write_decode.target;
  assign write_word = write_decode.word;
  assign write_data = {write_data_q, staging_q};
  assign read_request = read_request_q;
  assign read_target = read_decode.target;
  assign read_word = read_decode.word;

endmodule

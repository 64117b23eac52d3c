module egt_tap
  import egt_pkg::*;
(
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,
  output logic             bist_run,
  output logic             test_mode,
  input  logic             bist_done,
  input  logic [SRAMS-1:0] bist_fail
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST = 4'b0100;
  localparam logic [3:0] SCAN_CTRL = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h2E67_0001;
  localparam int BIST_DR_W = SRAMS + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t       state_q;
  tap_state_t       state_next;
  logic [3:0]       ir_shift_q;
  logic [3:0]       ir_q;
  logic [31:0]      dr_q;
  logic             tdo_q;
  logic             run_q;
  logic             test_mode_q;
  logic             done_sync;
  logic             done_status_q;
  logic [SRAMS-1:0] fail_status_q;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    // the two low bits captured as 01, as 1149.1 requires
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // updates take effect on the falling edge, as 1149.1 asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // BIST status, sampled once done has passed the synchronizer
  sync_2ff u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_status_q <= 1'b0;
      fail_status_q <= '0;
    end else if (!done_sync) begin
      done_status_q <= 1'b0;
      fail_status_q <= '0;
    end else if (!done_status_q) begin
      done_status_q <= 1'b1;
      fail_status_q <= bist_fail;
    end
  end

  // data registers share one shift register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IDCODE:    dr_q <= IDCODE_VALUE;
        BIST:      dr_q <= 32'({done_status_q, |fail_status_q, fail_status_q});
        SCAN_CTRL: dr_q <= 32'(test_mode_q);
        default:   dr_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IDCODE:  dr_q <= {tdi, dr_q[31:1]};
        BIST:    dr_q <= 32'({tdi, dr_q[BIST_DR_W-1:1]});
        default: dr_q <= 32'(tdi);
      endcase
    end
  end

  // test controls; Test-Logic-Reset returns the chip to normal operation
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_q <= 1'b0;
      test_mode_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      run_q <= 1'b0;
      test_mode_q <= 1'b0;
    end else if (state_q == UPDATE_DR) begin
      if (ir_q == BIST) begin
        run_q <= dr_q[0];
      end
      if (ir_q == SCAN_CTRL) begin
        test_mode_q <= dr_q[0];
      end
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;
  assign bist_run = run_q;
  assign test_mode = test_mode_q;

endmodule

// Test access port

module pss_tap
  import pss_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // MBIST command handshake with the core
  output logic        cmd_req,
  output logic [7:0]  cmd_data,
  input  logic        cmd_ack,
  input  logic [47:0] response,

  // Controller in Test-Logic-Reset
  output logic        tap_reset
);

  localparam int DR_BITS = 48;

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

  tap_state_t           state;
  tap_state_t           state_next;
  logic [IR_BITS-1:0]   ir_shift;
  logic [IR_BITS-1:0]   instruction;
  logic [DR_BITS-1:0]   dr_shift;
  logic [DR_BITS-1:0]   dr_capture;
  logic [DR_BITS-1:0]   dr_next;
  logic [5:0]           dr_last;
  logic [DR_BITS-1:0]   response_hold;
  logic                 ack_sync;
  logic                 cmd_idle;
  logic                 cmd_send;
  logic                 cmd_answered;

  // Step the controller
  always_comb begin
    case (state)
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
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
    end else begin
      state <= state_next;
      tap_reset <= state_next == TEST_LOGIC_RESET;
    end
  end

  // Shift the instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_BITS'(1);
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_BITS-1:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Select the data register
  // The block has no boundary-scan register, so EXTEST, SAMPLE and every
  // unlisted code select the bypass register.
  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        dr_last = 6'd31;
        dr_capture = DR_BITS'(IDCODE_VALUE);
      end
      IR_MBIST_CMD: begin
        dr_last = 6'd7;
        dr_capture = '0;
      end
      IR_MBIST_RESULT: begin
        dr_last = 6'd47;
        dr_capture = response_hold;
      end
      IR_EXTEST, IR_SAMPLE, IR_BYPASS: begin
        dr_last = 6'd0;
        dr_capture = '0;
      end
      default: begin
        dr_last = 6'd0;
        dr_capture = '0;
      end
    endcase
  end

  // Shift the selected data register
  always_comb begin
    dr_next = {1'b0, dr_shift[DR_BITS-1:1]};
    dr_next[dr_last] = tdi;
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr_shift[0];
      end
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  pss_sync u_ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  assign cmd_idle = !cmd_req && !ack_sync;
  assign cmd_send = (state == UPDATE_DR) && (instruction == IR_MBIST_CMD) && cmd_idle;
  assign cmd_answered = cmd_req && ack_sync;

  // Send a command at Update-DR
  // A command shifted in while the previous handshake is still running is
  // dropped.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      cmd_req <= 1'b0;
    end else if (cmd_send) begin
      cmd_req <= 1'b1;
    end else if (cmd_answered) begin
      cmd_req <= 1'b0;
    end
  end

  always_ff @(negedge tck) begin
    if (cmd_send) begin
      cmd_data <= dr_shift[7:0];
    end
  end

  // Hold the core's response for MBIST_RESULT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      response_hold <= '0;
    end else if (cmd_answered) begin
      response_hold <= response;
    end
  end

endmodule

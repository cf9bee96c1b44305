// TAP master

module pss_tb_tap
  import pss_pkg::*;
  import pss_ref_pkg::*;
  import pss_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  typedef enum {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // Run-Test/Idle cycles that the core needs to answer a command
  localparam int COMMAND_IDLE = 8;

  typedef enum {REQUEST_STEP, REQUEST_IDLE, REQUEST_RESET, REQUEST_IR, REQUEST_DR} request_kind_t;

  tap_state_t    state;
  bit            checking;
  longint        command_cycle;
  longint        fall_cycle;

  // One request at a time from the tests
  request_kind_t request_kind;
  logic [63:0]   request_data;
  int            request_length;
  int            request_pause;
  int            requested;
  int            served;
  logic [63:0]   shifted_out;

  initial begin
    tms = 1;
    tdi = 0;
    state = TEST_LOGIC_RESET;
    checking = 0;
    command_cycle = 0;
    fall_cycle = 0;
    requested = 0;
    served = 0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the controller and check that TDO is driven only while shifting
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else begin
      if (checking && tdo_en !== (state == SHIFT_DR || state == SHIFT_IR))
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, state.name()));
      state <= next_state(state, tms);
    end
  end

  always @(negedge trst_n) begin
    #0.01;
    if (checking && tdo_en !== 1'b0)
      fail("tdo_en stayed high after trst_n fell");
  end

  // Clock TMS and TDI in, and TDO out
  task automatic clock(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    fall_cycle = cycle;
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
  endtask

  // Hand a request to the serving process and wait for it
  task automatic run(input request_kind_t kind, input logic [63:0] data, input int length, input int pause_after,
                     output logic [63:0] result);
    request_kind = kind;
    request_data = data;
    request_length = length;
    request_pause = pause_after;
    requested++;
    wait (served == requested);
    result = shifted_out;
  endtask

  task automatic step(input logic mode);
    logic [63:0] ignored;
    run(REQUEST_STEP, 64'(mode), 1, 0, ignored);
  endtask

  task automatic idle(input int cycles);
    logic [63:0] ignored;
    run(REQUEST_IDLE, '0, cycles, 0, ignored);
  endtask

  // Reach Run-Test/Idle through Test-Logic-Reset
  task automatic reset_by_tms();
    logic [63:0] ignored;
    run(REQUEST_RESET, '0, 0, 0, ignored);
  endtask

  // Load an instruction from Run-Test/Idle, pausing after some bits if asked
  task automatic shift_ir(input logic [IR_BITS-1:0] code, input int pause_after = 0);
    logic [63:0] ignored;
    run(REQUEST_IR, 64'(code), IR_BITS, pause_after, ignored);
  endtask

  // Shift a data register from Run-Test/Idle, LSB first. A length of 0 goes from Capture to Exit1.
  task automatic shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured,
                          input int pause_after = 0);
    run(REQUEST_DR, data, length, pause_after, captured);
  endtask

  // Update the instruction register straight after its capture
  task automatic capture_ir();
    logic [63:0] ignored;
    run(REQUEST_IR, '0, 0, 0, ignored);
  endtask

  // Serve the requests
  initial forever begin
    logic out;
    bit pause_here;
    wait (requested != served);
    shifted_out = '0;
    case (request_kind)
      REQUEST_STEP:
        clock(request_data[0], 0, out);
      REQUEST_IDLE:
        repeat (request_length)
          clock(0, 0, out);
      REQUEST_RESET: begin
        repeat (5)
          clock(1, 0, out);
        clock(0, 0, out);
      end
      default: begin
        // Pass Select-IR for an instruction, then Capture
        clock(1, 0, out);
        if (request_kind == REQUEST_IR)
          clock(1, 0, out);
        clock(0, 0, out);
        clock(request_length == 0, 0, out);
        for (int index = 0; index < request_length; index++) begin
          pause_here = index == request_pause - 1 && index < request_length - 1;
          clock(index == request_length - 1 || pause_here, request_data[index], out);
          shifted_out[index] = out;

          // Go through Pause and Exit2 back to Shift
          if (pause_here) begin
            clock(0, 0, out);
            clock(0, 0, out);
            clock(1, 0, out);
            clock(0, 0, out);
          end
        end
        clock(1, 0, out);
        clock(0, 0, out);
        if (request_kind == REQUEST_IR && request_length > 0 && shifted_out[IR_BITS-1:0] !== 4'b0001)
          fail($sformatf("instruction register captured %b, expected 0001", shifted_out[IR_BITS-1:0]));
      end
    endcase
    served++;
  end

  // Send an MBIST command and give the core time to answer, noting the core cycle of the falling TCK edge in
  // Update-DR, where the command leaves the TAP
  task automatic mbist_command(input bit start, input logic [6:0] select);
    logic [63:0] captured;
    shift_ir(IR_MBIST_CMD);
    shift_dr({56'b0, start, select}, 8, captured);
    command_cycle = fall_cycle;
    if (captured[7:0] !== 8'b0)
      fail($sformatf("MBIST_CMD captured %b, expected 0", captured[7:0]));
    idle(COMMAND_IDLE + 2);
  endtask

  // Read the held response, with the cycle count only when asked
  task automatic mbist_response(input logic [6:0] select, output mbist_response_t response,
                                input bit with_cycles = 0);
    logic [63:0] bits;
    shift_ir(IR_MBIST_RESULT);
    shift_dr('0, with_cycles ? 48 : 32, bits);
    response = pss_ref_mbist::decode(bits[47:0]);
    if (response.select != int'(select))
      fail($sformatf("MBIST response answers select 0x%02h, expected 0x%02h", response.select, select));
    if (bits[31:28] !== 4'b0)
      fail("MBIST response bits 31:28 are not 0");
  endtask

  task automatic mbist_query(input logic [6:0] select, output mbist_response_t response,
                             input bit with_cycles = 0);
    mbist_command(0, select);
    mbist_response(select, response, with_cycles);
  endtask

endmodule

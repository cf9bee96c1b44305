// Memory BIST bench through the TAP

`timescale 1ns/1ps

module mbist_bench;

  import pss_pkg::*;
  import pss_ref_pkg::*;

  // The check writes this package with the stuck cell of the second run
  import mbist_bench_settings::*;

  // TCK runs ten times faster than in the constraints. Eight TCK cycles are then still about 35 core
  // cycles, which covers the core's answer to a command, so the idle rule of the interface holds as written.
  localparam real CLK_PERIOD = 0.909;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 4.0;

  // TAP idle after a command. A poll waits longer, because the record sweep at the end of a run can hold
  // the answer back by about 80 core cycles.
  localparam int COMMAND_IDLE = 10;
  localparam int POLL_IDLE = 40;

  localparam int RESET_CYCLES = 400;
  localparam int SETTLE_CYCLES = 200;
  localparam int POLL_CYCLES = 1_000;
  localparam int RUN_LIMIT_CYCLES = 30_000;
  localparam int WATCHDOG_CYCLES = 400_000;

  logic                 clk = 1'b0;
  logic                 pclk = 1'b0;
  logic                 tck = 1'b0;
  logic                 rst_n;
  logic                 presetn;
  logic                 trst_n;
  logic                 pix_valid;
  logic [BEAT_BITS-1:0] pix_data;
  logic                 pix_ready;
  logic [LANES-1:0]     beam_valid;
  logic [LANES-1:0]     beam_ready;
  logic [BEAT_BITS-1:0] beam_data [LANES];
  logic                 apb_sel;
  logic                 apb_enable;
  logic                 apb_write;
  logic [11:0]          apb_addr;
  logic [31:0]          apb_wdata;
  logic [31:0]          apb_rdata;
  logic                 apb_ready;
  logic                 apb_slverr;
  logic                 tms;
  logic                 tdi;
  logic                 tdo;
  logic                 tdo_en;
  logic                 test_mode;
  logic                 scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  longint cycle = 0;
  longint start_cycle;

  pss_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .beam0_valid (beam_valid[0]),
    .beam0_ready (beam_ready[0]),
    .beam0_data  (beam_data[0]),
    .beam1_valid (beam_valid[1]),
    .beam1_ready (beam_ready[1]),
    .beam1_data  (beam_data[1]),
    .beam2_valid (beam_valid[2]),
    .beam2_ready (beam_ready[2]),
    .beam2_data  (beam_data[2]),
    .beam3_valid (beam_valid[3]),
    .beam3_ready (beam_ready[3]),
    .beam3_data  (beam_data[3]),
    .beam4_valid (beam_valid[4]),
    .beam4_ready (beam_ready[4]),
    .beam4_data  (beam_data[4]),
    .beam5_valid (beam_valid[5]),
    .beam5_ready (beam_ready[5]),
    .beam5_data  (beam_data[5]),
    .beam6_valid (beam_valid[6]),
    .beam6_ready (beam_ready[6]),
    .beam6_data  (beam_data[6]),
    .beam7_valid (beam_valid[7]),
    .beam7_ready (beam_ready[7]),
    .beam7_data  (beam_data[7]),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, unrelated to each other
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("mbist: error watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Hold the mode pins for MBIST and quiet the links, APB and scan
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_valid = 1'b0;
    pix_data = '0;
    beam_ready = '1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Clock TMS and TDI in on the falling edge and TDO out on the rising edge
  task automatic tap_clock(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic ignored;
    repeat (count)
      tap_clock(1'b0, 1'b0, ignored);
  endtask

  // Reach Run-Test/Idle through Test-Logic-Reset
  task automatic tap_reset();
    logic ignored;
    repeat (5)
      tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  // Scan an instruction or data register from Run-Test/Idle back to it, LSB first
  task automatic tap_scan(input bit instruction, input logic [63:0] data, input int length,
                          output logic [63:0] captured);
    logic out;
    captured = '0;
    tap_clock(1'b1, 1'b0, out);
    if (instruction)
      tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1, data[index], out);
      captured[index] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic load_instruction(input logic [IR_BITS-1:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 64'(code), IR_BITS, captured);
    if (captured[IR_BITS-1:0] !== 4'b0001)
      $display("mbist: error instruction register captured %b, expected 0001", captured[IR_BITS-1:0]);
  endtask

  // Send one MBIST command and leave the core time to answer
  task automatic mbist_command(input bit start, input logic [6:0] select, input int idle);
    logic [63:0] captured;
    load_instruction(IR_MBIST_CMD);
    tap_scan(1'b0, {56'b0, start, select}, 8, captured);
    if (captured[7:0] !== 8'b0)
      $display("mbist: error MBIST_CMD captured %b, expected 0", captured[7:0]);
    tap_idle(idle);
  endtask

  // Read the held answer, 32 bits or all 48 with the cycle count
  task automatic mbist_result(input int length, output logic [47:0] response);
    logic [63:0] captured;
    load_instruction(IR_MBIST_RESULT);
    tap_scan(1'b0, '0, length, captured);
    response = captured[47:0];
  endtask

  function automatic logic [6:0] select_of(int lane, int macro);
    return {3'(lane), 4'(macro)};
  endfunction

  // Poll until the run leaves the waiting and running states or passes the limit
  task automatic wait_done(input int run);
    logic [47:0] response;
    forever begin
      mbist_command(1'b0, select_of(0, 0), POLL_IDLE);
      mbist_result(48, response);
      $display("mbist: poll run %0d cycle %0d response 0x%012h", run, cycle - start_cycle, response);
      if (response[2:0] !== 3'd1 && response[2:0] !== 3'd2)
        return;
      if (cycle - start_cycle > RUN_LIMIT_CYCLES) begin
        $display("mbist: error run %0d still running after %0d cycles", run, cycle - start_cycle);
        return;
      end
      repeat (POLL_CYCLES)
        @(posedge clk);
    end
  endtask

  // Start a run on every macro, wait for its end and read every record
  task automatic mbist_run(input int run, input logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS]);
    logic [47:0] response;
    start_cycle = cycle;
    $display("mbist: start run %0d cycle %0d", run, cycle);
    mbist_command(1'b1, select_of(0, 0), COMMAND_IDLE);
    wait_done(run);
    for (int lane = 0; lane < LANES; lane++)
      for (int macro = 0; macro < LANE_MACROS; macro++) begin
        mbist_command(1'b0, select_of(lane, macro), COMMAND_IDLE);
        mbist_result(32, response);
        $display("mbist: record run %0d lane %0d macro %0d response 0x%08h expected 0x%05h", run, lane, macro,
                 response[31:0], expected[lane][macro]);
      end
  endtask

  // Give the clean record of every macro, and the model's record for a planted fault
  function automatic void expect_records(input bit faulty,
                                         output logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS]);
    cell_fault_t none [$];
    cell_fault_t faults [$];
    for (int lane = 0; lane < LANES; lane++)
      for (int macro = 0; macro < LANE_MACROS; macro++)
        expected[lane][macro] = pss_ref_mbist::record(pss_ref_mbist::words(macro), none);
    if (faulty) begin
      faults.push_back(pss_ref_mbist::stuck(FAULT_ADDRESS, FAULT_BIT, FAULT_VALUE));
      expected[FAULT_LANE][FAULT_MACRO] = pss_ref_mbist::record(pss_ref_mbist::words(FAULT_MACRO), faults);
    end
  endfunction

  initial begin
    logic [63:0] captured;
    logic [47:0] response;
    logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS];

    $display("mbist: periods clk %.3f ns pclk %.3f ns tck %.3f ns", CLK_PERIOD, PCLK_PERIOD, TCK_PERIOD);
    pss_fault_pkg::clear_faults();

    // Reset every domain, then release TRST with TMS high
    repeat (RESET_CYCLES)
      @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    #(PCLK_PERIOD / 3);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (SETTLE_CYCLES)
      @(posedge clk);

    // Check the TAP with IDCODE, selected after reset
    tap_reset();
    tap_scan(1'b0, '0, 32, captured);
    $display("mbist: idcode 0x%08h", captured[31:0]);
    mbist_command(1'b0, select_of(0, 0), COMMAND_IDLE);
    mbist_result(48, response);
    $display("mbist: before response 0x%012h", response);

    // Run 1 without faults
    expect_records(1'b0, expected);
    mbist_run(1, expected);

    // Run 2 with one stuck cell
    pss_fault_pkg::set_fault(FAULT_LANE, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT, FAULT_VALUE);
    $display("mbist: fault lane %0d macro %0d address %0d bit %0d value %0d", FAULT_LANE, FAULT_MACRO,
             FAULT_ADDRESS, FAULT_BIT, FAULT_VALUE);
    expect_records(1'b1, expected);
    mbist_run(2, expected);

    $display("mbist: end cycle %0d", cycle);
    $finish;
  end

endmodule

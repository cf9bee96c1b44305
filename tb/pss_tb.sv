// Splitter top-level testbench

module pss_tb;

  import pss_pkg::*;
  import pss_ref_pkg::*;
  import pss_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 600_000;
  localparam int FRAME_TIMEOUT = 40_000;
  localparam int MBIST_CYCLES = 8_715;

  // Clocks and resets
  logic    clk;
  logic    pclk;
  logic    tck;
  logic    rst_n;
  logic    presetn;
  logic    trst_n;
  realtime clk_period;
  realtime pclk_period;
  realtime tck_period;

  // Pixel and beam links
  logic                            pix_valid;
  logic                            pix_ready;
  logic [BEAT_BITS-1:0]            pix_data;
  logic [LANES-1:0]                beam_valid;
  logic [LANES-1:0]                beam_ready;
  logic [LANES-1:0][BEAT_BITS-1:0] beam_data;

  // APB
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  // TAP and scan
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic                   tdo_en;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Stream position for the pixel driver
  int next_row;
  int next_beat;
  bit next_pause;

  // Register requests from the tests
  bit          register_write;
  logic [11:0] register_address;
  logic [31:0] register_data;
  int          register_requested;
  int          register_served;

  string test_name;
  int    seed;
  int    mbist_cycles;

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

  pss_tb_pixel u_pixel (
    .clk        (clk),
    .pix_ready  (pix_ready),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .next_row   (next_row),
    .next_beat  (next_beat),
    .next_pause (next_pause)
  );

  pss_tb_beam u_beam (
    .clk        (clk),
    .beam_ready (beam_ready)
  );

  pss_tb_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  pss_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  pss_tb_scoreboard u_score (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_data  (beam_data),
    .next_row   (next_row),
    .next_beat  (next_beat),
    .next_pause (next_pause)
  );

  // Run control

  // Print the verdict and stop
  function automatic void end_run();
    u_score.summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // Stop a run that hangs or keeps failing
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
      end_run();
    end
    if (errors > ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      end_run();
    end
  end

  // Step to just after a rising edge, once the design and scoreboard have settled
  task automatic tick();
    @(posedge clk);
    #(clk_period / 4);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      tick();
  endtask

  // Wait for the scoreboard to count a frame start
  task automatic wait_frame_start(input int number, input int timeout = FRAME_TIMEOUT);
    longint limit = cycle + timeout;
    while (u_score.frame_number < number && cycle < limit)
      tick();
    if (u_score.frame_number < number)
      fail($sformatf("frame %0d did not start", number));
  endtask

  // Wait for a number of accepted beats of the current frame
  task automatic wait_frame_beats(input int beats, input int timeout = FRAME_TIMEOUT);
    longint limit = cycle + timeout;
    while (!(u_score.frame_active && u_score.frame_beats >= beats) && cycle < limit)
      tick();
    if (!(u_score.frame_active && u_score.frame_beats >= beats))
      fail($sformatf("beat %0d of a frame was not accepted", beats));
  endtask

  // Wait for the last beat of the current frame
  task automatic wait_frame_end(input int timeout = FRAME_TIMEOUT);
    longint limit = cycle + timeout;
    while (u_score.frame_active && cycle < limit)
      tick();
    if (u_score.frame_active)
      fail("the frame did not end");
  endtask

  // Wait until every expected beat has been taken
  task automatic wait_drained(input int timeout = FRAME_TIMEOUT);
    longint limit = cycle + timeout;
    while (!(!u_score.frame_active && u_score.links_empty()) && cycle < limit)
      tick();
    if (u_score.frame_active || !u_score.links_empty())
      fail($sformatf("the links did not drain, %0d beats still expected", u_score.pending()));
  endtask

  // Wait for beats checked at the fixed latency
  task automatic expect_recovery(input int beats = 2 * LANES * ROW_BEATS);
    int target = u_score.clean_beats + beats;
    longint limit = cycle + 20_000;
    while (u_score.clean_beats < target && cycle < limit)
      tick();
    if (u_score.clean_beats < target)
      fail("the links did not return to the fixed latency");
    else
      $display("[%0d] links back at the fixed latency", cycle);
  endtask

  // Wait for a new replay point of a lane
  task automatic wait_replay(input int lane);
    longint seen = u_score.replay_cycle[lane];
    longint limit = cycle + FRAME_TIMEOUT;
    while (u_score.replay_cycle[lane] == seen && cycle < limit)
      tick();
    if (u_score.replay_cycle[lane] == seen)
      fail($sformatf("lane %0d reached no replay point", lane));
  endtask

  // Registers

  // Write a register
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    register_write = 1;
    register_address = address;
    register_data = data;
    register_requested++;
    wait (register_served == register_requested);
  endtask

  // Read a register
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_write = 0;
    register_address = address;
    register_requested++;
    wait (register_served == register_requested);
    data = register_data;
  endtask

  // Check every access against the register rules and the holding registers
  initial forever begin
    stripe_config_t regs;
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit expected_error;
    bit was_enabled;
    int frame_before;

    wait (register_requested != register_served);
    regs = u_score.holding;
    if (register_write) begin
      // Apply the write ahead of its transfer, so that no snapshot can see it before the scoreboard does
      was_enabled = regs.enable;
      expected_error = pss_ref_registers::write(regs, register_address, register_data);
      frame_before = u_score.frame_number;
      u_score.holding = regs;
      u_apb.access(1, register_address, register_data, data, error);
      if (error !== expected_error)
        fail($sformatf("write of 0x%08h to 0x%03h: apb_slverr %b, expected %b", register_data, register_address,
                       error, expected_error));

      // A write must not meet a snapshot, or the frame it applies to is unknown
      if (was_enabled && !expected_error && rst_n
          && (u_score.frame_number != frame_before || (!u_score.frame_active && u_score.links_empty())))
        fail($sformatf("testbench: write to 0x%03h met a frame start", register_address));
    end else begin
      expected_error = pss_ref_registers::read(regs, register_address, expected);
      u_apb.access(0, register_address, '0, data, error);
      if (error !== expected_error)
        fail($sformatf("read of 0x%03h: apb_slverr %b, expected %b", register_address, error, expected_error));
      if (register_address != REG_STATUS && data !== expected)
        fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", register_address, data, expected));
      register_data = data;
    end
    register_served++;
  end

  task automatic check_registers();
    logic [31:0] data;
    read_register(REG_ID, data);
    read_register(REG_CTRL, data);
    read_register(REG_FRAME, data);
    read_register(REG_STRIPE, data);
    for (int lane = 0; lane < LANES; lane++)
      read_register(REG_LANE0 + 12'(4 * lane), data);
  endtask

  // Check STATUS while the splitter is idle and disabled
  task automatic check_status_idle(input bit mbist_busy);
    logic [31:0] data;
    logic [31:0] expected;
    read_register(REG_STATUS, data);
    expected = {16'(u_score.frames_done), 13'b0, 1'b0, mbist_busy, 1'b0};
    if (data !== expected)
      fail($sformatf("STATUS 0x%08h while idle, expected 0x%08h", data, expected));
  endtask

  // Check STATUS during a frame
  task automatic check_status_in_frame();
    logic [31:0] data;
    logic [31:0] expected;
    read_register(REG_STATUS, data);
    expected = {16'(u_score.frames_done), 13'b0, 1'b1, 1'b0, 1'b1};
    if (data !== expected)
      fail($sformatf("STATUS 0x%08h in frame %0d, expected 0x%08h", data, u_score.frame_number, expected));
  endtask

  // Write every stripe setting
  task automatic configure(input stripe_config_t settings);
    write_register(REG_FRAME, 32'(settings.frame_rows));
    write_register(REG_STRIPE, pss_ref_registers::stripe_word(settings.pitch, settings.overlap));
    for (int lane = 0; lane < LANES; lane++)
      write_register(REG_LANE0 + 12'(4 * lane),
                     pss_ref_registers::lane_word(settings, lane));
  endtask

  // Make settings with random fractions
  function automatic stripe_config_t make_config(int frame_rows, int pitch, int overlap, int offsets [LANES]);
    stripe_config_t settings;
    settings = pss_ref_registers::reset_values();
    settings.enable = 1;
    settings.frame_rows = frame_rows;
    settings.pitch = pitch;
    settings.overlap = overlap;
    for (int lane = 0; lane < LANES; lane++) begin
      settings.offset[lane] = offsets[lane];
      settings.dx[lane] = $urandom_range(0, 15);
      settings.dy[lane] = $urandom_range(0, 15);
    end
    settings.dx[0] = 0;
    settings.dy[0] = 0;
    settings.dx[1] = 15;
    settings.dy[1] = 15;
    return settings;
  endfunction

  // Start streaming from the disabled state
  task automatic start_stream(input stripe_config_t settings);
    int number = u_score.frame_number + 1;
    $display("[%0d] streaming %0d-row frames, P %0d, O %0d", cycle, settings.frame_rows, settings.pitch,
             settings.overlap);
    u_pixel.streaming = 1;
    configure(settings);
    write_register(REG_CTRL, 32'd1);
    wait_frame_start(number, 4_000);
  endtask

  // Set the next frame's stripes during the current frame
  task automatic next_config(input stripe_config_t settings);
    if (!u_score.frame_active)
      wait_frame_beats(1);
    configure(settings);
  endtask

  // Disable during a frame, let it finish and see no further frame
  task automatic stop_stream();
    if (!u_score.frame_active)
      wait_frame_beats(1);
    write_register(REG_CTRL, 32'd0);
    wait_drained();
    wait_cycles(400);
    $display("[%0d] stream stopped after %0d frames", cycle, u_score.frame_number);
  endtask

  // Run one frame from the disabled state
  task automatic single_frame(input stripe_config_t settings);
    int number = u_score.frame_number + 1;
    $display("[%0d] single %0d-row frame, P %0d, O %0d", cycle, settings.frame_rows, settings.pitch,
             settings.overlap);
    u_pixel.streaming = 1;
    configure(settings);
    write_register(REG_CTRL, 32'd1);
    wait_frame_start(number, 4_000);
    write_register(REG_CTRL, 32'd0);
    wait_drained();
    wait_cycles(300);
    if (u_score.frame_number != number)
      fail("more than one frame ran");
  endtask

  // TAP

  task automatic check_idcode(input int pause_after = 0);
    logic [63:0] bits;
    u_tap.shift_dr('0, 32, bits, pause_after);
    if (bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", bits[31:0], IDCODE_VALUE));
  endtask

  // Check a data register's length: a marker shifted in after capture comes out after exactly that many
  // bits. A register one bit longer or shorter still shows its captured bits, so only this tells them apart.
  task automatic check_dr_length(input logic [IR_BITS-1:0] code, input int length);
    logic [63:0] bits;
    logic [15:0] marker;
    marker = 16'hB3C5;
    u_tap.shift_ir(code);
    u_tap.shift_dr(64'(marker), length + 16, bits);
    if (bits[length +: 16] !== marker)
      fail($sformatf("instruction %b: the marker %h came out as %h after %0d bits, so the register is not %0d bits long",
                     code, marker, bits[length +: 16], length, length));
  endtask

  // Check that an instruction selects the one-bit bypass register
  task automatic check_bypass(input logic [IR_BITS-1:0] code, input bit load = 1);
    logic [63:0] pattern;
    logic [63:0] bits;
    pattern = 64'h0000_0000_0000_02D9;
    if (load)
      u_tap.shift_ir(code);
    u_tap.shift_dr(pattern, 10, bits);
    if (bits[9:0] !== {pattern[8:0], 1'b0})
      fail($sformatf("instruction %b: shifted out %b, expected bypass %b", code, bits[9:0], {pattern[8:0], 1'b0}));
  endtask

  // Select for a lane macro
  function automatic logic [6:0] select_of(int lane, int macro);
    return {3'(lane), 4'(macro)};
  endfunction

  task automatic expect_mbist(input int lane, input int macro, input int state,
                              input logic [RECORD_BITS-1:0] record, output mbist_response_t response);
    u_tap.mbist_query(select_of(lane, macro), response);
    if (response.state != state)
      fail($sformatf("MBIST state %0d, expected %0d", response.state, state));
    if (response.record !== record)
      fail($sformatf("MBIST record of lane %0d macro %0d: 0x%05h, expected 0x%05h", lane, macro,
                     response.record, record));
  endtask

  // Poll until the run is done
  task automatic wait_mbist_done(output mbist_response_t response);
    for (int poll = 0; poll < 40; poll++) begin
      u_tap.mbist_query(select_of(0, 0), response, 1);
      if (response.state == MBIST_DONE)
        return;
      if (response.state != MBIST_RUNNING && response.state != MBIST_WAITING)
        break;
      wait_cycles(1_000);
    end
    fail($sformatf("MBIST run did not finish, state %0d", response.state));
  endtask

  // A record read before the end must not show a pass
  function automatic void check_no_early_pass(mbist_response_t response);
    if (response.record[RECORD_DONE] && !response.record[RECORD_FAIL])
      fail($sformatf("MBIST record 0x%05h shows a pass in state %0d", response.record, response.state));
  endfunction

  // Resets

  // Assert a reset between clock edges
  task automatic core_reset(input int cycles);
    tick();
    rst_n = 0;
    $display("[%0d] core reset", cycle);
    wait_cycles(cycles);
    #(clk_period * 0.6);
    rst_n = 1;
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    #(4 * tck_period);
    u_score.checking = 1;
    u_apb.checking = 1;
    #(2 * tck_period);
    trst_n = 1;
    #(pclk_period * 1.3);
    presetn = 1;
    #(clk_period * 4.7);
    rst_n = 1;
    u_tap.checking = 1;
    wait_cycles(20);
  endtask

  // Tests

  // Every lane streams checkerboard dose with full overlap
  task automatic test_workload();
    stripe_config_t settings;
    longint starts [$];
    int frame_cycles;
    int drain_min;
    int drain_max;
    int gap;

    settings = pss_ref_registers::reset_values();
    settings.enable = 1;
    settings.frame_rows = 72;
    settings.pitch = 64;
    settings.overlap = 8;
    for (int lane = 0; lane < LANES; lane++) begin
      settings.offset[lane] = 8 + 7 * lane;
      settings.dx[lane] = 2 * lane + 1;
      settings.dy[lane] = 15 - 2 * lane;
    end

    u_tap.reset_by_tms();
    check_idcode();

    u_pixel.pattern = u_pixel.PATTERN_CHECKER;
    start_stream(settings);
    // Peak power window: two whole frames of steady streaming
    $display("FIGURE peak_from_ns %.1f", $realtime);
    wait_frame_start(3);
    $display("FIGURE peak_to_ns %.1f", $realtime);
    stop_stream();

    // Report the long-run rate
    starts = u_score.frame_start_cycle;
    drain_min = 1 << 30;
    drain_max = 0;
    foreach (u_score.drain_cycles[index]) begin
      drain_min = u_score.drain_cycles[index] < drain_min ? u_score.drain_cycles[index] : drain_min;
      drain_max = u_score.drain_cycles[index] > drain_max ? u_score.drain_cycles[index] : drain_max;
    end
    if (u_score.drain_cycles.size() == 0 || u_score.frame_gap_cycles.size() == 0 || starts.size() < 3)
      fail("the workload passed no replay point or too few frames");
    else begin
      frame_cycles = int'(starts[1] - starts[0]);
      gap = u_score.frame_gap_cycles[0];
      $display("frame of %0d rows: T = %0d cycles, D = %0d to %0d cycles over %0d pauses, G = %0d cycles",
               settings.frame_rows, frame_cycles, drain_min, drain_max, u_score.drain_cycles.size(), gap);
      $display("long-run rate %.5f rows a cycle on every link (%.1f cycles a row)",
               real'(settings.frame_rows) / frame_cycles, real'(frame_cycles) / settings.frame_rows);
      if (starts[2] - starts[1] != frame_cycles)
        fail($sformatf("frames took %0d and %0d cycles", frame_cycles, starts[2] - starts[1]));
    end

    $display("FIGURE row_cycles %0d", u_score.max_row_interval);
    $display("FIGURE resampler_columns %0d", RESAMPLER_COLUMNS);
    $display("FIGURE latency_cycles %0d", u_score.max_latency);
    if (u_score.row_intervals == 0)
      fail("no row interval was measured");
  endtask

  // Pitch, overlap and offsets across frames
  task automatic test_stripes();
    stripe_config_t settings [$];

    settings.push_back(make_config(20, 16, 0, '{0, 1, 5, 16, 17, 19, 100, 4095}));
    settings.push_back(make_config(12, 3, 1, '{0, 1, 2, 3, 5, 7, 13, 11}));
    settings.push_back(make_config(30, 8, 8, '{0, 8, 3, 20, 29, 35, 1, 7}));
    settings.push_back(make_config(18, 16, 4, '{0, 8, 0, 8, 2, 14, 17, 5}));
    settings.push_back(make_config(25, 9, 5, '{4, 9, 13, 22, 0, 6, 18, 24}));

    start_stream(settings[0]);
    for (int index = 1; index < settings.size(); index++) begin
      next_config(settings[index]);
      wait_frame_start(u_score.frame_number + 1);
    end
    stop_stream();

    // Run short frames one at a time
    single_frame(make_config(5, 1, 1, '{0, 1, 2, 3, 4, 5, 0, 1}));
    single_frame(make_config(2, 2, 2, '{1, 1, 2, 0, 3, 1, 1, 1}));
    single_frame(make_config(1, 4095, 0, '{0, 1, 2, 3, 4, 5, 6, 7}));
    single_frame(make_config(3, 4095, 8, '{4095, 1, 2, 0, 3, 1, 2, 1}));
    single_frame(make_config(9, 1, 0, '{0, 1, 2, 3, 4, 5, 6, 7}));
  endtask

  // Ready patterns on the beam links
  task automatic test_backpressure();
    stripe_config_t settings;
    int offsets [LANES];
    int link;
    int lane;

    for (int index = 0; index < LANES; index++)
      offsets[index] = $urandom_range(0, 28);
    if (seed % 2 == 1)
      settings = make_config(40, 12, 4, offsets);
    else
      settings = make_config(32, 8, 8, offsets);
    link = $urandom_range(0, LANES - 1);

    start_stream(settings);

    // Drop one ready for one cycle
    wait_frame_beats(150);
    hold_ready_low(link, 1);
    expect_recovery();

    // Hold it low for 1,000 cycles
    hold_ready_low(link, 1_000);
    expect_recovery();

    // Toggle it every cycle
    $display("[%0d] beam%0d ready toggles", cycle, link);
    u_beam.set(link, u_beam.READY_TOGGLE);
    wait_cycles(600);
    u_beam.all_high();
    expect_recovery();

    // Random readies on several links
    $display("[%0d] random readies", cycle);
    for (int index = 0; index < 4; index++)
      u_beam.set($urandom_range(0, LANES - 1), u_beam.READY_RANDOM, $urandom_range(20, 90));
    wait_cycles(3_000);
    u_beam.all_high();
    expect_recovery();

    // Stall a lane's own link during its replay
    lane = $urandom_range(0, LANES - 1);
    wait_replay(lane);
    $display("[%0d] beam%0d held low during its lane's replay", cycle, lane);
    hold_ready_low(lane, 150);
    expect_recovery();
    lane = (lane + 3) % LANES;
    wait_replay(lane);
    $display("[%0d] beam%0d random during its lane's replay", cycle, lane);
    u_beam.set(lane, u_beam.READY_RANDOM, 40);
    wait_cycles(400);
    u_beam.all_high();
    expect_recovery();

    // Random readies on every link across frame ends
    $display("[%0d] random readies on every link", cycle);
    for (int index = 0; index < LANES; index++)
      u_beam.set(index, u_beam.READY_RANDOM, 80);
    wait_cycles(4_000);
    u_beam.all_high();
    expect_recovery();
    stop_stream();
  endtask

  // Hold one ready low for some cycles, starting with a beat waiting on it
  task automatic hold_ready_low(input int link, input int cycles);
    longint limit = cycle + FRAME_TIMEOUT;
    while (beam_valid[link] !== 1'b1 && cycle < limit)
      tick();
    $display("[%0d] beam%0d ready low for %0d cycles", cycle, link, cycles);
    u_beam.set(link, u_beam.READY_LOW);
    wait_cycles(cycles);
    u_beam.set(link, u_beam.READY_HIGH);
    if (u_score.last_backpressure < cycle - cycles)
      fail($sformatf("beam%0d refused no beat", link));
  endtask

  // Each domain's reset alone in mid-traffic
  task automatic test_resets();
    stripe_config_t settings;
    stripe_config_t changed;
    mbist_response_t response;
    int offsets [LANES];

    for (int index = 0; index < LANES; index++)
      offsets[index] = $urandom_range(0, 24);
    settings = make_config(30, 10, 4, offsets);
    u_tap.reset_by_tms();
    start_stream(settings);

    // Core reset with a beat refused on one link
    wait_frame_beats(700);
    u_beam.set(2, u_beam.READY_LOW);
    wait_cycles(5);
    core_reset(20);
    u_beam.all_high();
    wait_frame_start(1, 4_000);
    expect_mbist(0, 0, MBIST_IDLE, '0, response);
    wait_frame_beats(64);
    check_status_in_frame();

    // Core reset after an odd number of writes
    changed = settings;
    changed.pitch = 7;
    changed.overlap = 3;
    wait_frame_beats(200);
    write_register(REG_STRIPE, pss_ref_registers::stripe_word(changed.pitch, changed.overlap));
    core_reset(8);
    wait_frame_start(1, 4_000);
    wait_frame_beats(900);

    // Core reset after an even number of writes
    changed.frame_rows = 26;
    changed.offset[3] = 5;
    changed.dx[3] = 9;
    write_register(REG_FRAME, 32'(changed.frame_rows));
    write_register(REG_LANE0 + 12, pss_ref_registers::lane_word(changed, 3));
    core_reset(8);
    wait_frame_start(1, 4_000);
    wait_frame_start(2);
    check_status_in_frame();

    // APB reset alone in mid-frame
    wait_frame_beats(300);
    @(posedge pclk);
    #(pclk_period * 0.2);
    presetn = 0;
    u_score.holding = pss_ref_registers::reset_values();
    $display("[%0d] APB reset", cycle);
    u_apb.refused_access(REG_LANE0, 32'h0F0F_0ABC, 6);
    wait_cycles(800);
    @(posedge pclk);
    #(pclk_period * 0.1);
    presetn = 1;
    write_register(REG_LANE0 + 20, 32'h0305_0123);
    check_registers();
    wait_drained();
    wait_cycles(2_000);
    if (u_score.frame_active)
      fail("a frame started after the APB reset");

    // TAP reset alone in mid-traffic
    start_stream(settings);
    wait_frame_beats(200);
    u_tap.shift_ir(IR_IDCODE);
    u_tap.step(1);
    u_tap.step(0);
    u_tap.step(0);
    repeat (7)
      u_tap.step(0);
    tap_reset();
    check_idcode();
    stop_stream();
  endtask

  // Register access rules and when settings take effect
  task automatic test_config();
    stripe_config_t first;
    stripe_config_t second;
    stripe_config_t third;
    logic [31:0] data;
    logic [11:0] unused [$];
    logic [43:0] refused [$];
    logic [43:0] limits [$];
    int offsets [LANES];

    // Read every register at its reset value
    unused = '{12'h00C, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
               12'h001, 12'h006, 12'h011, 12'h022};
    refused = '{{REG_STRIPE, 32'h0006_0004}, {REG_STRIPE, 32'h0000_0000}, {REG_STRIPE, 32'h0009_0014},
                {REG_STRIPE, 32'h000F_0FFF}, {REG_FRAME, 32'h0000_0000}, {REG_ID, 32'h1234_5678},
                {REG_STATUS, 32'hFFFF_FFFF}};
    limits = '{{REG_STRIPE, 32'h0008_0008}, {REG_STRIPE, 32'h0001_0001}, {REG_STRIPE, 32'h0000_0FFF},
               {REG_FRAME, 32'h0000_FFFF}, {REG_FRAME, 32'h0000_0001}, {REG_LANE0 + 12'd28, 32'h0F0F_0FFF},
               {REG_CTRL, 32'hFFFF_FFFE}, {REG_FRAME, 32'hFFFF_0005}, {REG_STRIPE, 32'hFFF0_F00A},
               {REG_LANE0 + 12'd4, 32'hFFFF_FFFF}};
    check_registers();
    check_status_idle(0);
    foreach (unused[index])
      read_register(unused[index], data);

    // Refuse bad writes and change nothing
    foreach (refused[index])
      write_register(refused[index][43:32], refused[index][31:0]);
    foreach (unused[index])
      write_register(unused[index], 32'hFFFF_FFFF);
    check_registers();

    // Take the limits of every range
    foreach (limits[index])
      write_register(limits[index][43:32], limits[index][31:0]);
    check_registers();

    // Settings written in mid-frame wait for the next frame
    for (int index = 0; index < LANES; index++)
      offsets[index] = $urandom_range(0, 20);
    first = make_config(24, 10, 3, offsets);
    for (int index = 0; index < LANES; index++)
      offsets[index] = $urandom_range(0, 30);
    second = make_config(20, 6, 6, offsets);
    start_stream(first);
    wait_frame_beats(100);
    configure(second);
    write_register(REG_STRIPE, pss_ref_registers::stripe_word(5, 7));
    write_register(REG_FRAME, 32'd0);
    check_registers();
    wait_frame_start(2);

    // Change only some settings
    wait_frame_beats(64);
    check_status_in_frame();
    third = second;
    third.pitch = 13;
    third.overlap = 2;
    third.offset[5] = 1;
    third.dx[5] = 4;
    third.dy[5] = 11;
    write_register(REG_STRIPE, pss_ref_registers::stripe_word(third.pitch, third.overlap));
    write_register(REG_LANE0 + 20, pss_ref_registers::lane_word(third, 5));
    wait_frame_start(3);

    // Disable in mid-frame and let the frame run to its end
    wait_frame_beats(64);
    check_status_in_frame();
    stop_stream();
    wait_cycles(1_500);
    check_status_idle(0);
    check_registers();
    disable_at_frame_start();
  endtask

  // Clear CTRL.enable on successive pclk edges around the snapshot that starts the next frame. Where a
  // frame still starts, its snapshot had enable set, and STATUS must show that until the next handshake.
  task automatic disable_at_frame_start();
    stripe_config_t settings;
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    int number;
    int done_before;
    int started;
    longint limit;
    longint end_cycle;
    longint written;

    settings = make_config(2, 4095, 0, '{0, 0, 0, 0, 0, 0, 0, 0});
    start_stream(settings);
    started = 0;
    for (int delay = 0; delay < 8; delay++) begin
      wait_frame_end();
      end_cycle = cycle;
      number = u_score.frame_number;
      done_before = u_score.frames_done;
      repeat (delay)
        @(posedge pclk);
      u_apb.access(1, REG_CTRL, 32'd0, data, error);
      written = cycle;

      // Check STATUS in a frame that the write did not stop
      limit = cycle + 120;
      while (u_score.frame_number == number && cycle < limit)
        tick();
      if (u_score.frame_number != number) begin
        $display("[%0d] CTRL.enable cleared %0d cycles after a frame end, %0d cycles after the next frame started",
                 written, written - end_cycle, written - u_score.frame_start_cycle[$]);
        started++;
        wait_cycles(40);
        read_register(REG_STATUS, data);
        expected = {16'(done_before), 13'b0, 1'b1, 1'b0, 1'b1};
        if (data !== expected)
          fail($sformatf("STATUS 0x%08h in a frame started just before CTRL.enable fell, expected 0x%08h", data,
                         expected));
      end

      // Enable again
      wait_drained();
      u_score.holding.enable = 0;
      wait_cycles(100);
      number = u_score.frame_number + 1;
      write_register(REG_CTRL, 32'd1);
      wait_frame_start(number, 4_000);
    end
    $display("[%0d] %0d of 8 frames started after CTRL.enable fell", cycle, started);
    if (started == 0 || started == 8)
      fail("the writes of CTRL.enable did not straddle a frame's snapshot");
    stop_stream();
  endtask

  // Inject faults into one lane macro and note the record that the model expects
  function automatic void inject(input int lane, input int macro, input cell_fault_t faults [$],
                                 inout logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS]);
    foreach (faults[index])
      if (faults[index].bridge)
        pss_fault_pkg::set_bridge(lane, macro, faults[index].address, faults[index].bit_index);
      else
        pss_fault_pkg::set_fault(lane, macro, faults[index].address, faults[index].bit_index, faults[index].value);
    expected[lane][macro] = pss_ref_mbist::record(pss_ref_mbist::words(macro), faults);
  endfunction

  // Give every lane macro two faults in one word, so that two bits fail in the same read and the record
  // must name the lower one. Half the macros get stuck-at cells, which every background finds. The
  // others get bridges between neighbouring bits, on odd and even words, which only the checkerboard
  // background finds. The failing bits move across the word from macro to macro.
  function automatic void fault_every_macro(output logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS]);
    cell_fault_t faults [$];
    int index;
    int address;
    int low;
    bit value;
    for (int lane = 0; lane < LANES; lane++)
      for (int macro = 0; macro < LANE_MACROS; macro++) begin
        index = LANE_MACROS * lane + macro;
        if ((lane + macro) % 2 == 0) begin
          address = (29 * index) % pss_ref_mbist::words(macro);
          low = index % 64;
          value = (index / 2) % 2 == 1;
          faults = {pss_ref_mbist::stuck(address, low, value)};
          if (low < 63)
            faults.push_back(pss_ref_mbist::stuck(address, low + 1 + (7 * index) % (63 - low), value));
        end else begin
          address = 2 * ((37 * index) % (pss_ref_mbist::words(macro) / 2)) + (macro / 2) % 2;
          low = index % 61;
          faults = {pss_ref_mbist::bridge(address, low),
                    pss_ref_mbist::bridge(address, low + 2 + (7 * index) % (61 - low))};
        end

        // Use the last address of both macro sizes
        if (lane == 3 && macro == 5)
          address = 255;
        if (lane == 6 && macro == 9)
          address = 63;
        foreach (faults[fault])
          faults[fault].address = address;
        inject(lane, macro, faults, expected);
      end
  endfunction

  // Read every lane record and compare it with the model
  task automatic check_records(input logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS]);
    mbist_response_t response;
    for (int lane = 0; lane < LANES; lane++)
      for (int macro = 0; macro < LANE_MACROS; macro++)
        expect_mbist(lane, macro, MBIST_DONE, expected[lane][macro], response);
    expect_mbist(2, 12, MBIST_DONE, '0, response);
    expect_mbist(7, 15, MBIST_DONE, '0, response);
  endtask

  // The core answers 8 cycles after a command arrives, and a run starts no sooner than 8 cycles after its
  // start command arrives. So an answer during the run counts at most the cycles between the two commands.
  function automatic void check_answer_time(input mbist_response_t response, input longint start_command);
    longint since_start = u_tap.command_cycle - start_command;
    if (response.state == MBIST_RUNNING && response.cycles > since_start + 2)
      fail($sformatf("MBIST answer counts %0d run cycles, but its command came %0d cycles after the start",
                     response.cycles, since_start));
  endfunction

  // TAP instructions and memory BIST
  task automatic test_mbist();
    mbist_response_t response;
    mbist_response_t held;
    logic [31:0] data;
    logic [63:0] bits;
    logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS];
    cell_fault_t no_faults [$];
    longint started;
    longint start_command;
    longint frame_end;
    int first_start;
    stripe_config_t settings;
    int offsets [LANES];

    // Instructions
    u_tap.reset_by_tms();
    check_idcode();
    check_bypass(IR_BYPASS);
    check_bypass(IR_EXTEST);
    check_bypass(IR_SAMPLE);
    check_bypass(4'b0101);
    check_bypass(4'b1100);
    check_dr_length(IR_IDCODE, 32);
    check_dr_length(IR_MBIST_RESULT, 48);
    u_tap.shift_ir(IR_IDCODE, 2);
    check_idcode(13);

    // Update IR with its captured 0001 (SAMPLE), and leave a data register unshifted
    u_tap.capture_ir();
    u_tap.shift_dr('0, 0, bits);
    check_bypass(IR_SAMPLE, 0);
    u_tap.shift_ir(IR_IDCODE);
    check_idcode();
    expect_mbist(0, 0, MBIST_IDLE, '0, response);

    // Run with two faulty cells in one word of every macro
    fault_every_macro(expected);
    $display("[%0d] MBIST with two faulty cells in every macro", cycle);
    u_tap.mbist_command(1, select_of(0, 0));
    started = cycle;
    start_command = u_tap.command_cycle;
    u_tap.mbist_query(select_of(4, 1), held, 1);
    if (held.state != MBIST_RUNNING)
      fail($sformatf("MBIST state %0d after start, expected running", held.state));
    check_no_early_pass(held);
    check_answer_time(held, start_command);
    wait_cycles(600);
    read_register(REG_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during MBIST, expected busy", data));

    // Ignore a second start while running
    while (cycle < started + 3_500)
      tick();
    u_tap.mbist_command(1, select_of(1, 8));
    u_tap.mbist_response(select_of(1, 8), response, 1);
    if (!response.record[RECORD_DONE] || response.state != MBIST_RUNNING)
      fail($sformatf("a start while running restarted the run (state %0d, record 0x%05h)", response.state,
                     response.record));
    check_answer_time(response, start_command);
    u_tap.mbist_query(select_of(2, 6), held);
    check_no_early_pass(held);

    // Check every record against the model
    wait_mbist_done(response);
    mbist_cycles = response.cycles;
    $display("[%0d] MBIST done in %0d cycles", cycle, mbist_cycles);
    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (mbist_cycles != MBIST_CYCLES)
      fail($sformatf("MBIST took %0d cycles, expected %0d", mbist_cycles, MBIST_CYCLES));
    if (response.all_passed)
      fail("MBIST reports every record passed with faulty cells present");
    check_records(expected);
    pss_fault_pkg::clear_faults();

    // Hold a response until the next command during a clean run
    u_tap.mbist_command(1, select_of(6, 9));
    u_tap.mbist_query(select_of(3, 2), held);
    wait_cycles(10_000);
    u_tap.mbist_response(select_of(3, 2), response);
    if (response.state != held.state || response.record !== held.record)
      fail($sformatf("the held MBIST response changed without a command, state %0d to %0d", held.state,
                     response.state));
    wait_mbist_done(response);
    if (!response.all_passed)
      fail("MBIST without faults does not report every record passed");
    expect_mbist(3, 5, MBIST_DONE, pss_ref_mbist::record(256, no_faults), response);

    // Start while streaming: wait for the frame end, hold the stream during the run
    for (int index = 0; index < LANES; index++)
      offsets[index] = $urandom_range(0, 16);
    settings = make_config(20, 6, 2, offsets);
    u_score.check_gaps = 0;
    first_start = u_score.frame_start_cycle.size();
    start_stream(settings);
    wait_frame_beats(300);
    u_tap.mbist_command(1, select_of(5, 0));
    expect_mbist(5, 0, MBIST_WAITING, '0, response);
    if (!u_score.frame_active)
      fail("the frame ended before the waiting state was read");
    wait_frame_end();
    frame_end = cycle;
    wait_mbist_done(response);
    wait_frame_start(2, 4_000);
    if (u_score.frame_start_cycle[first_start + 1] - frame_end < response.cycles)
      fail($sformatf("a frame started %0d cycles after the last, during an MBIST run of %0d cycles",
                     u_score.frame_start_cycle[first_start + 1] - frame_end, response.cycles));
    stop_stream();
    u_score.check_gaps = 1;
  endtask

  // MBIST on every macro at once, with the TAP at its constrained period, as a peak power workload
  task automatic test_peak_mbist();
    mbist_response_t response;
    longint start_command;

    u_tap.reset_by_tms();
    check_idcode();
    u_tap.mbist_command(1, select_of(0, 0));
    start_command = u_tap.command_cycle;

    // Peak power window: the run's March elements, clear of its first and last cycles
    while (cycle < start_command + 200)
      tick();
    $display("FIGURE peak_from_ns %.1f", $realtime);
    while (cycle < start_command + MBIST_CYCLES - 100)
      tick();
    $display("FIGURE peak_to_ns %.1f", $realtime);

    wait_mbist_done(response);
    if (response.cycles != MBIST_CYCLES)
      fail($sformatf("MBIST took %0d cycles, expected %0d", response.cycles, MBIST_CYCLES));
    if (!response.all_passed)
      fail("MBIST without faults does not report every record passed");
  endtask

  // Abort MBIST runs from the TAP
  task automatic test_mbist_abort();
    logic [63:0] bits;
    longint started;
    stripe_config_t settings;
    int offsets [LANES];

    for (int index = 0; index < LANES; index++)
      offsets[index] = $urandom_range(0, 16);
    settings = make_config(12, 5, 2, offsets);
    u_tap.reset_by_tms();

    // Reset the TAP during a command's handshake
    u_tap.shift_ir(IR_MBIST_CMD);
    u_tap.shift_dr(64'h13, 8, bits);
    tap_reset();
    check_idcode();
    u_tap.idle(20);
    check_result_cleared();

    // Abort by trst_n
    u_tap.mbist_command(1, select_of(4, 0));
    started = cycle;
    while (cycle < started + 4_000)
      tick();
    tap_reset();
    check_result_cleared();
    for (int lane = 0; lane < LANES; lane++)
      check_aborted(lane);
    single_frame(settings);

    // Abort through Test-Logic-Reset
    u_tap.mbist_command(1, select_of(1, 0));
    started = cycle;
    while (cycle < started + 4_000)
      tick();
    $display("[%0d] Test-Logic-Reset during MBIST", cycle);
    u_tap.reset_by_tms();
    check_aborted(1);
    check_aborted(6);
    single_frame(settings);
  endtask

  // Pulse trst_n between TCK edges, holding TMS high as it is released
  task automatic tap_reset();
    #(tck_period * 0.3);
    trst_n = 0;
    $display("[%0d] TAP reset", cycle);
    u_tap.tms = 1;
    #(tck_period * 2);
    trst_n = 1;
    u_tap.step(0);
  endtask

  // The held response reads 0 after trst_n
  task automatic check_result_cleared();
    logic [63:0] bits;
    u_tap.shift_ir(IR_MBIST_RESULT);
    u_tap.shift_dr('0, 48, bits);
    if (bits[47:0] !== '0)
      fail($sformatf("MBIST_RESULT reads 0x%012h after trst_n, expected 0", bits[47:0]));
  endtask

  // Unfinished records of an aborted run show aborted
  task automatic check_aborted(input int lane);
    mbist_response_t response;
    logic [RECORD_BITS-1:0] record;
    for (int macro = 0; macro < LANE_MACROS; macro++) begin
      record = '0;
      if (macro < BOUNDARY_MACROS)
        record[RECORD_ABORTED] = 1;
      else
        record[RECORD_DONE] = 1;
      expect_mbist(lane, macro, MBIST_ABORTED, record, response);
    end
  endtask

  // Lowest failing bit and stopped runs

  localparam int BIT_ROUNDS = 4;
  localparam int BIT_ROUNDS_A_RUN = 2;
  localparam int FIRST_FAIL_CYCLES = 600;
  localparam int STOP_STEPS = 6;
  localparam int STOP_FIRST = 271;
  localparam int STOP_OFFSET = -3;
  localparam int TWIN_ADDRESS = 2;
  localparam int TWIN_LINE_ADDRESS = 34;

  // Fail one word of every macro at a lowest bit that lanes step by 5, rounds by 4 and macros by 56, and at
  // one bit in each higher half of the bit search along its path, so that every choice of the search is
  // made. Four rounds put the lowest failing bit of each macro index on 32 positions, both odd and even. The
  // words lie below address 32, so each first failing read falls early in the first March element.
  function automatic void fault_lowest_bits(input int round,
                                            output logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS]);
    cell_fault_t faults [$];
    int low;
    int above;
    int address;
    bit value;
    for (int lane = 0; lane < LANES; lane++)
      for (int macro = 0; macro < LANE_MACROS; macro++) begin
        low = (4 * round + 5 * lane + 56 * macro) % 64;
        address = (5 * round + 3 * lane + macro) % 32;
        value = (round + lane + macro) % 2 == 0;
        faults = {pss_ref_mbist::stuck(address, low, value)};
        for (int level = 0; level < 6; level++)
          if (((low >> level) & 1) == 0) begin
            above = (low & ~((2 << level) - 1)) | (1 << level) | $urandom_range(0, (1 << level) - 1);
            faults.push_back(pss_ref_mbist::stuck(address, above, value));
          end
        inject(lane, macro, faults, expected);
      end
  endfunction

  // Compare a record with the model's, leaving out done while the run may still be going
  task automatic expect_record(input int lane, input int macro, input logic [RECORD_BITS-1:0] expected);
    mbist_response_t response;
    logic [RECORD_BITS-1:0] mask;
    u_tap.mbist_query(select_of(lane, macro), response);
    mask = '1;
    if (response.state == MBIST_RUNNING)
      mask[RECORD_DONE] = 0;
    else if (response.state != MBIST_DONE)
      fail($sformatf("MBIST state %0d while reading lane %0d macro %0d, expected running or done", response.state,
                     lane, macro));
    if ((response.record & mask) !== (expected & mask))
      fail($sformatf("MBIST record of lane %0d macro %0d: 0x%05h, expected 0x%05h (state %0d)", lane, macro,
                     response.record, expected, response.state));
  endtask

  // Runs that move the lowest failing bit of every macro, two rounds a run from the round that +round= gives
  task automatic test_mbist_bits();
    logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS];
    mbist_response_t response;
    longint start_command;
    int first;

    if (!$value$plusargs("round=%d", first))
      first = 0;
    if (first < 0 || first + BIT_ROUNDS_A_RUN > BIT_ROUNDS)
      fail($sformatf("testbench: +round=%0d leaves rounds 0 to %0d", first, BIT_ROUNDS - 1));
    u_tap.reset_by_tms();
    for (int round = first; round < first + BIT_ROUNDS_A_RUN; round++) begin
      pss_fault_pkg::clear_faults();
      fault_lowest_bits(round, expected);
      $display("[%0d] MBIST round %0d of lowest failing bits", cycle, round);
      u_tap.mbist_command(1, select_of(0, 0));
      start_command = u_tap.command_cycle;
      while (cycle < start_command + FIRST_FAIL_CYCLES)
        tick();

      // Read every record
      for (int lane = 0; lane < LANES; lane++)
        for (int macro = 0; macro < LANE_MACROS; macro++)
          expect_record(lane, macro, expected[lane][macro]);
      wait_mbist_done(response);
      if (response.all_passed)
        fail($sformatf("MBIST round %0d reports every record passed with faulty cells present", round));
    end
    pss_fault_pkg::clear_faults();
  endtask

  // Give every boundary macro of a lane the same faulty cell, and both line-buffer macros another. The
  // first failing reads of both kinds fall in the same cycle, at operation 268 of the March.
  function automatic void fault_twins(output logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS]);
    for (int lane = 0; lane < LANES; lane++)
      for (int macro = 0; macro < LANE_MACROS; macro++)
        if (macro < BOUNDARY_MACROS)
          inject(lane, macro, {pss_ref_mbist::stuck(TWIN_ADDRESS, 9 + lane, 1)}, expected);
        else
          inject(lane, macro, {pss_ref_mbist::stuck(TWIN_LINE_ADDRESS, 40 - lane, 1)}, expected);
  endfunction

  // Pulse trst_n just after a core clock edge, so that the run stops at a known cycle
  task automatic tap_reset_at(input longint at);
    while (cycle < at)
      tick();
    trst_n = 0;
    u_tap.tms = 1;
    #(tck_period * 2);
    trst_n = 1;
    u_tap.step(0);
  endtask

  // Read the records of one lane after a stop. The macros of a lane are tested in parallel and hold the
  // same faulty cell, so they must show the same record, which either has not met the cell yet or names it.
  task automatic check_twins(input int lane, input logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS],
                             input int state, output bit failed, output int cycles);
    mbist_response_t response;
    logic [RECORD_BITS-1:0] first;
    logic [RECORD_BITS-1:0] named;
    logic [RECORD_BITS-1:0] unmet;
    failed = 0;
    for (int macro = 0; macro < LANE_MACROS; macro++) begin
      u_tap.mbist_query(select_of(lane, macro), response, macro == 0);
      if (macro == 0)
        cycles = response.cycles;
      if (response.state != state)
        fail($sformatf("MBIST state %0d after a stop, expected %0d", response.state, state));
      named = expected[lane][macro];
      named[RECORD_DONE] = 0;
      named[RECORD_ABORTED] = 1;
      unmet = '0;
      unmet[RECORD_ABORTED] = 1;
      if (response.record !== named && response.record !== unmet)
        fail($sformatf("MBIST record of lane %0d macro %0d: 0x%05h after a stop, expected 0x%05h or 0x%05h", lane,
                       macro, response.record, unmet, named));
      if (macro == 0 || macro == BOUNDARY_MACROS)
        first = response.record;
      else if (response.record !== first)
        fail($sformatf("MBIST record of lane %0d macro %0d: 0x%05h, but its twin macro %0d shows 0x%05h", lane,
                       macro, response.record, macro < BOUNDARY_MACROS ? 0 : BOUNDARY_MACROS, first));
      if (macro == 0)
        failed = response.record[RECORD_FAIL];
    end
  endtask

  // Stop runs around a failing read, by TAP reset and by core reset, then run clean
  task automatic test_mbist_stop();
    logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS];
    mbist_response_t response;
    bit failed [$];
    int cycles [$];
    bit stop_failed;
    int stop_cycles;
    int target;
    int offset;
    int tries;
    bit hit [STOP_STEPS];
    int first_found;

    u_tap.reset_by_tms();
    fault_twins(expected);

    // Stop at each run length in turn. The start crosses from TCK, so the run length that a stop delay
    // gives can change by a cycle; learn it and try again.
    offset = STOP_OFFSET;
    for (int step = 0; step < STOP_STEPS; step++) begin
      target = STOP_FIRST + step;
      for (tries = 0; tries < 4 && !hit[step]; tries++) begin
        u_tap.mbist_command(1, select_of(0, 0));
        tap_reset_at(u_tap.command_cycle + target - offset);
        check_twins(0, expected, MBIST_ABORTED, stop_failed, stop_cycles);
        offset = stop_cycles - target + offset;
        failed.push_back(stop_failed);
        cycles.push_back(stop_cycles);
        hit[step] = stop_cycles == target;
        if (stop_failed)
          $display("[%0d] MBIST stopped after %0d cycles, failing cell recorded", cycle, stop_cycles);
        else
          $display("[%0d] MBIST stopped after %0d cycles, failing cell not reached", cycle, stop_cycles);
      end
      if (!hit[step])
        fail($sformatf("testbench: no MBIST run stopped after %0d cycles", target));
    end
    check_twins(7, expected, MBIST_ABORTED, stop_failed, stop_cycles);

    // A later stop has seen every read that an earlier one saw
    first_found = -1;
    foreach (cycles[index])
      if (failed[index] && (first_found < 0 || cycles[index] < first_found))
        first_found = cycles[index];
    foreach (cycles[index])
      if (!failed[index] && first_found >= 0 && cycles[index] > first_found)
        fail($sformatf("a stop after %0d cycles recorded the failing cell, but a stop after %0d cycles did not",
                       first_found, cycles[index]));

    // Check that the stops fell on both sides of the failing read, two or more before it
    if (first_found < STOP_FIRST + 2 || first_found >= STOP_FIRST + STOP_STEPS)
      fail($sformatf("testbench: the failing cell was first recorded by a stop after %0d cycles, outside %0d to %0d",
                     first_found, STOP_FIRST + 2, STOP_FIRST + STOP_STEPS - 1));

    // Clean run after the stops
    pss_fault_pkg::clear_faults();
    u_tap.mbist_command(1, select_of(0, 0));
    wait_mbist_done(response);
    if (!response.all_passed)
      fail("a clean MBIST run after stopped runs does not report every record passed");

    // Core reset in the middle of a run with faults
    fault_twins(expected);
    u_tap.mbist_command(1, select_of(0, 0));
    wait_cycles(3_000);
    core_reset(4);
    wait_cycles(20);
    for (int macro = 0; macro < LANE_MACROS; macro++)
      expect_mbist(0, macro, MBIST_IDLE, '0, response);
    expect_mbist(7, 3, MBIST_IDLE, '0, response);
    pss_fault_pkg::clear_faults();
    u_tap.mbist_command(1, select_of(0, 0));
    wait_mbist_done(response);
    if (!response.all_passed)
      fail("a clean MBIST run after a core reset does not report every record passed");
    if (response.cycles != MBIST_CYCLES)
      fail($sformatf("a clean MBIST run after a core reset took %0d cycles, expected %0d", response.cycles,
                     MBIST_CYCLES));
  endtask

  // Pause decisions that race the rasterizer, and a stall at a frame end
  task automatic test_pause_race();
    stripe_config_t settings;
    stripe_config_t changed;
    int offsets [LANES];
    int number;
    longint stall_start;

    for (int index = 0; index < LANES; index++)
      offsets[index] = $urandom_range(1, 20);
    settings = make_config(30, 10, 4, offsets);

    // Idle before the beat at a replay point
    u_pixel.pause_idle = 20;
    u_pixel.pause_idle_count = 3;
    start_stream(settings);
    while (u_pixel.pause_idle_count > 0)
      tick();
    u_pixel.pause_idle = 1;
    u_pixel.pause_idle_count = 2;
    while (u_pixel.pause_idle_count > 0)
      tick();
    u_pixel.pause_idle = 2;
    u_pixel.pause_idle_count = 2;
    while (u_pixel.pause_idle_count > 0)
      tick();

    // Idle after the beat at a replay point
    u_pixel.after_pause_idle = 3;
    wait_frame_start(u_score.frame_number + 1);
    u_pixel.after_pause_idle = 0;

    // Stall one link at the frame end while the next settings are written
    changed = settings;
    changed.frame_rows = 22;
    changed.pitch = 7;
    changed.overlap = 3;
    changed.offset[4] = 2;
    changed.dx[4] = 13;
    changed.dy[4] = 6;
    number = u_score.frame_number;
    wait_frame_end();
    u_beam.set(4, u_beam.READY_LOW);
    stall_start = cycle;
    $display("[%0d] beam4 stalled at the frame end", cycle);
    write_register(REG_FRAME, 32'(changed.frame_rows));
    write_register(REG_STRIPE, pss_ref_registers::stripe_word(changed.pitch, changed.overlap));
    write_register(REG_LANE0 + 16, pss_ref_registers::lane_word(changed, 4));
    if (u_score.links_empty())
      fail("the stalled link drained before the settings were written");
    while (cycle < stall_start + 200)
      tick();
    u_beam.all_high();
    wait_frame_start(number + 1);
    stop_stream();
  endtask

  // Overlap of seven rows, which the other tests leave out, at whole boundaries of lane 0 and at boundaries
  // that the frame end cuts short
  task automatic test_overlap_seven();
    start_stream(make_config(22, 9, 7, '{2, 0, 5, 9, 1, 3, 7, 4}));
    next_config(make_config(17, 9, 7, '{4, 6, 1, 8, 2, 0, 3, 5}));
    wait_frame_start(u_score.frame_number + 1);
    stop_stream();
  endtask

  // Lowest failing bit at every node of the bit search

  localparam int SEARCH_ROUNDS = 8;

  // Give every macro of lane 0 a single stuck cell, so that its first failing read fails in one bit. Round r
  // puts that bit at position x of bits 8r to 8r+7, where x moves with the round and the macro, and the
  // other half of the rounds puts it at 7-x. Over both halves every node of each macro's search, down to the
  // groups of eight bits, then returns both values of each of its index bits.
  function automatic void fault_search_bits(input int half, input int round,
                                            output logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS]);
    int position;
    int address;
    bit value;
    for (int macro = 0; macro < LANE_MACROS; macro++) begin
      position = (3 * macro + round + 7) % 8;
      if (half == 1)
        position = 7 - position;
      address = (5 * round + 3 * macro + 11 * half) % 32;
      value = (round + macro + half) % 2 == 1;
      inject(0, macro, {pss_ref_mbist::stuck(address, 8 * round + position, value)}, expected);
    end
  endfunction

  // Read lane 0's records after the first failing reads, then stop the run from the TAP for the next round
  task automatic test_mbist_search(input int half);
    logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS];
    longint start_command;

    u_tap.reset_by_tms();
    for (int round = 0; round < SEARCH_ROUNDS; round++) begin
      pss_fault_pkg::clear_faults();
      fault_search_bits(half, round, expected);
      $display("[%0d] MBIST search round %0d of half %0d, failing bits %0d to %0d", cycle, round, half, 8 * round,
               8 * round + 7);
      u_tap.mbist_command(1, select_of(0, 0));
      start_command = u_tap.command_cycle;
      while (cycle < start_command + FIRST_FAIL_CYCLES)
        tick();
      for (int macro = 0; macro < LANE_MACROS; macro++)
        expect_record(0, macro, expected[0][macro]);
      tap_reset();
    end
    pss_fault_pkg::clear_faults();
  endtask

  // Core reset at the end of a March

  // A March ends with a flag that passes four registers on its way to the checkers. A reset pulse this many
  // cycles after a run starts, as the answer's cycle field counts them, falls while the flag of the 64-word
  // or of the 256-word macros is in the first of them, so it still meets the flag a cycle earlier or later.
  localparam int LEARN_STOP = 300;
  localparam int RF_MARCH_END = 2182;
  localparam int SP_MARCH_END = 8710;

  // Pulse rst_n between two clock edges, so that the core synchronizer holds the core in reset for two edges
  task automatic core_reset_pulse(input longint at);
    while (cycle < at)
      tick();
    rst_n = 0;
    $display("[%0d] core reset for two edges", cycle);
    #(clk_period * 0.5);
    rst_n = 1;
  endtask

  // Reset the core as the March of each macro size ends, and check that the records read cleared. The
  // start crosses from TCK, so a stopped run first shows how many cycles after its command a run starts.
  task automatic test_mbist_end_reset();
    mbist_response_t response;
    int ends [2];
    int checked [4];
    longint command;
    longint stop;
    int start_delay;

    ends = '{RF_MARCH_END, SP_MARCH_END};
    checked = '{0, BOUNDARY_MACROS - 1, BOUNDARY_MACROS, BOUNDARY_MACROS + 1};
    u_tap.reset_by_tms();
    foreach (ends[index]) begin
      // Learn the start delay
      u_tap.mbist_command(1, select_of(0, 0));
      command = u_tap.command_cycle;
      stop = (cycle > command + LEARN_STOP) ? cycle : command + LEARN_STOP;
      tap_reset_at(stop);
      u_tap.mbist_query(select_of(0, 0), response, 1);
      if (response.state != MBIST_ABORTED)
        fail($sformatf("MBIST state %0d after a stop, expected aborted", response.state));
      start_delay = int'(stop - command) - response.cycles;

      // Reset at the end of the March
      u_tap.mbist_command(1, select_of(0, 0));
      core_reset_pulse(u_tap.command_cycle + start_delay + ends[index]);
      wait_cycles(20);
      foreach (checked[macro])
        expect_mbist(0, checked[macro], MBIST_IDLE, '0, response);
    end
  endtask

  // Main

  initial begin
    clk = 0;
    pclk = 0;
    tck = 0;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    mbist_cycles = 0;
    register_requested = 0;
    register_served = 0;
    pss_fault_pkg::clear_faults();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.90909;
    if (!$value$plusargs("pclk_ns=%f", pclk_period))
      pclk_period = 10.0;
    // Run the MBIST tests on a fast TCK by default, since they read every record through the TAP
    if (!$value$plusargs("tck_ns=%f", tck_period))
      tck_period = (test_name.substr(0, 4) == "mbist") ? 5.0 : 40.0;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %.5f ns, pclk %.1f ns, tck %.1f ns", test_name, seed, clk_period,
             pclk_period, tck_period);

    // Start the three clocks apart
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(pclk_period * 0.37);
        forever #(pclk_period / 2) pclk = ~pclk;
      end
      begin
        #(tck_period * 0.21);
        forever #(tck_period / 2) tck = ~tck;
      end
    join_none

    if (RESAMPLER_COLUMNS != BEAT_PIXELS)
      fail($sformatf("the testbench times a beat a cycle, but the resampler has %0d columns", RESAMPLER_COLUMNS));

    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "stripes": begin
        test_stripes();
        test_overlap_seven();
      end
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "config":       test_config();
      "mbist": begin
        test_mbist();
        test_mbist_search(0);
      end
      "mbist_abort": begin
        test_mbist_abort();
        test_mbist_search(1);
        test_mbist_end_reset();
      end
      "mbist_bits":   test_mbist_bits();
      "mbist_stop":   test_mbist_stop();
      "pause_race":   test_pause_race();
      "peak_mbist":   test_peak_mbist();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    end_run();
  end

endmodule

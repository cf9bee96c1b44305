// Lane MBIST engine

module pss_lane_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_clear,
  input  logic         bist_run,
  input  logic [3:0]   bist_sel,
  output logic         bist_done,
  output logic [16:0]  bist_record,
  output logic         bist_mode,
  output logic         sp_ce,
  output logic         sp_we,
  output logic [7:0]   sp_addr,
  output logic [63:0]  sp_wdata,
  input  logic [511:0] sp_rdata,
  output logic         rf_re,
  output logic [5:0]   rf_raddr,
  output logic         rf_we,
  output logic [5:0]   rf_waddr,
  output logic [63:0]  rf_wdata,
  input  logic [127:0] rf_rdata
);

  import pss_pkg::*;

  // Allow for the wrapper register, the macro access and the capture register
  localparam int READ_LATENCY = 3;

  logic                   run_q;
  logic                   start;
  logic                   abort;
  logic                   clear;
  logic                   sp_finished;
  logic                   rf_finished;
  logic                   sp_read;
  logic                   sp_write;
  logic [7:0]             sp_address;
  logic                   sp_even;
  logic                   sp_odd;
  logic                   sp_expect_even;
  logic                   sp_expect_odd;
  logic                   sp_check;
  logic                   sp_result_last;
  logic [7:0]             sp_result_address;
  logic                   rf_read;
  logic                   rf_write;
  logic [5:0]             rf_address;
  logic                   rf_even;
  logic                   rf_odd;
  logic                   rf_expect_even;
  logic                   rf_expect_odd;
  logic                   rf_check;
  logic                   rf_result_last;
  logic [5:0]             rf_result_address;
  logic [RECORD_BITS-1:0] records [16];

  // Register the commands beside the engine, so their fanout does not start at the lane's input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      start <= 1'b0;
      clear <= 1'b0;
    end else begin
      run_q <= bist_run;
      start <= bist_run && !run_q;
      clear <= bist_clear || (bist_run && !run_q);
    end
  end

  assign abort = bist_mode && !run_q;

  // Track the end of each March
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sp_finished <= 1'b0;
      rf_finished <= 1'b0;
    end else begin
      if (sp_result_last) begin
        sp_finished <= 1'b1;
      end
      if (rf_result_last) begin
        rf_finished <= 1'b1;
      end
    end
  end

  // Run, finish or abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_done <= 1'b0;
    end else if (start) begin
      bist_mode <= 1'b1;
      bist_done <= 1'b0;
    end else if (abort) begin
      bist_mode <= 1'b0;
    end else if (bist_mode && sp_finished && rf_finished) begin
      bist_mode <= 1'b0;
      bist_done <= 1'b1;
    end else if (!run_q) begin
      bist_done <= 1'b0;
    end
  end

  // Sequence the 256-word macros
  pss_lane_bist_sequencer #(
    .ADDR_BITS      (BOUNDARY_ADDR_BITS),
    .READ_LATENCY   (READ_LATENCY)
  ) u_sp_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .stop           (abort),
    .op_read        (sp_read),
    .op_write       (sp_write),
    .op_address     (sp_address),
    .op_even        (sp_even),
    .op_odd         (sp_odd),
    .expect_even    (sp_expect_even),
    .expect_odd     (sp_expect_odd),
    .check          (sp_check),
    .result_last    (sp_result_last),
    .result_address (sp_result_address)
  );

  assign sp_ce    = sp_read || sp_write;
  assign sp_we    = sp_write;
  assign sp_addr  = sp_address;
  assign sp_wdata = {32{sp_odd, sp_even}};

  // Sequence the 64-word macros
  pss_lane_bist_sequencer #(
    .ADDR_BITS      (LINE_ADDR_BITS),
    .READ_LATENCY   (READ_LATENCY)
  ) u_rf_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .stop           (abort),
    .op_read        (rf_read),
    .op_write       (rf_write),
    .op_address     (rf_address),
    .op_even        (rf_even),
    .op_odd         (rf_odd),
    .expect_even    (rf_expect_even),
    .expect_odd     (rf_expect_odd),
    .check          (rf_check),
    .result_last    (rf_result_last),
    .result_address (rf_result_address)
  );

  assign rf_re    = rf_read;
  assign rf_raddr = rf_address;
  assign rf_we    = rf_write;
  assign rf_waddr = rf_address;
  assign rf_wdata = {32{rf_odd, rf_even}};

  // Check the boundary macros
  for (genvar i = 0; i < BOUNDARY_MACROS; i++) begin : g_boundary
    pss_lane_bist_checker #(
      .ADDR_BITS      (BOUNDARY_ADDR_BITS)
    ) u_checker (
      .clk            (clk),
      .rst_n          (rst_n),
      .clear          (clear),
      .abort          (abort),
      .rdata          (sp_rdata[64*i +: 64]),
      .expect_even    (sp_expect_even),
      .expect_odd     (sp_expect_odd),
      .check          (sp_check),
      .result_last    (sp_result_last),
      .result_address (sp_result_address),
      .record         (records[i])
    );
  end

  // Check the line-buffer macros
  for (genvar i = 0; i < LANE_MACROS - BOUNDARY_MACROS; i++) begin : g_line
    pss_lane_bist_checker #(
      .ADDR_BITS      (LINE_ADDR_BITS)
    ) u_checker (
      .clk            (clk),
      .rst_n          (rst_n),
      .clear          (clear),
      .abort          (abort),
      .rdata          (rf_rdata[64*i +: 64]),
      .expect_even    (rf_expect_even),
      .expect_odd     (rf_expect_odd),
      .check          (rf_check),
      .result_last    (rf_result_last),
      .result_address (rf_result_address),
      .record         (records[BOUNDARY_MACROS + i])
    );
  end

  // Show zeros for selects that name no macro
  for (genvar i = LANE_MACROS; i < 16; i++) begin : g_unused
    assign records[i] = '0;
  end

  // Show the selected record
  always_ff @(posedge clk) begin
    bist_record <= records[bist_sel];
  end

endmodule

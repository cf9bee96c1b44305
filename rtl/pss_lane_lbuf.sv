// Line buffer and current beat

module pss_lane_lbuf
  import pss_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      run,
  input  logic                      in_valid,
  input  logic [BEAT_BITS-1:0]      in_data,
  input  logic [TAG_BITS-1:0]       in_tag,
  output logic                      out_valid,
  output logic [BEAT_BITS-1:0]      out_current,
  output logic [BEAT_BITS-1:0]      out_previous,
  output logic [TAG_BITS-1:0]       out_tag,
  input  logic                      bist_mode,
  input  logic                      bist_re,
  input  logic [LINE_ADDR_BITS-1:0] bist_raddr,
  input  logic                      bist_we,
  input  logic [LINE_ADDR_BITS-1:0] bist_waddr,
  input  logic [63:0]               bist_wdata,
  output logic [127:0]              bist_rdata
);

  logic                      data_clk;
  logic                      read_enable;
  logic [LINE_ADDR_BITS-1:0] read_addr;
  logic                      write_enable;
  logic [LINE_ADDR_BITS-1:0] write_addr;

  // Advance the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (run) begin
      out_valid <= in_valid;
    end
  end

  // Hold the current beat
  pss_clock_gate u_gate (
    .clk       (clk),
    .enable    (run && in_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_current <= in_data;
    out_tag     <= in_tag;
  end

  // Read the incoming beat's address, or read the held beat's address again while stalled
  // The held beat is written only as it leaves this stage, so a repeated read
  // still returns the previous row.
  assign read_enable  = run ? in_valid : out_valid;
  assign read_addr    = run ? in_tag[TAG_BEAT_LSB +: BEAT_INDEX_BITS] : out_tag[TAG_BEAT_LSB +: BEAT_INDEX_BITS];
  assign write_enable = run && out_valid;
  assign write_addr   = out_tag[TAG_BEAT_LSB +: BEAT_INDEX_BITS];

  // Store the low and high halves of the beat
  pss_sram_rf64x64 u_mem_lo (
    .clk        (clk),
    .re         (read_enable),
    .raddr      (read_addr),
    .rdata      (out_previous[63:0]),
    .we         (write_enable),
    .waddr      (write_addr),
    .wdata      (out_current[63:0]),
    .bist_mode  (bist_mode),
    .bist_re    (bist_re),
    .bist_raddr (bist_raddr),
    .bist_we    (bist_we),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata)
  );

  pss_sram_rf64x64 u_mem_hi (
    .clk        (clk),
    .re         (read_enable),
    .raddr      (read_addr),
    .rdata      (out_previous[127:64]),
    .we         (write_enable),
    .waddr      (write_addr),
    .wdata      (out_current[127:64]),
    .bist_mode  (bist_mode),
    .bist_re    (bist_re),
    .bist_raddr (bist_raddr),
    .bist_we    (bist_we),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = out_previous;

endmodule

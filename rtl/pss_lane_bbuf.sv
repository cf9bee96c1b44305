// Boundary buffer, replay and merge

module pss_lane_bbuf
  import pss_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          run,
  input  logic                          in_valid,
  input  logic [BEAT_BITS-1:0]          in_live,
  input  logic [BEAT_BITS-1:0]          in_stored,
  input  logic [TAG_BITS-1:0]           in_tag,
  output logic                          out_valid,
  output logic [BEAT_BITS-1:0]          out_data,
  output logic                          replay_done,
  input  logic                          bist_mode,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [BOUNDARY_ADDR_BITS-1:0] bist_addr,
  input  logic [63:0]                   bist_wdata,
  output logic [511:0]                  bist_rdata
);

  localparam int PAIRS     = BOUNDARY_MACROS / 2;
  localparam int SLOT_BITS = 3;

  logic [BEAT_INDEX_BITS-1:0]       beat;
  logic                             overlap;
  logic [SLOT_BITS-1:0]             slot;
  logic                             replay;
  logic [SLOT_BITS-1:0]             replay_last;
  logic                             unused_frame_top;

  logic                             capture_bank;
  logic                             capture;
  logic [BOUNDARY_ADDR_BITS-1:0]    write_addr;
  logic [1:0]                       write_pair;

  logic                             reading;
  logic [SLOT_BITS-1:0]             last_slot;
  logic [SLOT_BITS-1:0]             next_slot;
  logic [BEAT_INDEX_BITS-1:0]       next_beat;
  logic                             next_last;
  logic [1:0]                       next_pair;
  logic [PAIRS-1:0]                 pending_pair;
  logic                             pending_valid;
  logic                             pending_last;
  logic [BOUNDARY_ADDR_BITS-1:0]    pending_addr;
  logic                             start;
  logic                             issue;
  logic                             reread;
  logic [BOUNDARY_ADDR_BITS-1:0]    read_addr;

  logic [PAIRS-1:0]                 pair_ce;
  logic [PAIRS-1:0]                 pair_we;
  logic [BOUNDARY_ADDR_BITS-1:0]    pair_addr [PAIRS];
  logic [BOUNDARY_MACROS-1:0][63:0] macro_rdata;
  logic [BEAT_BITS-1:0]             merge;
  logic                             merge_clk;

  // Split the tag
  assign beat        = in_tag[TAG_BEAT_LSB +: BEAT_INDEX_BITS];
  assign overlap     = in_tag[TAG_OVERLAP];
  assign slot        = in_tag[TAG_OVERLAP_ROW +: SLOT_BITS];
  assign replay      = in_tag[TAG_REPLAY];
  assign replay_last = in_tag[TAG_REPLAY_LAST +: SLOT_BITS];

  // Drop the frame-top flag, which only the resampler needs
  assign unused_frame_top = in_tag[TAG_FRAME_TOP];

  // Write each stored share to its slot as the beat leaves the ramp
  // Beat j goes to pair j[0] of the capture bank at address {slot, j[5:1]}.
  assign capture    = run && in_valid && overlap;
  assign write_addr = {slot, beat[BEAT_INDEX_BITS-1:1]};
  assign write_pair = {capture_bank, beat[0]};

  // Start the replay as the replay-point beat enters the merge register
  // The replay-point beat is beat 63 and writes pair 1, while the first replay
  // read takes pair 0, so no macro sees two accesses in that cycle.
  assign start     = run && in_valid && replay;
  assign issue     = run && (start || reading);
  assign next_pair = {capture_bank, next_beat[0]};
  assign next_last = next_beat == '1 && next_slot == (reading ? last_slot : replay_last);

  // Read the pending address again while stalled
  // A macro output is only good for the cycle after its read, so it is never
  // left to hold a beat that the merge register has not yet taken.
  assign pending_valid = |pending_pair;
  assign reread        = !run && pending_valid;
  assign read_addr     = run ? {next_slot, next_beat[BEAT_INDEX_BITS-1:1]} : pending_addr;

  // Step the replay reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      next_slot    <= '0;
      next_beat    <= '0;
      pending_pair <= '0;
      pending_last <= 1'b0;
    end else if (run) begin
      pending_pair <= '0;
      pending_last <= 1'b0;
      if (issue) begin
        pending_pair[next_pair] <= 1'b1;
        pending_last            <= next_last;
        next_beat               <= next_beat + 1'b1;
        reading                 <= !next_last;
        if (next_last) begin
          next_slot <= '0;
        end else if (next_beat == '1) begin
          next_slot <= next_slot + 1'b1;
        end
      end
    end
  end

  // Keep the address in flight and the last slot of this replay
  always_ff @(posedge clk) begin
    if (issue) begin
      pending_addr <= read_addr;
    end
    if (start) begin
      last_slot <= replay_last;
    end
  end

  // Swap banks once the last replay beat is merged
  assign replay_done = run && pending_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_bank <= 1'b0;
    end else if (replay_done) begin
      capture_bank <= !capture_bank;
    end
  end

  // Drive each macro pair
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_we[p]   = capture && write_pair == 2'(p);
      pair_ce[p]   = pair_we[p] || (issue && next_pair == 2'(p)) || (reread && pending_pair[p]);
      pair_addr[p] = pair_we[p] ? write_addr : read_addr;
    end
  end

  // Place the eight boundary macros, bank i/4, pair (i/2)%2, low half on even i
  pss_sram_sp256x64 u_mem0 (
    .clk        (clk),
    .ce         (pair_ce[0]),
    .we         (pair_we[0]),
    .addr       (pair_addr[0]),
    .wdata      (in_stored[63:0]),
    .rdata      (macro_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  pss_sram_sp256x64 u_mem1 (
    .clk        (clk),
    .ce         (pair_ce[0]),
    .we         (pair_we[0]),
    .addr       (pair_addr[0]),
    .wdata      (in_stored[127:64]),
    .rdata      (macro_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  pss_sram_sp256x64 u_mem2 (
    .clk        (clk),
    .ce         (pair_ce[1]),
    .we         (pair_we[1]),
    .addr       (pair_addr[1]),
    .wdata      (in_stored[63:0]),
    .rdata      (macro_rdata[2]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  pss_sram_sp256x64 u_mem3 (
    .clk        (clk),
    .ce         (pair_ce[1]),
    .we         (pair_we[1]),
    .addr       (pair_addr[1]),
    .wdata      (in_stored[127:64]),
    .rdata      (macro_rdata[3]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  pss_sram_sp256x64 u_mem4 (
    .clk        (clk),
    .ce         (pair_ce[2]),
    .we         (pair_we[2]),
    .addr       (pair_addr[2]),
    .wdata      (in_stored[63:0]),
    .rdata      (macro_rdata[4]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  pss_sram_sp256x64 u_mem5 (
    .clk        (clk),
    .ce         (pair_ce[2]),
    .we         (pair_we[2]),
    .addr       (pair_addr[2]),
    .wdata      (in_stored[127:64]),
    .rdata      (macro_rdata[5]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  pss_sram_sp256x64 u_mem6 (
    .clk        (clk),
    .ce         (pair_ce[3]),
    .we         (pair_we[3]),
    .addr       (pair_addr[3]),
    .wdata      (in_stored[63:0]),
    .rdata      (macro_rdata[6]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  pss_sram_sp256x64 u_mem7 (
    .clk        (clk),
    .ce         (pair_ce[3]),
    .we         (pair_we[3]),
    .addr       (pair_addr[3]),
    .wdata      (in_stored[127:64]),
    .rdata      (macro_rdata[7]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = macro_rdata;

  // Select the live share or the pair just read, by registered one-hot selects
  // Nothing else may sit between the macro outputs and the merge register,
  // because the macro's 218 ps clock to output already takes a quarter of the cycle.
  always_comb begin
    merge = pending_valid ? '0 : in_live;
    for (int p = 0; p < PAIRS; p++) begin
      merge = merge | ({BEAT_BITS{pending_pair[p]}} & {macro_rdata[2*p+1], macro_rdata[2*p]});
    end
  end

  // Advance the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (run) begin
      out_valid <= in_valid || pending_valid;
    end
  end

  // Clock the stage only for a moving beat
  pss_clock_gate u_gate (
    .clk       (clk),
    .enable    (run && (in_valid || pending_valid)),
    .test_mode (test_mode),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    out_data <= merge;
  end

endmodule

// Lane input register

module pss_lane_input
  import pss_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 run,
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [TAG_BITS-1:0]  in_tag,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [TAG_BITS-1:0]  out_tag,
  output logic                 empty
);

  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic [TAG_BITS-1:0]  skid_tag;
  logic                 skid_load;
  logic                 main_clk;
  logic                 skid_clk;

  assign empty = !out_valid && !skid_valid;

  // Take the port or the skid entry while the pipeline runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (run) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Gate the main entry on run
  pss_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (run),
    .test_mode (test_mode),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_tag  <= skid_tag;
    end else begin
      out_data <= in_data;
      out_tag  <= in_tag;
    end
  end

  // Open the skid entry while stalled and empty
  // The splitter stops one cycle after out_hold rises, so at most one beat
  // arrives after run falls, and the skid entry never needs a second place.
  assign skid_load = !run && !skid_valid;

  pss_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_tag  <= in_tag;
  end

endmodule

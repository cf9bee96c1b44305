// Overlap ramp

module pss_lane_ramp
  import pss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  run,
  input  logic                  in_valid,
  input  logic [BEAT_BITS-1:0]  in_dose,
  input  logic [PIXEL_BITS-1:0] in_live_weight,
  input  logic [PIXEL_BITS-1:0] in_stored_weight,
  input  logic [TAG_BITS-1:0]   in_tag,
  output logic                  out_valid,
  output logic [BEAT_BITS-1:0]  out_live,
  output logic [BEAT_BITS-1:0]  out_stored,
  output logic [TAG_BITS-1:0]   out_tag
);

  localparam int PRODUCT_BITS = 2 * PIXEL_BITS;

  logic                 overlap;
  logic                 live_clk;
  logic                 stored_clk;
  logic [BEAT_BITS-1:0] live;
  logic [BEAT_BITS-1:0] stored;

  assign overlap = in_tag[TAG_OVERLAP];

  // Split each dose into its live and stored share
  // The stored share r - ((r*W + 128) >> 8) equals (r*(256-W) + 127) >> 8, so both
  // products run side by side instead of a subtraction after the live product.
  always_comb begin
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      live[PIXEL_BITS*i +: PIXEL_BITS]   = PIXEL_BITS'((PRODUCT_BITS'(in_dose[PIXEL_BITS*i +: PIXEL_BITS]) * PRODUCT_BITS'(in_live_weight) + PRODUCT_BITS'(128)) >> PIXEL_BITS);
      stored[PIXEL_BITS*i +: PIXEL_BITS] = PIXEL_BITS'((PRODUCT_BITS'(in_dose[PIXEL_BITS*i +: PIXEL_BITS]) * PRODUCT_BITS'(in_stored_weight) + PRODUCT_BITS'(127)) >> PIXEL_BITS);
    end
  end

  // Advance the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (run) begin
      out_valid <= in_valid;
    end
  end

  // Deliver the whole dose outside the overlap rows
  pss_clock_gate u_live_gate (
    .clk       (clk),
    .enable    (run && in_valid),
    .test_mode (test_mode),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk) begin
    out_live <= overlap ? live : in_dose;
    out_tag  <= in_tag;
  end

  // Load the stored share for overlap rows only
  pss_clock_gate u_stored_gate (
    .clk       (clk),
    .enable    (run && in_valid && overlap),
    .test_mode (test_mode),
    .gated_clk (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    out_stored <= stored;
  end

endmodule

// Vertical interpolation

module pss_lane_vertical
  import pss_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   test_mode,
  input  logic                                                   run,
  input  logic                                                   in_valid,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS+FRACTION_BITS-1:0]   in_current,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS+FRACTION_BITS-1:0]   in_previous,
  input  logic [FRACTION_BITS-1:0]                               in_dy,
  input  logic [TAG_BITS-1:0]                                    in_tag,
  output logic                                                   out_valid,
  output logic [BEAT_PIXELS-1:0][PIXEL_BITS+2*FRACTION_BITS-1:0] out_sum,
  output logic [TAG_BITS-1:0]                                    out_tag
);

  localparam int HORIZONTAL_BITS = PIXEL_BITS + FRACTION_BITS;
  localparam int VERTICAL_BITS   = PIXEL_BITS + 2 * FRACTION_BITS;

  logic                                      data_clk;
  logic [BEAT_PIXELS-1:0][VERTICAL_BITS-1:0] sum;

  // Form x*(16-f) + y*f as x plus the sum of (f[k] ? y : x) << k, since 16-f = ~f + 1
  function automatic logic [VERTICAL_BITS-1:0] blend(
    input logic [HORIZONTAL_BITS-1:0] x,
    input logic [HORIZONTAL_BITS-1:0] y,
    input logic [FRACTION_BITS-1:0]   f
  );
    logic [VERTICAL_BITS-1:0] total;
    total = VERTICAL_BITS'(x);
    for (int k = 0; k < FRACTION_BITS; k++) begin
      total = total + (VERTICAL_BITS'(f[k] ? y : x) << k);
    end
    return total;
  endfunction

  // Blend the current row with the previous row
  always_comb begin
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      sum[i] = blend(in_current[i], in_previous[i], in_dy);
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

  // Clock the stage only for a moving beat
  pss_clock_gate u_gate (
    .clk       (clk),
    .enable    (run && in_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_sum <= sum;
    out_tag <= in_tag;
  end

endmodule

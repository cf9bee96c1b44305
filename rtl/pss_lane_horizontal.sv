// Horizontal interpolation

module pss_lane_horizontal
  import pss_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 test_mode,
  input  logic                                                 run,
  input  logic [FRACTION_BITS-1:0]                             dx,
  input  logic [FRACTION_BITS-1:0]                             dy,
  input  logic                                                 in_valid,
  input  logic [BEAT_BITS-1:0]                                 in_current,
  input  logic [BEAT_BITS-1:0]                                 in_previous,
  input  logic [TAG_BITS-1:0]                                  in_tag,
  output logic                                                 out_valid,
  output logic [BEAT_PIXELS-1:0][PIXEL_BITS+FRACTION_BITS-1:0] out_current,
  output logic [BEAT_PIXELS-1:0][PIXEL_BITS+FRACTION_BITS-1:0] out_previous,
  output logic [FRACTION_BITS-1:0]                             out_dy,
  output logic [TAG_BITS-1:0]                                  out_tag
);

  localparam int HORIZONTAL_BITS = PIXEL_BITS + FRACTION_BITS;

  logic                                        data_clk;
  logic                                        row_start;
  logic [FRACTION_BITS-1:0]                    first_dx;
  logic [PIXEL_BITS-1:0]                       current_last;
  logic [PIXEL_BITS-1:0]                       previous_last;
  logic [BEAT_PIXELS-1:0][HORIZONTAL_BITS-1:0] current_sum;
  logic [BEAT_PIXELS-1:0][HORIZONTAL_BITS-1:0] previous_sum;

  // Form x*(16-f) + y*f as x plus the sum of (f[k] ? y : x) << k, since 16-f = ~f + 1
  // This keeps five operands in one adder tree behind the line-buffer macro.
  function automatic logic [HORIZONTAL_BITS-1:0] blend(
    input logic [PIXEL_BITS-1:0]    x,
    input logic [PIXEL_BITS-1:0]    y,
    input logic [FRACTION_BITS-1:0] f
  );
    logic [HORIZONTAL_BITS-1:0] sum;
    sum = HORIZONTAL_BITS'(x);
    for (int k = 0; k < FRACTION_BITS; k++) begin
      sum = sum + (HORIZONTAL_BITS'(f[k] ? y : x) << k);
    end
    return sum;
  endfunction

  // Repeat pixel 0 at the row start by giving its left neighbour no weight
  assign row_start = in_tag[TAG_BEAT_LSB +: BEAT_INDEX_BITS] == '0;
  assign first_dx  = row_start ? '0 : dx;

  // Blend each pixel with its left neighbour in both rows
  always_comb begin
    current_sum[0]  = blend(in_current[PIXEL_BITS-1:0], current_last, first_dx);
    previous_sum[0] = blend(in_previous[PIXEL_BITS-1:0], previous_last, first_dx);
    for (int i = 1; i < BEAT_PIXELS; i++) begin
      current_sum[i]  = blend(in_current[PIXEL_BITS*i +: PIXEL_BITS], in_current[PIXEL_BITS*(i-1) +: PIXEL_BITS], dx);
      previous_sum[i] = blend(in_previous[PIXEL_BITS*i +: PIXEL_BITS], in_previous[PIXEL_BITS*(i-1) +: PIXEL_BITS], dx);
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

  // Register both rows, and keep the last pixels for the next beat
  // The first row of a frame is its own previous row, so its vertical weight is cleared.
  always_ff @(posedge data_clk) begin
    out_current   <= current_sum;
    out_previous  <= previous_sum;
    out_dy        <= in_tag[TAG_FRAME_TOP] ? '0 : dy;
    out_tag       <= in_tag;
    current_last  <= in_current[BEAT_BITS-1 -: PIXEL_BITS];
    previous_last <= in_previous[BEAT_BITS-1 -: PIXEL_BITS];
  end

endmodule

// Rounding and ramp weight

module pss_lane_round
  import pss_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   test_mode,
  input  logic                                                   run,
  input  logic [OVERLAP_BITS-1:0]                                overlap,
  input  logic                                                   in_valid,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS+2*FRACTION_BITS-1:0] in_sum,
  input  logic [TAG_BITS-1:0]                                    in_tag,
  output logic                                                   out_valid,
  output logic [BEAT_BITS-1:0]                                   out_dose,
  output logic [PIXEL_BITS-1:0]                                  out_live_weight,
  output logic [PIXEL_BITS-1:0]                                  out_stored_weight,
  output logic [TAG_BITS-1:0]                                    out_tag
);

  localparam int VERTICAL_BITS = PIXEL_BITS + 2 * FRACTION_BITS;
  localparam int ROUND_SHIFT   = 2 * FRACTION_BITS;

  logic                  data_clk;
  logic [BEAT_BITS-1:0]  dose;
  logic [2:0]            row;
  logic [PIXEL_BITS-1:0] live_weight;
  logic [PIXEL_BITS-1:0] stored_weight;

  // Give W(O, i) = (256*(2*(O-i) - 1) + O) div (2*O) in 1/256
  function automatic logic [PIXEL_BITS-1:0] ramp_weight(input int rows, input int index);
    return PIXEL_BITS'((256 * (2 * (rows - index) - 1) + rows) / (2 * rows));
  endfunction

  // Round each pixel to 8 bits
  // The sum never exceeds 65280, so the rounded dose fits 8 bits without saturation.
  always_comb begin
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      dose[PIXEL_BITS*i +: PIXEL_BITS] = PIXEL_BITS'((in_sum[i] + VERTICAL_BITS'(1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT);
    end
  end

  // Look up the ramp weight a stage ahead of the ramp
  assign row = in_tag[TAG_OVERLAP_ROW +: 3];

  always_comb begin
    live_weight = '0;
    for (int rows = 1; rows <= OVERLAP_MAX; rows++) begin
      for (int index = 0; index < rows; index++) begin
        if (overlap == OVERLAP_BITS'(rows) && row == 3'(index)) begin
          live_weight = ramp_weight(rows, index);
        end
      end
    end
  end

  // Keep the stored weight as 256 - W, which stays within 8 bits for every overlap row
  assign stored_weight = PIXEL_BITS'(9'd256 - 9'(live_weight));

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
    out_dose          <= dose;
    out_live_weight   <= live_weight;
    out_stored_weight <= stored_weight;
    out_tag           <= in_tag;
  end

endmodule

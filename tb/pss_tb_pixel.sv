// Pixel link driver

module pss_tb_pixel
  import pss_pkg::*;
(
  input  logic                 clk,
  input  logic                 pix_ready,
  output logic                 pix_valid,
  output logic [BEAT_BITS-1:0] pix_data,
  input  int                   next_row,
  input  int                   next_beat,
  input  bit                   next_pause
);

  typedef enum {PATTERN_RANDOM, PATTERN_CHECKER} pattern_t;

  bit       streaming;
  pattern_t pattern;
  int       idle_percent;
  int       pause_idle;
  int       pause_idle_count;
  int       after_pause_idle;
  int       idle_left;
  bit       offered_pause;
  bit       delayed;
  bit       taken;

  initial begin
    pix_valid = 0;
    pix_data = '0;
    streaming = 0;
    pattern = PATTERN_RANDOM;
    idle_percent = 0;
    pause_idle = 0;
    pause_idle_count = 0;
    after_pause_idle = 0;
    idle_left = 0;
    offered_pause = 0;
    delayed = 0;
    taken = 0;
  end

  // Make the next beat
  function automatic logic [BEAT_BITS-1:0] make_beat();
    logic [BEAT_BITS-1:0] data;
    int x;
    int choice;
    for (int pixel = 0; pixel < BEAT_PIXELS; pixel++) begin
      x = BEAT_PIXELS * next_beat + pixel;
      if (pattern == PATTERN_CHECKER)
        data[PIXEL_BITS * pixel +: PIXEL_BITS] = ((x + next_row) % 2 == 1) ? 8'hFF : 8'h00;
      else begin
        choice = $urandom_range(0, 7);
        data[PIXEL_BITS * pixel +: PIXEL_BITS] = (choice == 0) ? 8'h00 : (choice == 1) ? 8'hFF : 8'($urandom);
      end
    end
    return data;
  endfunction

  always @(posedge clk)
    taken = pix_valid && pix_ready;

  // Offer a new beat once the last one was taken
  always @(negedge clk) begin
    if (taken && offered_pause)
      idle_left = after_pause_idle;
    if (taken || !pix_valid) begin
      if (!streaming)
        pix_valid <= 0;
      else if (idle_left > 0) begin
        idle_left--;
        pix_valid <= 0;
      end else if (next_pause && pause_idle_count > 0 && !delayed) begin
        // Hold back the beat at a pause point to race the pause decision
        idle_left = pause_idle - 1;
        pause_idle_count--;
        delayed = 1;
        pix_valid <= 0;
      end else if (idle_percent > 0 && $urandom_range(0, 99) < idle_percent)
        pix_valid <= 0;
      else begin
        pix_valid <= 1;
        pix_data <= make_beat();
        offered_pause = next_pause;
        delayed = 0;
      end
    end
  end

endmodule

// Beam link ready driver

module pss_tb_beam
  import pss_pkg::*;
(
  input  logic             clk,
  output logic [LANES-1:0] beam_ready
);

  typedef enum {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM} ready_mode_t;

  ready_mode_t mode [LANES];
  int          high_percent [LANES];

  initial begin
    beam_ready = '1;
    all_high();
  end

  function automatic void set(int link, ready_mode_t new_mode, int percent = 50);
    mode[link] = new_mode;
    high_percent[link] = percent;
  endfunction

  function automatic void all_high();
    for (int link = 0; link < LANES; link++)
      set(link, READY_HIGH);
  endfunction

  // Drive every ready on the falling edge
  always @(negedge clk)
    for (int link = 0; link < LANES; link++)
      case (mode[link])
        READY_LOW:    beam_ready[link] <= 0;
        READY_TOGGLE: beam_ready[link] <= !beam_ready[link];
        READY_RANDOM: beam_ready[link] <= $urandom_range(0, 99) < high_percent[link];
        default:      beam_ready[link] <= 1;
      endcase

endmodule

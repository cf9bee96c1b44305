// Pass lane partition

module pss_lane
  import pss_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [BEAT_BITS-1:0]        in_data,
  input  logic [TAG_BITS-1:0]         in_tag,
  output logic                        in_hold,
  output logic                        out_valid,
  output logic [BEAT_BITS-1:0]        out_data,
  input  logic                        out_hold,
  output logic                        out_idle,
  input  logic [FRACTION_BITS-1:0]    cfg_dx,
  input  logic [FRACTION_BITS-1:0]    cfg_dy,
  input  logic [OVERLAP_BITS-1:0]     cfg_overlap,
  input  logic                        bist_clear,
  input  logic                        bist_run,
  input  logic [3:0]                  bist_sel,
  output logic                        bist_done,
  output logic [RECORD_BITS-1:0]      bist_record,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan ports are connected when the chains are stitched after placement
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int HORIZONTAL_BITS = PIXEL_BITS + FRACTION_BITS;
  localparam int VERTICAL_BITS   = PIXEL_BITS + 2 * FRACTION_BITS;

  logic                                        run;

  logic [FRACTION_BITS-1:0]                    dx;
  logic [FRACTION_BITS-1:0]                    dy;
  logic [OVERLAP_BITS-1:0]                     overlap;

  logic                                        input_valid;
  logic [BEAT_BITS-1:0]                        input_data;
  logic [TAG_BITS-1:0]                         input_tag;
  logic                                        input_empty;

  logic                                        line_valid;
  logic [BEAT_BITS-1:0]                        line_current;
  logic [BEAT_BITS-1:0]                        line_previous;
  logic [TAG_BITS-1:0]                         line_tag;

  logic                                        horizontal_valid;
  logic [BEAT_PIXELS-1:0][HORIZONTAL_BITS-1:0] horizontal_current;
  logic [BEAT_PIXELS-1:0][HORIZONTAL_BITS-1:0] horizontal_previous;
  logic [FRACTION_BITS-1:0]                    horizontal_dy;
  logic [TAG_BITS-1:0]                         horizontal_tag;

  logic                                        vertical_valid;
  logic [BEAT_PIXELS-1:0][VERTICAL_BITS-1:0]   vertical_sum;
  logic [TAG_BITS-1:0]                         vertical_tag;

  logic                                        round_valid;
  logic [BEAT_BITS-1:0]                        round_dose;
  logic [PIXEL_BITS-1:0]                       round_live_weight;
  logic [PIXEL_BITS-1:0]                       round_stored_weight;
  logic [TAG_BITS-1:0]                         round_tag;

  logic                                        ramp_valid;
  logic [BEAT_BITS-1:0]                        ramp_live;
  logic [BEAT_BITS-1:0]                        ramp_stored;
  logic [TAG_BITS-1:0]                         ramp_tag;

  logic                                        merge_valid;
  logic [BEAT_BITS-1:0]                        merge_data;
  logic                                        replay_done;
  logic                                        output_empty;

  logic                                        bist_clear_q;
  logic                                        bist_run_q;
  logic [3:0]                                  bist_sel_q;
  logic                                        bist_done_d;
  logic                                        bist_mode;
  logic                                        sp_ce;
  logic                                        sp_we;
  logic [BOUNDARY_ADDR_BITS-1:0]               sp_addr;
  logic [63:0]                                 sp_wdata;
  logic [511:0]                                sp_rdata;
  logic                                        rf_re;
  logic [LINE_ADDR_BITS-1:0]                   rf_raddr;
  logic                                        rf_we;
  logic [LINE_ADDR_BITS-1:0]                   rf_waddr;
  logic [63:0]                                 rf_wdata;
  logic [127:0]                                rf_rdata;

  // Register the static configuration
  always_ff @(posedge clk) begin
    dx      <= cfg_dx;
    dy      <= cfg_dy;
    overlap <= cfg_overlap;
  end

  // Register the lane input (stage 3)
  pss_lane_input u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .run       (run),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_tag    (in_tag),
    .out_valid (input_valid),
    .out_data  (input_data),
    .out_tag   (input_tag),
    .empty     (input_empty)
  );

  // Read the previous row (stage 4)
  pss_lane_lbuf u_lbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .run          (run),
    .in_valid     (input_valid),
    .in_data      (input_data),
    .in_tag       (input_tag),
    .out_valid    (line_valid),
    .out_current  (line_current),
    .out_previous (line_previous),
    .out_tag      (line_tag),
    .bist_mode    (bist_mode),
    .bist_re      (rf_re),
    .bist_raddr   (rf_raddr),
    .bist_we      (rf_we),
    .bist_waddr   (rf_waddr),
    .bist_wdata   (rf_wdata),
    .bist_rdata   (rf_rdata)
  );

  // Interpolate along the rows (stage 5)
  pss_lane_horizontal u_horizontal (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .run          (run),
    .dx           (dx),
    .dy           (dy),
    .in_valid     (line_valid),
    .in_current   (line_current),
    .in_previous  (line_previous),
    .in_tag       (line_tag),
    .out_valid    (horizontal_valid),
    .out_current  (horizontal_current),
    .out_previous (horizontal_previous),
    .out_dy       (horizontal_dy),
    .out_tag      (horizontal_tag)
  );

  // Interpolate between the rows (stage 6)
  pss_lane_vertical u_vertical (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .run         (run),
    .in_valid    (horizontal_valid),
    .in_current  (horizontal_current),
    .in_previous (horizontal_previous),
    .in_dy       (horizontal_dy),
    .in_tag      (horizontal_tag),
    .out_valid   (vertical_valid),
    .out_sum     (vertical_sum),
    .out_tag     (vertical_tag)
  );

  // Round to 8 bits (stage 7)
  pss_lane_round u_round (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .run               (run),
    .overlap           (overlap),
    .in_valid          (vertical_valid),
    .in_sum            (vertical_sum),
    .in_tag            (vertical_tag),
    .out_valid         (round_valid),
    .out_dose          (round_dose),
    .out_live_weight   (round_live_weight),
    .out_stored_weight (round_stored_weight),
    .out_tag           (round_tag)
  );

  // Split live and stored shares (stage 8)
  pss_lane_ramp u_ramp (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .run              (run),
    .in_valid         (round_valid),
    .in_dose          (round_dose),
    .in_live_weight   (round_live_weight),
    .in_stored_weight (round_stored_weight),
    .in_tag           (round_tag),
    .out_valid        (ramp_valid),
    .out_live         (ramp_live),
    .out_stored       (ramp_stored),
    .out_tag          (ramp_tag)
  );

  // Store overlap rows and merge the replay (stage 9)
  pss_lane_bbuf u_bbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .run         (run),
    .in_valid    (ramp_valid),
    .in_live     (ramp_live),
    .in_stored   (ramp_stored),
    .in_tag      (ramp_tag),
    .out_valid   (merge_valid),
    .out_data    (merge_data),
    .replay_done (replay_done),
    .bist_mode   (bist_mode),
    .bist_ce     (sp_ce),
    .bist_we     (sp_we),
    .bist_addr   (sp_addr),
    .bist_wdata  (sp_wdata),
    .bist_rdata  (sp_rdata)
  );

  // Hand the beat to the output slice (stage 10)
  // The slice's ready comes straight from its skid register, so it serves as
  // the stall enable run, and the pipeline moves only when the slice can take
  // a beat. The slice reads out_hold unregistered, because the transport slice
  // refuses a beat in the same cycle that it raises out_hold.
  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_ready  (run),
    .in_data   (merge_data),
    .out_valid (out_valid),
    .out_ready (!out_hold),
    .out_data  (out_data),
    .empty     (output_empty)
  );

  // Hold the splitter from the replay-point beat until its last replay beat is merged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hold <= 1'b0;
    end else if (in_valid && in_tag[TAG_REPLAY]) begin
      in_hold <= 1'b1;
    end else if (replay_done) begin
      in_hold <= 1'b0;
    end
  end

  // Report an empty lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_idle <= 1'b1;
    end else begin
      out_idle <= !in_valid && input_empty && !line_valid && !horizontal_valid && !vertical_valid
                  && !round_valid && !ramp_valid && !merge_valid && output_empty && !in_hold;
    end
  end

  // Register the MBIST controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_clear_q <= 1'b0;
      bist_run_q   <= 1'b0;
      bist_done    <= 1'b0;
    end else begin
      bist_clear_q <= bist_clear;
      bist_run_q   <= bist_run;
      bist_done    <= bist_done_d;
    end
  end

  always_ff @(posedge clk) begin
    bist_sel_q <= bist_sel;
  end

  // Test the lane's ten macros
  pss_lane_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_clear  (bist_clear_q),
    .bist_run    (bist_run_q),
    .bist_sel    (bist_sel_q),
    .bist_done   (bist_done_d),
    .bist_record (bist_record),
    .bist_mode   (bist_mode),
    .sp_ce       (sp_ce),
    .sp_we       (sp_we),
    .sp_addr     (sp_addr),
    .sp_wdata    (sp_wdata),
    .sp_rdata    (sp_rdata),
    .rf_re       (rf_re),
    .rf_raddr    (rf_raddr),
    .rf_we       (rf_we),
    .rf_waddr    (rf_waddr),
    .rf_wdata    (rf_wdata),
    .rf_rdata    (rf_rdata)
  );

  assign scan_out = '0;

endmodule

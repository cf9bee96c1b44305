// Stripe splitter top level

module pss_top
  import pss_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Pixel link
  input  logic                   pix_valid,
  input  logic [BEAT_BITS-1:0]   pix_data,
  output logic                   pix_ready,

  // Beam links
  output logic                   beam0_valid,
  output logic [BEAT_BITS-1:0]   beam0_data,
  input  logic                   beam0_ready,

  output logic                   beam1_valid,
  output logic [BEAT_BITS-1:0]   beam1_data,
  input  logic                   beam1_ready,

  output logic                   beam2_valid,
  output logic [BEAT_BITS-1:0]   beam2_data,
  input  logic                   beam2_ready,

  output logic                   beam3_valid,
  output logic [BEAT_BITS-1:0]   beam3_data,
  input  logic                   beam3_ready,

  output logic                   beam4_valid,
  output logic [BEAT_BITS-1:0]   beam4_data,
  input  logic                   beam4_ready,

  output logic                   beam5_valid,
  output logic [BEAT_BITS-1:0]   beam5_data,
  input  logic                   beam5_ready,

  output logic                   beam6_valid,
  output logic [BEAT_BITS-1:0]   beam6_data,
  input  logic                   beam6_ready,

  output logic                   beam7_valid,
  output logic [BEAT_BITS-1:0]   beam7_data,
  input  logic                   beam7_ready,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // TAP
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  input  logic                   trst_n,
  output logic                   tdo,
  output logic                   tdo_en,

  // Scan
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Top chains are connected when they are stitched after placement
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                 core_rst_n;
  logic                                 apb_rst_n;

  logic                                 snap_req;
  logic                                 snap_ack;
  logic [15:0]                          status_frames;
  logic                                 status_mbist_busy;
  logic                                 shadow_enable;
  logic [FRAME_ROW_BITS-1:0]            shadow_frame_rows;
  logic [PITCH_BITS-1:0]                shadow_pitch;
  logic [OVERLAP_BITS-1:0]              shadow_overlap;
  logic [LANES-1:0][OFFSET_BITS-1:0]    shadow_offset;
  logic [LANES-1:0][FRACTION_BITS-1:0]  shadow_dx;
  logic [LANES-1:0][FRACTION_BITS-1:0]  shadow_dy;

  logic                                 frame_go;
  logic [FRAME_ROW_BITS-1:0]            frame_rows;
  logic [PITCH_BITS-1:0]                pitch;
  logic [OVERLAP_BITS-1:0]              overlap;
  logic [LANES-1:0][OFFSET_BITS-1:0]    offset;
  logic [LANES-1:0][FRACTION_BITS-1:0]  cfg_dx;
  logic [LANES-1:0][FRACTION_BITS-1:0]  cfg_dy;
  logic                                 frame_done;
  logic                                 splitter_idle;

  logic                                 lane_valid;
  logic [BEAT_BITS-1:0]                 lane_data;
  logic [LANES-1:0][TAG_BITS-1:0]       lane_tag;
  logic [LANES-1:0]                     lane_in_hold;
  logic [LANES-1:0]                     lane_out_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]      lane_out_data;
  logic [LANES-1:0]                     lane_out_hold;
  logic [LANES-1:0]                     lane_out_idle;

  logic [LANES-1:0]                     xport_in_ready;
  logic [LANES-1:0]                     xport_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]      xport_data;
  logic [LANES-1:0]                     xport_empty;
  logic [LANES-1:0]                     beam_in_ready;
  logic [LANES-1:0]                     beam_valid;
  logic [LANES-1:0]                     beam_empty;
  logic                                 links_empty;

  logic                                 cmd_req;
  logic [7:0]                           cmd_data;
  logic                                 cmd_ack;
  logic [47:0]                          cmd_response;
  logic                                 tap_reset;
  logic                                 mbist_busy;
  logic                                 bist_clear;
  logic                                 bist_run;
  logic [3:0]                           bist_sel;
  logic [LANES-1:0]                     bist_done;
  logic [LANES-1:0][RECORD_BITS-1:0]    bist_record;

  // Synchronize the resets
  pss_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pss_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Hold the configuration and take snapshots
  pss_apb_regs u_apb (
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .status_frames     (status_frames),
    .status_mbist_busy (status_mbist_busy),
    .shadow_enable     (shadow_enable),
    .shadow_frame_rows (shadow_frame_rows),
    .shadow_pitch      (shadow_pitch),
    .shadow_overlap    (shadow_overlap),
    .shadow_offset     (shadow_offset),
    .shadow_dx         (shadow_dx),
    .shadow_dy         (shadow_dy)
  );

  pss_snapshot u_snapshot (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .shadow_enable     (shadow_enable),
    .shadow_frame_rows (shadow_frame_rows),
    .shadow_pitch      (shadow_pitch),
    .shadow_overlap    (shadow_overlap),
    .shadow_offset     (shadow_offset),
    .shadow_dx         (shadow_dx),
    .shadow_dy         (shadow_dy),
    .status_frames     (status_frames),
    .status_mbist_busy (status_mbist_busy),
    .splitter_idle     (splitter_idle),
    .frame_done        (frame_done),
    .mbist_busy        (mbist_busy),
    .frame_go          (frame_go),
    .frame_rows        (frame_rows),
    .pitch             (pitch),
    .overlap           (overlap),
    .offset            (offset),
    .dx                (cfg_dx),
    .dy                (cfg_dy)
  );

  // Split the stream (stages 1 and 2)
  assign links_empty = &{xport_empty, beam_empty};

  pss_splitter u_splitter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .frame_go      (frame_go),
    .frame_rows    (frame_rows),
    .pitch         (pitch),
    .overlap       (overlap),
    .offset        (offset),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_tag      (lane_tag),
    .lane_in_hold  (lane_in_hold),
    .lane_out_hold (lane_out_hold),
    .lane_out_idle (lane_out_idle),
    .links_empty   (links_empty),
    .frame_done    (frame_done),
    .idle          (splitter_idle)
  );

  // Run the TAP and the MBIST controller
  pss_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .cmd_req   (cmd_req),
    .cmd_data  (cmd_data),
    .cmd_ack   (cmd_ack),
    .response  (cmd_response),
    .tap_reset (tap_reset)
  );

  pss_mbist_ctrl u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_req       (cmd_req),
    .cmd_data      (cmd_data),
    .cmd_ack       (cmd_ack),
    .response      (cmd_response),
    .tap_reset     (tap_reset),
    .splitter_idle (splitter_idle),
    .busy          (mbist_busy),
    .bist_clear    (bist_clear),
    .bist_run      (bist_run),
    .bist_sel      (bist_sel),
    .bist_done     (bist_done),
    .bist_record   (bist_record)
  );

  // Resample in the pass lanes (stages 3 to 10)
  pss_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .in_tag      (lane_tag[0]),
    .in_hold     (lane_in_hold[0]),
    .out_valid   (lane_out_valid[0]),
    .out_data    (lane_out_data[0]),
    .out_hold    (lane_out_hold[0]),
    .out_idle    (lane_out_idle[0]),
    .cfg_dx      (cfg_dx[0]),
    .cfg_dy      (cfg_dy[0]),
    .cfg_overlap (overlap),
    .bist_clear  (bist_clear),
    .bist_run    (bist_run),
    .bist_sel    (bist_sel),
    .bist_done   (bist_done[0]),
    .bist_record (bist_record[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pss_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .in_tag      (lane_tag[1]),
    .in_hold     (lane_in_hold[1]),
    .out_valid   (lane_out_valid[1]),
    .out_data    (lane_out_data[1]),
    .out_hold    (lane_out_hold[1]),
    .out_idle    (lane_out_idle[1]),
    .cfg_dx      (cfg_dx[1]),
    .cfg_dy      (cfg_dy[1]),
    .cfg_overlap (overlap),
    .bist_clear  (bist_clear),
    .bist_run    (bist_run),
    .bist_sel    (bist_sel),
    .bist_done   (bist_done[1]),
    .bist_record (bist_record[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pss_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .in_tag      (lane_tag[2]),
    .in_hold     (lane_in_hold[2]),
    .out_valid   (lane_out_valid[2]),
    .out_data    (lane_out_data[2]),
    .out_hold    (lane_out_hold[2]),
    .out_idle    (lane_out_idle[2]),
    .cfg_dx      (cfg_dx[2]),
    .cfg_dy      (cfg_dy[2]),
    .cfg_overlap (overlap),
    .bist_clear  (bist_clear),
    .bist_run    (bist_run),
    .bist_sel    (bist_sel),
    .bist_done   (bist_done[2]),
    .bist_record (bist_record[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pss_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .in_tag      (lane_tag[3]),
    .in_hold     (lane_in_hold[3]),
    .out_valid   (lane_out_valid[3]),
    .out_data    (lane_out_data[3]),
    .out_hold    (lane_out_hold[3]),
    .out_idle    (lane_out_idle[3]),
    .cfg_dx      (cfg_dx[3]),
    .cfg_dy      (cfg_dy[3]),
    .cfg_overlap (overlap),
    .bist_clear  (bist_clear),
    .bist_run    (bist_run),
    .bist_sel    (bist_sel),
    .bist_done   (bist_done[3]),
    .bist_record (bist_record[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pss_lane u_lane4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .in_tag      (lane_tag[4]),
    .in_hold     (lane_in_hold[4]),
    .out_valid   (lane_out_valid[4]),
    .out_data    (lane_out_data[4]),
    .out_hold    (lane_out_hold[4]),
    .out_idle    (lane_out_idle[4]),
    .cfg_dx      (cfg_dx[4]),
    .cfg_dy      (cfg_dy[4]),
    .cfg_overlap (overlap),
    .bist_clear  (bist_clear),
    .bist_run    (bist_run),
    .bist_sel    (bist_sel),
    .bist_done   (bist_done[4]),
    .bist_record (bist_record[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pss_lane u_lane5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .in_tag      (lane_tag[5]),
    .in_hold     (lane_in_hold[5]),
    .out_valid   (lane_out_valid[5]),
    .out_data    (lane_out_data[5]),
    .out_hold    (lane_out_hold[5]),
    .out_idle    (lane_out_idle[5]),
    .cfg_dx      (cfg_dx[5]),
    .cfg_dy      (cfg_dy[5]),
    .cfg_overlap (overlap),
    .bist_clear  (bist_clear),
    .bist_run    (bist_run),
    .bist_sel    (bist_sel),
    .bist_done   (bist_done[5]),
    .bist_record (bist_record[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pss_lane u_lane6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .in_tag      (lane_tag[6]),
    .in_hold     (lane_in_hold[6]),
    .out_valid   (lane_out_valid[6]),
    .out_data    (lane_out_data[6]),
    .out_hold    (lane_out_hold[6]),
    .out_idle    (lane_out_idle[6]),
    .cfg_dx      (cfg_dx[6]),
    .cfg_dy      (cfg_dy[6]),
    .cfg_overlap (overlap),
    .bist_clear  (bist_clear),
    .bist_run    (bist_run),
    .bist_sel    (bist_sel),
    .bist_done   (bist_done[6]),
    .bist_record (bist_record[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pss_lane u_lane7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .in_tag      (lane_tag[7]),
    .in_hold     (lane_in_hold[7]),
    .out_valid   (lane_out_valid[7]),
    .out_data    (lane_out_data[7]),
    .out_hold    (lane_out_hold[7]),
    .out_idle    (lane_out_idle[7]),
    .cfg_dx      (cfg_dx[7]),
    .cfg_dy      (cfg_dy[7]),
    .cfg_overlap (overlap),
    .bist_clear  (bist_clear),
    .bist_run    (bist_run),
    .bist_sel    (bist_sel),
    .bist_done   (bist_done[7]),
    .bist_record (bist_record[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // Carry the lane outputs east (stage 11)
  // A full transport slice holds its lane through out_hold.
  assign lane_out_hold = ~xport_in_ready;

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_xport0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_out_valid[0]),
    .in_ready  (xport_in_ready[0]),
    .in_data   (lane_out_data[0]),
    .out_valid (xport_valid[0]),
    .out_ready (beam_in_ready[0]),
    .out_data  (xport_data[0]),
    .empty     (xport_empty[0])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_xport1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_out_valid[1]),
    .in_ready  (xport_in_ready[1]),
    .in_data   (lane_out_data[1]),
    .out_valid (xport_valid[1]),
    .out_ready (beam_in_ready[1]),
    .out_data  (xport_data[1]),
    .empty     (xport_empty[1])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_xport2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_out_valid[2]),
    .in_ready  (xport_in_ready[2]),
    .in_data   (lane_out_data[2]),
    .out_valid (xport_valid[2]),
    .out_ready (beam_in_ready[2]),
    .out_data  (xport_data[2]),
    .empty     (xport_empty[2])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_xport3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_out_valid[3]),
    .in_ready  (xport_in_ready[3]),
    .in_data   (lane_out_data[3]),
    .out_valid (xport_valid[3]),
    .out_ready (beam_in_ready[3]),
    .out_data  (xport_data[3]),
    .empty     (xport_empty[3])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_xport4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_out_valid[4]),
    .in_ready  (xport_in_ready[4]),
    .in_data   (lane_out_data[4]),
    .out_valid (xport_valid[4]),
    .out_ready (beam_in_ready[4]),
    .out_data  (xport_data[4]),
    .empty     (xport_empty[4])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_xport5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_out_valid[5]),
    .in_ready  (xport_in_ready[5]),
    .in_data   (lane_out_data[5]),
    .out_valid (xport_valid[5]),
    .out_ready (beam_in_ready[5]),
    .out_data  (xport_data[5]),
    .empty     (xport_empty[5])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_xport6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_out_valid[6]),
    .in_ready  (xport_in_ready[6]),
    .in_data   (lane_out_data[6]),
    .out_valid (xport_valid[6]),
    .out_ready (beam_in_ready[6]),
    .out_data  (xport_data[6]),
    .empty     (xport_empty[6])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_xport7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_out_valid[7]),
    .in_ready  (xport_in_ready[7]),
    .in_data   (lane_out_data[7]),
    .out_valid (xport_valid[7]),
    .out_ready (beam_in_ready[7]),
    .out_data  (xport_data[7]),
    .empty     (xport_empty[7])
  );

  // Register the beam links (stage 12)
  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_beam0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (xport_valid[0]),
    .in_ready  (beam_in_ready[0]),
    .in_data   (xport_data[0]),
    .out_valid (beam_valid[0]),
    .out_ready (beam0_ready),
    .out_data  (beam0_data),
    .empty     (beam_empty[0])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_beam1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (xport_valid[1]),
    .in_ready  (beam_in_ready[1]),
    .in_data   (xport_data[1]),
    .out_valid (beam_valid[1]),
    .out_ready (beam1_ready),
    .out_data  (beam1_data),
    .empty     (beam_empty[1])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_beam2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (xport_valid[2]),
    .in_ready  (beam_in_ready[2]),
    .in_data   (xport_data[2]),
    .out_valid (beam_valid[2]),
    .out_ready (beam2_ready),
    .out_data  (beam2_data),
    .empty     (beam_empty[2])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_beam3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (xport_valid[3]),
    .in_ready  (beam_in_ready[3]),
    .in_data   (xport_data[3]),
    .out_valid (beam_valid[3]),
    .out_ready (beam3_ready),
    .out_data  (beam3_data),
    .empty     (beam_empty[3])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_beam4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (xport_valid[4]),
    .in_ready  (beam_in_ready[4]),
    .in_data   (xport_data[4]),
    .out_valid (beam_valid[4]),
    .out_ready (beam4_ready),
    .out_data  (beam4_data),
    .empty     (beam_empty[4])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_beam5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (xport_valid[5]),
    .in_ready  (beam_in_ready[5]),
    .in_data   (xport_data[5]),
    .out_valid (beam_valid[5]),
    .out_ready (beam5_ready),
    .out_data  (beam5_data),
    .empty     (beam_empty[5])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_beam6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (xport_valid[6]),
    .in_ready  (beam_in_ready[6]),
    .in_data   (xport_data[6]),
    .out_valid (beam_valid[6]),
    .out_ready (beam6_ready),
    .out_data  (beam6_data),
    .empty     (beam_empty[6])
  );

  pss_reg_slice #(
    .WIDTH (BEAT_BITS)
  ) u_beam7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (xport_valid[7]),
    .in_ready  (beam_in_ready[7]),
    .in_data   (xport_data[7]),
    .out_valid (beam_valid[7]),
    .out_ready (beam7_ready),
    .out_data  (beam7_data),
    .empty     (beam_empty[7])
  );

  // Drop beam valid as soon as the core reset asserts
  assign beam0_valid = beam_valid[0] && core_rst_n;
  assign beam1_valid = beam_valid[1] && core_rst_n;
  assign beam2_valid = beam_valid[2] && core_rst_n;
  assign beam3_valid = beam_valid[3] && core_rst_n;
  assign beam4_valid = beam_valid[4] && core_rst_n;
  assign beam5_valid = beam_valid[5] && core_rst_n;
  assign beam6_valid = beam_valid[6] && core_rst_n;
  assign beam7_valid = beam_valid[7] && core_rst_n;

  // Tie the top chains until they are stitched after placement
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule

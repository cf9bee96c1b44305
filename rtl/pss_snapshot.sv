// Configuration snapshot, core side

module pss_snapshot
  import pss_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Handshake with the APB side
  output logic                                    snap_req,
  input  logic                                    snap_ack,
  input  logic                                    shadow_enable,
  input  logic [FRAME_ROW_BITS-1:0]               shadow_frame_rows,
  input  logic [PITCH_BITS-1:0]                   shadow_pitch,
  input  logic [OVERLAP_BITS-1:0]                 shadow_overlap,
  input  logic [LANES-1:0][OFFSET_BITS-1:0]       shadow_offset,
  input  logic [LANES-1:0][FRACTION_BITS-1:0]     shadow_dx,
  input  logic [LANES-1:0][FRACTION_BITS-1:0]     shadow_dy,
  output logic [15:0]                             status_frames,
  output logic                                    status_mbist_busy,

  // Splitter and MBIST state
  input  logic                                    splitter_idle,
  input  logic                                    frame_done,
  input  logic                                    mbist_busy,
  output logic                                    frame_go,

  // Snapshot
  output logic [FRAME_ROW_BITS-1:0]               frame_rows,
  output logic [PITCH_BITS-1:0]                   pitch,
  output logic [OVERLAP_BITS-1:0]                 overlap,
  output logic [LANES-1:0][OFFSET_BITS-1:0]       offset,
  output logic [LANES-1:0][FRACTION_BITS-1:0]     dx,
  output logic [LANES-1:0][FRACTION_BITS-1:0]     dy
);

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_REQUEST,
    SNAP_RELEASE
  } snap_state_t;

  snap_state_t state;
  logic        ack_sync;
  logic        take;
  logic [15:0] frames_completed;

  pss_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (ack_sync)
  );

  assign take = (state == SNAP_REQUEST) && ack_sync;

  // Run the four-phase request while the splitter is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SNAP_IDLE;
      snap_req <= 1'b0;
      frame_go <= 1'b0;
    end else begin
      frame_go <= 1'b0;
      case (state)
        SNAP_IDLE: begin
          if (splitter_idle && !ack_sync) begin
            snap_req <= 1'b1;
            state <= SNAP_REQUEST;
          end
        end
        SNAP_REQUEST: begin
          if (ack_sync) begin
            snap_req <= 1'b0;
            frame_go <= shadow_enable && !mbist_busy;
            state <= SNAP_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= SNAP_IDLE;
          end
        end
      endcase
    end
  end

  // Copy the shadow once the acknowledge is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_rows <= FRAME_ROW_BITS'(1024);
      pitch <= PITCH_BITS'(64);
      overlap <= '0;
      offset <= '0;
      dx <= '0;
      dy <= '0;
    end else if (take) begin
      frame_rows <= shadow_frame_rows;
      pitch <= shadow_pitch;
      overlap <= shadow_overlap;
      offset <= shadow_offset;
      dx <= shadow_dx;
      dy <= shadow_dy;
    end
  end

  // Count completed frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_completed <= '0;
    end else if (frame_done) begin
      frames_completed <= frames_completed + 1'b1;
    end
  end

  // Hold the status word while the request is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_frames <= '0;
      status_mbist_busy <= 1'b0;
    end else if (state == SNAP_IDLE) begin
      status_frames <= frames_completed;
      status_mbist_busy <= mbist_busy;
    end
  end

endmodule

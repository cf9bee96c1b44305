// APB register file

module pss_apb_regs
  import pss_pkg::*;
(
  input  logic                                    pclk,
  input  logic                                    prst_n,

  // APB
  input  logic                                    apb_sel,
  input  logic                                    apb_enable,
  input  logic                                    apb_write,
  input  logic [11:0]                             apb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Reserved bits of a write are ignored
  input  logic [31:0]                             apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                             apb_rdata,
  output logic                                    apb_ready,
  output logic                                    apb_slverr,

  // Snapshot handshake with the core
  input  logic                                    snap_req,
  output logic                                    snap_ack,
  input  logic [15:0]                             status_frames,
  input  logic                                    status_mbist_busy,
  output logic                                    shadow_enable,
  output logic [FRAME_ROW_BITS-1:0]               shadow_frame_rows,
  output logic [PITCH_BITS-1:0]                   shadow_pitch,
  output logic [OVERLAP_BITS-1:0]                 shadow_overlap,
  output logic [LANES-1:0][OFFSET_BITS-1:0]       shadow_offset,
  output logic [LANES-1:0][FRACTION_BITS-1:0]     shadow_dx,
  output logic [LANES-1:0][FRACTION_BITS-1:0]     shadow_dy
);

  localparam logic [11:0] LANE_LAST = REG_LANE0 + 12'(4 * (LANES - 1));

  // Holding registers
  logic                                     enable;
  logic [FRAME_ROW_BITS-1:0]                frame_rows;
  logic [PITCH_BITS-1:0]                    pitch;
  logic [OVERLAP_BITS-1:0]                  overlap;
  logic [LANES-1:0][OFFSET_BITS-1:0]        offset;
  logic [LANES-1:0][FRACTION_BITS-1:0]      dx;
  logic [LANES-1:0][FRACTION_BITS-1:0]      dy;
  logic [31:0]                              status;

  logic                                     error_q;
  logic [31:0]                              rdata_q;
  logic                                     req_sync;

  // Decode
  logic                                     hit_id;
  logic                                     hit_ctrl;
  logic                                     hit_status;
  logic                                     hit_frame;
  logic                                     hit_stripe;
  logic                                     hit_lane;
  logic [2:0]                               lane;
  logic                                     mapped;
  logic [PITCH_BITS-1:0]                    new_pitch;
  logic [OVERLAP_BITS-1:0]                  new_overlap;
  logic                                     frame_bad;
  logic                                     stripe_bad;
  logic                                     error;
  logic [31:0]                              read_value;
  logic                                     prepare;
  logic                                     write;

  assign hit_id = apb_addr == REG_ID;
  assign hit_ctrl = apb_addr == REG_CTRL;
  assign hit_status = apb_addr == REG_STATUS;
  assign hit_frame = apb_addr == REG_FRAME;
  assign hit_stripe = apb_addr == REG_STRIPE;
  assign hit_lane = (apb_addr >= REG_LANE0) && (apb_addr <= LANE_LAST) && (apb_addr[1:0] == 2'b00);
  assign lane = apb_addr[4:2];
  assign mapped = hit_id || hit_ctrl || hit_status || hit_frame || hit_stripe || hit_lane;

  // Check the settings that a write would make
  assign new_pitch = apb_wdata[PITCH_BITS-1:0];
  assign new_overlap = apb_wdata[16 +: OVERLAP_BITS];
  assign frame_bad = apb_wdata[FRAME_ROW_BITS-1:0] == '0;
  assign stripe_bad = (new_pitch == '0) || (new_overlap > OVERLAP_BITS'(OVERLAP_MAX)) || (new_pitch < PITCH_BITS'(new_overlap));

  always_comb begin
    error = !mapped;
    if (apb_write) begin
      if (hit_id || hit_status) begin
        error = 1'b1;
      end
      if (hit_frame && frame_bad) begin
        error = 1'b1;
      end
      if (hit_stripe && stripe_bad) begin
        error = 1'b1;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_ctrl) begin
      read_value[0] = enable;
    end
    if (hit_status) begin
      read_value = status;
    end
    if (hit_frame) begin
      read_value[FRAME_ROW_BITS-1:0] = frame_rows;
    end
    if (hit_stripe) begin
      read_value[PITCH_BITS-1:0] = pitch;
      read_value[16 +: OVERLAP_BITS] = overlap;
    end
    if (hit_lane) begin
      read_value[OFFSET_BITS-1:0] = offset[lane];
      read_value[16 +: FRACTION_BITS] = dx[lane];
      read_value[24 +: FRACTION_BITS] = dy[lane];
    end
  end

  // Prepare the response in the setup phase
  // This gives zero wait states. The setup phase of the first access after a
  // reset may fall in the reset's last cycle, when the holding registers
  // already show their reset values, so the response is prepared then too.
  assign prepare = apb_sel && !(apb_enable && prst_n);
  assign write = apb_sel && apb_enable && apb_write && prst_n && !error_q;

  always_ff @(posedge pclk) begin
    if (prepare) begin
      error_q <= error;
    end else if (!prst_n) begin
      error_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prepare) begin
      rdata_q <= apb_write ? 32'd0 : read_value;
    end
  end

  assign apb_ready = prst_n;
  assign apb_rdata = rdata_q;
  assign apb_slverr = error_q;

  // Write the holding registers
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      enable <= 1'b0;
      frame_rows <= FRAME_ROW_BITS'(1024);
      pitch <= PITCH_BITS'(64);
      overlap <= '0;
      offset <= '0;
      dx <= '0;
      dy <= '0;
    end else if (write) begin
      if (hit_ctrl) begin
        enable <= apb_wdata[0];
      end
      if (hit_frame) begin
        frame_rows <= apb_wdata[FRAME_ROW_BITS-1:0];
      end
      if (hit_stripe) begin
        pitch <= new_pitch;
        overlap <= new_overlap;
      end
      if (hit_lane) begin
        offset[lane] <= apb_wdata[OFFSET_BITS-1:0];
        dx[lane] <= apb_wdata[16 +: FRACTION_BITS];
        dy[lane] <= apb_wdata[24 +: FRACTION_BITS];
      end
    end
  end

  pss_sync u_req_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (snap_req),
    .q     (req_sync)
  );

  // Answer the core's request with the shadow and STATUS
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      snap_ack <= 1'b0;
      status <= '0;
    end else if (req_sync && !snap_ack) begin
      snap_ack <= 1'b1;
      status <= {status_frames, 13'd0, enable, status_mbist_busy, enable && !status_mbist_busy};
    end else if (!req_sync && snap_ack) begin
      snap_ack <= 1'b0;
    end
  end

  // Keep the shadow without reset so that an APB reset never changes it
  always_ff @(posedge pclk) begin
    if (req_sync && !snap_ack && prst_n) begin
      shadow_enable <= enable;
      shadow_frame_rows <= frame_rows;
      shadow_pitch <= pitch;
      shadow_overlap <= overlap;
      shadow_offset <= offset;
      shadow_dx <= dx;
      shadow_dy <= dy;
    end
  end

endmodule

// Stripe splitter

module pss_splitter
  import pss_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Pixel link
  input  logic                                    pix_valid,
  output logic                                    pix_ready,
  input  logic [BEAT_BITS-1:0]                    pix_data,

  // Frame settings from the snapshot
  input  logic                                    frame_go,
  input  logic [FRAME_ROW_BITS-1:0]               frame_rows,
  input  logic [PITCH_BITS-1:0]                   pitch,
  input  logic [OVERLAP_BITS-1:0]                 overlap,
  input  logic [LANES-1:0][OFFSET_BITS-1:0]       offset,

  // Broadcast to the lanes
  output logic                                    lane_valid,
  output logic [BEAT_BITS-1:0]                    lane_data,
  output logic [LANES-1:0][TAG_BITS-1:0]          lane_tag,

  // Lane and link state
  input  logic [LANES-1:0]                        lane_in_hold,
  input  logic [LANES-1:0]                        lane_out_hold,
  input  logic [LANES-1:0]                        lane_out_idle,
  input  logic                                    links_empty,

  // Frame state
  output logic                                    frame_done,
  output logic                                    idle
);

  localparam int LANE_TAG_BITS = TAG_BITS - TAG_COMMON_BITS;
  localparam int SLICE_BITS = BEAT_BITS + TAG_COMMON_BITS + LANES * LANE_TAG_BITS;
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(ROW_BEATS - 1);
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  // Acceptance position of the next beat
  logic [BEAT_INDEX_BITS-1:0]               beat;
  logic                                     first_row;
  logic                                     last_row;
  logic [FRAME_ROW_BITS-1:0]                rows_to_go;
  logic [LANES-1:0][PITCH_BITS-1:0]         rows_to_boundary;
  logic [LANES-1:0]                         overlap_row;
  logic [LANES-1:0][2:0]                    overlap_index;
  logic [LANES-1:0]                         replay_row;

  // Position of the row after the current one
  logic [FRAME_ROW_BITS-1:0]                upcoming_rows_to_go;
  logic                                     upcoming_last_row;
  logic [LANES-1:0][PITCH_BITS-1:0]         upcoming_rows_to_boundary;
  logic [LANES-1:0]                         upcoming_overlap;
  logic [LANES-1:0][2:0]                    upcoming_index;
  logic [LANES-1:0]                         upcoming_replay;

  // Flow state
  logic                                     frame_active;
  logic                                     ready_q;
  logic                                     paused;
  logic                                     halted;
  logic                                     frame_end;
  logic [LANES-1:0]                         owed;
  logic [LANES-1:0]                         seen_hold;

  // Registered views of lanes and links
  logic [LANES-1:0]                         in_hold_q;
  logic                                     hold_any_q;
  logic                                     idle_all_q;
  logic                                     links_empty_near;
  logic                                     links_empty_q;
  logic [2:0]                               issue_count;
  logic [2:0]                               accept_count;

  // Input slice
  logic                                     accept;
  logic                                     slice_in_ready;
  logic [SLICE_BITS-1:0]                    slice_in;
  logic                                     slice_valid;
  logic [SLICE_BITS-1:0]                    slice_out;
  logic                                     slice_empty;
  logic                                     issue;

  // Splitter register
  logic [TAG_COMMON_BITS-1:0]               common_tag_q;
  logic [LANES-1:0][LANE_TAG_BITS-1:0]      own_tag_q;

  // Combinational helpers
  logic                                     beat_last;
  logic                                     pause_now;
  logic [TAG_COMMON_BITS-1:0]               common_tag;
  logic [LANES-1:0]                         replay;
  logic [LANES-1:0][LANE_TAG_BITS-1:0]      own_tag;
  logic [3:0]                               overlap_last;
  logic                                     next_last_row;
  logic [LANES-1:0]                         boundary;
  logic [LANES-1:0]                         next_overlap;
  logic [LANES-1:0][2:0]                    next_index;
  logic                                     issue_enable;
  logic                                     issue_quiet;
  logic                                     accept_quiet;
  logic                                     issue_resume;
  logic                                     accept_resume;
  logic                                     frame_active_next;
  logic                                     paused_next;
  logic                                     halted_next;
  logic                                     room_next;
  logic                                     owed_done;
  logic                                     drained_base;
  logic                                     drained_frame;

  assign pix_ready = ready_q && rst_n;
  assign accept = pix_valid && pix_ready;
  assign beat_last = beat == LAST_BEAT;
  assign pause_now = accept && beat_last && (last_row || |replay_row);

  // Tag the beat being accepted
  assign common_tag = {first_row, beat};

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      replay[k] = beat_last && replay_row[k];
      own_tag[k][TAG_OVERLAP - TAG_COMMON_BITS] = overlap_row[k];
      own_tag[k][TAG_OVERLAP_ROW - TAG_COMMON_BITS +: 3] = overlap_index[k];
      own_tag[k][TAG_REPLAY - TAG_COMMON_BITS] = replay[k];
      own_tag[k][TAG_REPLAY_LAST - TAG_COMMON_BITS +: 3] = replay[k] ? overlap_index[k] : 3'd0;
    end
  end

  assign slice_in = {own_tag, common_tag, pix_data};

  // Slice the pixel link (stage 1)
  pss_reg_slice #(
    .WIDTH (SLICE_BITS)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (accept),
    .in_ready  (slice_in_ready),
    .in_data   (slice_in),
    .out_valid (slice_valid),
    .out_ready (issue_enable),
    .out_data  (slice_out),
    .empty     (slice_empty)
  );

  // Issue to every lane (stage 2)
  assign issue_enable = !halted && !hold_any_q;
  assign issue = slice_valid && issue_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lane_data <= slice_out[BEAT_BITS-1:0];
      common_tag_q <= slice_out[BEAT_BITS +: TAG_COMMON_BITS];
      own_tag_q <= slice_out[SLICE_BITS-1 -: LANES * LANE_TAG_BITS];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_tag[k] = {own_tag_q[k], common_tag_q};
    end
  end

  // Work out the next row's stripe position of every lane
  assign overlap_last = overlap - 1'b1;
  assign next_last_row = rows_to_go == FRAME_ROW_BITS'(2);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      boundary[k] = rows_to_boundary[k] == PITCH_BITS'(1);
      if (boundary[k]) begin
        next_overlap[k] = overlap != '0;
        next_index[k] = 3'd0;
      end else begin
        next_overlap[k] = overlap_row[k] && ({1'b0, overlap_index[k]} != overlap_last);
        next_index[k] = next_overlap[k] ? overlap_index[k] + 1'b1 : 3'd0;
      end
    end
  end

  // Register the next row's position ahead of time
  // This keeps the arithmetic off the path from pix_valid. A row takes at
  // least 64 cycles, so these registers have settled long before the
  // acceptance that moves to the next row copies them.
  always_ff @(posedge clk) begin
    upcoming_rows_to_go <= rows_to_go - 1'b1;
    upcoming_last_row <= next_last_row;
    for (int k = 0; k < LANES; k++) begin
      upcoming_rows_to_boundary[k] <= boundary[k] ? pitch : rows_to_boundary[k] - 1'b1;
      upcoming_overlap[k] <= next_overlap[k];
      upcoming_index[k] <= next_index[k];
      upcoming_replay[k] <= next_overlap[k] && (({1'b0, next_index[k]} == overlap_last) || next_last_row);
    end
  end

  // Count accepted beats and rows
  always_ff @(posedge clk) begin
    if (frame_go) begin
      beat <= '0;
      first_row <= 1'b1;
      rows_to_go <= frame_rows;
      last_row <= frame_rows == FRAME_ROW_BITS'(1);
      for (int k = 0; k < LANES; k++) begin
        rows_to_boundary[k] <= (offset[k] != '0) ? offset[k] : pitch;
        overlap_row[k] <= 1'b0;
        overlap_index[k] <= 3'd0;
        replay_row[k] <= 1'b0;
      end
    end else if (accept) begin
      beat <= beat + 1'b1;
      if (beat_last && !last_row) begin
        first_row <= 1'b0;
        rows_to_go <= upcoming_rows_to_go;
        last_row <= upcoming_last_row;
        rows_to_boundary <= upcoming_rows_to_boundary;
        overlap_row <= upcoming_overlap;
        overlap_index <= upcoming_index;
        replay_row <= upcoming_replay;
      end
    end
  end

  // Register the lane and link state
  // The link slices stand at the east edge, so their state takes two
  // registers on its way to the splitter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hold_q <= '0;
      hold_any_q <= 1'b0;
      idle_all_q <= 1'b0;
      links_empty_near <= 1'b0;
      links_empty_q <= 1'b0;
    end else begin
      in_hold_q <= lane_in_hold;
      hold_any_q <= |lane_out_hold;
      idle_all_q <= &lane_out_idle;
      links_empty_near <= links_empty;
      links_empty_q <= links_empty_near;
    end
  end

  // Check that every stage has drained
  // The registered views lag a beat by up to three cycles on its way from
  // the splitter register into a lane, so a stop ends only after four
  // drained cycles in a row. After backpressure, issue resumes first and
  // empties the input slice, because the beats held there may include a
  // replay point whose replay is still owed. Accepting resumes only when
  // the input slice has drained as well.
  assign owed_done = &(~owed | seen_hold);
  assign drained_base = idle_all_q && !(|in_hold_q) && !hold_any_q && !lane_valid && links_empty_q;
  assign drained_frame = drained_base && owed_done && slice_empty;
  assign issue_quiet = drained_base && (issue_count >= QUIET_CYCLES - 1'b1);
  assign accept_quiet = drained_frame && (accept_count >= QUIET_CYCLES - 1'b1);

  // Count drained cycles in a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
      accept_count <= '0;
    end else begin
      if (!drained_base) begin
        issue_count <= '0;
      end else if (issue_count != QUIET_CYCLES) begin
        issue_count <= issue_count + 1'b1;
      end
      if (!drained_frame || pause_now) begin
        accept_count <= '0;
      end else if (accept_count != QUIET_CYCLES) begin
        accept_count <= accept_count + 1'b1;
      end
    end
  end

  // Decide stop, pause and resume
  // pix_ready is a register, so it rises only when the input slice will
  // have room for the beat that it lets in.
  assign issue_resume = halted && issue_quiet;
  assign accept_resume = paused && accept_quiet;
  assign frame_done = accept_resume && frame_end;
  assign halted_next = hold_any_q || (halted && !issue_resume);
  assign paused_next = pause_now || hold_any_q || (paused && !accept_resume);
  assign frame_active_next = frame_go || (frame_active && !frame_done);
  assign room_next = !slice_valid || issue || (slice_in_ready && !accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      paused <= 1'b0;
      halted <= 1'b0;
      frame_end <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      frame_active <= frame_active_next;
      paused <= paused_next && frame_active_next;
      halted <= halted_next && frame_active_next;
      ready_q <= frame_active_next && !paused_next && !halted_next && room_next;
      if (pause_now) begin
        frame_end <= last_row;
      end else if (frame_done) begin
        frame_end <= 1'b0;
      end
    end
  end

  // Record the lanes that owe a replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      seen_hold <= '0;
    end else if (pause_now) begin
      owed <= replay_row;
      seen_hold <= '0;
    end else begin
      seen_hold <= seen_hold | (owed & in_hold_q);
    end
  end

  assign idle = !frame_active && !frame_go && (issue_count == QUIET_CYCLES);

endmodule

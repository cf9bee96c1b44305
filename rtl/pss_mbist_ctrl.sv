// MBIST controller

module pss_mbist_ctrl
  import pss_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Command handshake with the TAP
  input  logic                                    cmd_req,
  input  logic [7:0]                              cmd_data,
  output logic                                    cmd_ack,
  output logic [47:0]                             response,
  input  logic                                    tap_reset,

  // Splitter
  input  logic                                    splitter_idle,
  output logic                                    busy,

  // Lane engines
  output logic                                    bist_clear,
  output logic                                    bist_run,
  output logic [3:0]                              bist_sel,
  input  logic [LANES-1:0]                        bist_done,
  input  logic [LANES-1:0][RECORD_BITS-1:0]       bist_record
);

  typedef enum logic [2:0] {
    MBIST_IDLE    = 3'd0,
    MBIST_WAITING = 3'd1,
    MBIST_RUNNING = 3'd2,
    MBIST_DONE    = 3'd3,
    MBIST_ABORTED = 3'd4
  } mbist_state_t;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_SETTLE,
    CMD_ANSWER
  } cmd_state_t;

  // Lane records settle within this many cycles of a select or clear
  localparam logic [2:0] SETTLE_LAST = 3'd7;
  localparam logic [3:0] MACRO_LAST = 4'(LANE_MACROS - 1);

  mbist_state_t                       state;
  cmd_state_t                         cmd_state;
  logic                               req_sync;
  logic                               reset_sync;
  logic [6:0]                         select;
  logic [2:0]                         cmd_settle;
  logic [2:0]                         wait_settle;
  logic                               sweeping;
  logic [3:0]                         sweep_macro;
  logic [2:0]                         sweep_settle;
  logic                               all_pass;
  logic [15:0]                        cycles;
  logic                               done_all_q;
  logic [LANES-1:0][RECORD_BITS-1:0]  record_q;
  logic [RECORD_BITS-1:0]             selected_record;
  logic                               lanes_pass;
  logic                               start;
  logic                               run_start;
  logic                               abort;

  pss_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (req_sync)
  );

  pss_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_reset),
    .q     (reset_sync)
  );

  assign busy = (state == MBIST_WAITING) || (state == MBIST_RUNNING);
  assign start = (cmd_state == CMD_IDLE) && req_sync && !cmd_ack && cmd_data[7] && !busy;
  assign run_start = (state == MBIST_WAITING) && (wait_settle == SETTLE_LAST) && splitter_idle;
  assign abort = reset_sync && busy && !sweeping;

  // Register the lane results
  always_ff @(posedge clk) begin
    record_q <= bist_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_all_q <= 1'b0;
    end else begin
      done_all_q <= &bist_done;
    end
  end

  always_comb begin
    lanes_pass = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      lanes_pass = lanes_pass && record_q[k][RECORD_DONE] && !record_q[k][RECORD_FAIL];
    end
  end

  assign selected_record = (select[3:0] > MACRO_LAST) ? '0 : record_q[select[6:4]];

  // Step the run
  // Each lane shows only the selected macro's record, so the controller
  // sweeps the ten macros once after every lane is done to form the all-pass
  // flag. The state reads running until the sweep ends, and a TAP reset
  // during the sweep no longer aborts, because every engine has finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MBIST_IDLE;
      bist_clear <= 1'b0;
      bist_run <= 1'b0;
      wait_settle <= '0;
      sweeping <= 1'b0;
      sweep_macro <= '0;
      sweep_settle <= '0;
      all_pass <= 1'b0;
      cycles <= '0;
    end else begin
      bist_clear <= start;
      if (start) begin
        state <= MBIST_WAITING;
        wait_settle <= '0;
        all_pass <= 1'b0;
        cycles <= '0;
      end else if (abort) begin
        state <= MBIST_ABORTED;
        bist_run <= 1'b0;
      end else if (state == MBIST_WAITING) begin
        if (wait_settle != SETTLE_LAST) begin
          wait_settle <= wait_settle + 1'b1;
        end
        if (run_start) begin
          state <= MBIST_RUNNING;
          bist_run <= 1'b1;
        end
      end else if ((state == MBIST_RUNNING) && !sweeping) begin
        if (done_all_q) begin
          bist_run <= 1'b0;
          sweeping <= 1'b1;
          sweep_macro <= '0;
          sweep_settle <= '0;
          all_pass <= 1'b1;
        end else if (cycles != 16'hFFFF) begin
          cycles <= cycles + 1'b1;
        end
      end else if (sweeping) begin
        sweep_settle <= sweep_settle + 1'b1;
        if (sweep_settle == SETTLE_LAST) begin
          all_pass <= all_pass && lanes_pass;
          sweep_macro <= sweep_macro + 1'b1;
          if (sweep_macro == MACRO_LAST) begin
            sweeping <= 1'b0;
            state <= MBIST_DONE;
          end
        end
      end
    end
  end

  // Show the sweep's macro while sweeping, else the command's
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= '0;
    end else begin
      bist_sel <= sweeping ? sweep_macro : select[3:0];
    end
  end

  // Take a command, let the records settle, then answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_state <= CMD_IDLE;
      cmd_ack <= 1'b0;
      cmd_settle <= '0;
      select <= '0;
    end else begin
      case (cmd_state)
        CMD_IDLE: begin
          if (req_sync && !cmd_ack) begin
            select <= cmd_data[6:0];
            cmd_settle <= '0;
            cmd_state <= CMD_SETTLE;
          end
        end
        CMD_SETTLE: begin
          if (sweeping) begin
            cmd_settle <= '0;
          end else if (cmd_settle != SETTLE_LAST) begin
            cmd_settle <= cmd_settle + 1'b1;
          end else begin
            cmd_ack <= 1'b1;
            cmd_state <= CMD_ANSWER;
          end
        end
        default: begin
          if (!req_sync) begin
            cmd_ack <= 1'b0;
            cmd_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  // Form the response while the acknowledge is low
  always_ff @(posedge clk) begin
    if ((cmd_state == CMD_SETTLE) && !sweeping && (cmd_settle == SETTLE_LAST)) begin
      response <= {cycles, 4'd0, all_pass, selected_record, select, state};
    end
  end

endmodule

// Line-buffer macro model

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import pss_fault_pkg::*;

  // Drive this word after any cycle without a read, so the design never sees a held output
  localparam logic [63:0] IDLE_PATTERN = 64'hBAD0_0BAD_BAD0_0BAD;

  logic [63:0] memory [64];
  int          lane;
  int          macro;

  // Find own lane and macro
  initial begin
    lane = path_lane($sformatf("%m"));
    macro = path_macro($sformatf("%m"));
    if (macro < 0) begin
      $display("%m: no macro index in the instance name, fault injection is off");
    end
  end

  // Write the bits whose mask bit is 1
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (int i = 0; i < 64; i++) begin
          memory[i] <= 'x;
        end
      end else if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= 'x;
      end
    end
  end

  // Read the word, or the idle pattern where a write to the same address meets the read
  // (both clocks are the core clock, so a write sampled on this edge falls in the same cycle)
  always @(posedge rclk) begin
    if (ren_in === 1'b0) begin
      rdata_out <= IDLE_PATTERN;
    end else if (ren_in === 1'b1 && !$isunknown(raddr_in) && wen_in === 1'b1 && waddr_in === raddr_in) begin
      rdata_out <= IDLE_PATTERN;
    end else if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= apply_fault(lane, macro, int'(raddr_in), memory[raddr_in]);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule

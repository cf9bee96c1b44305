// Boundary macro model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import pss_fault_pkg::*;

  // Drive this word after any cycle without a read, so the design never sees a held output
  localparam logic [63:0] IDLE_PATTERN = 64'hBAD0_0BAD_BAD0_0BAD;

  logic [63:0] memory [256];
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

  // Write the word
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  end

  // Read the word
  always @(posedge clk) begin
    if (ce_in === 1'b0 || (ce_in === 1'b1 && we_in === 1'b1)) begin
      rd_out <= IDLE_PATTERN;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= apply_fault(lane, macro, int'(addr_in), memory[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

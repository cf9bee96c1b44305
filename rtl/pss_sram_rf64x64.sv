// Line buffer macro wrapper

module pss_sram_rf64x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_mode,
  input  logic        bist_re,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_we,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        mode_q;
  logic        bist_re_q;
  logic [5:0]  bist_raddr_q;
  logic        bist_we_q;
  logic [5:0]  bist_waddr_q;
  logic [63:0] bist_wdata_q;
  logic        macro_re;
  logic [5:0]  macro_raddr;
  logic        macro_we;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // Register every BIST input beside the macro, so the engine's paths end here whatever the distance
  always_ff @(posedge clk) begin
    mode_q       <= bist_mode;
    bist_re_q    <= bist_re;
    bist_raddr_q <= bist_raddr;
    bist_we_q    <= bist_we;
    bist_waddr_q <= bist_waddr;
    bist_wdata_q <= bist_wdata;
  end

  // Select macro inputs
  assign macro_re    = mode_q ? bist_re_q : re;
  assign macro_raddr = mode_q ? bist_raddr_q : raddr;
  assign macro_we    = mode_q ? bist_we_q : we;
  assign macro_waddr = mode_q ? bist_waddr_q : waddr;
  assign macro_wdata = mode_q ? bist_wdata_q : wdata;

  // Tie the write mask high, a mask bit of 1 writes its bit
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule

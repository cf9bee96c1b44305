// Boundary buffer macro wrapper

module pss_sram_sp256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        mode_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic [63:0] bist_wdata_q;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // Register every BIST input beside the macro, so the engine's paths end here whatever the distance
  always_ff @(posedge clk) begin
    mode_q       <= bist_mode;
    bist_ce_q    <= bist_ce;
    bist_we_q    <= bist_we;
    bist_addr_q  <= bist_addr;
    bist_wdata_q <= bist_wdata;
  end

  // Select macro inputs
  assign macro_ce    = mode_q ? bist_ce_q : ce;
  assign macro_we    = mode_q ? bist_we_q : we;
  assign macro_addr  = mode_q ? bist_addr_q : addr;
  assign macro_wdata = mode_q ? bist_wdata_q : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule

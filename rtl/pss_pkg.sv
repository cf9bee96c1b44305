// Stripe splitter package

package pss_pkg;

  // Beat and row sizes
  localparam int PIXEL_BITS     = 8;
  localparam int BEAT_PIXELS    = 16;
  localparam int BEAT_BITS      = PIXEL_BITS * BEAT_PIXELS;
  localparam int ROW_BEATS      = 64;
  localparam int BEAT_INDEX_BITS = 6;
  localparam int LANES          = 8;

  // Resampler width: the lane resamples a whole beat a cycle
  localparam int RESAMPLER_COLUMNS = 16;

  // Stripe settings
  localparam int FRAME_ROW_BITS = 16;
  localparam int PITCH_BITS     = 12;
  localparam int OFFSET_BITS    = 12;
  localparam int OVERLAP_BITS   = 4;
  localparam int OVERLAP_MAX    = 8;
  localparam int FRACTION_BITS  = 4;

  // Lane tag
  localparam int TAG_BEAT_LSB      = 0;
  localparam int TAG_FRAME_TOP     = 6;
  localparam int TAG_OVERLAP       = 7;
  localparam int TAG_OVERLAP_ROW   = 8;
  localparam int TAG_REPLAY        = 11;
  localparam int TAG_REPLAY_LAST   = 12;
  localparam int TAG_BITS          = 15;
  localparam int TAG_COMMON_BITS   = 7;

  // Boundary buffer
  localparam int BOUNDARY_MACROS = 8;
  localparam int BOUNDARY_ADDR_BITS = 8;
  localparam int LINE_ADDR_BITS = 6;
  localparam int LANE_MACROS = 10;

  // MBIST record: done, aborted, fail, address, bit
  localparam int RECORD_BITS = 17;
  localparam int RECORD_DONE = 16;
  localparam int RECORD_ABORTED = 15;
  localparam int RECORD_FAIL = 14;
  localparam int RECORD_ADDR_LSB = 6;
  localparam int RECORD_BIT_LSB = 0;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 9;
  localparam int TOP_SCAN_CHAINS  = 16;
  localparam int SCAN_CHAINS      = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // APB register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_FRAME   = 12'h010;
  localparam logic [11:0] REG_STRIPE  = 12'h014;
  localparam logic [11:0] REG_LANE0   = 12'h020;
  localparam logic [31:0] BLOCK_ID    = 32'h5053_0100;

  // TAP
  localparam int IR_BITS = 4;
  localparam logic [IR_BITS-1:0] IR_EXTEST       = 4'b0000;
  localparam logic [IR_BITS-1:0] IR_SAMPLE       = 4'b0001;
  localparam logic [IR_BITS-1:0] IR_IDCODE       = 4'b0010;
  localparam logic [IR_BITS-1:0] IR_MBIST_CMD    = 4'b1000;
  localparam logic [IR_BITS-1:0] IR_MBIST_RESULT = 4'b1001;
  localparam logic [IR_BITS-1:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1505_3001;

endpackage

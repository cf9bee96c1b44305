// MBIST March sequencer

module pss_lane_bist_sequencer #(
  parameter int ADDR_BITS    = 8,
  parameter int READ_LATENCY = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 stop,
  output logic                 op_read,
  output logic                 op_write,
  output logic [ADDR_BITS-1:0] op_address,
  output logic                 op_even,
  output logic                 op_odd,
  output logic                 expect_even,
  output logic                 expect_odd,
  output logic                 check,
  output logic                 result_last,
  output logic [ADDR_BITS-1:0] result_address
);

  // Operation codes: read, data value, last operation of the element
  localparam logic [2:0] OP_W0 = 3'b000;
  localparam logic [2:0] OP_W1 = 3'b010;
  localparam logic [2:0] OP_R0 = 3'b100;
  localparam logic [2:0] OP_R1 = 3'b110;
  localparam logic [2:0] LAST  = 3'b001;

  logic                                 active;
  logic                                 background;
  logic [2:0]                           element;
  logic [2:0]                           step;
  logic [ADDR_BITS-1:0]                 slot;
  logic [ADDR_BITS-1:0]                 address;
  logic [2:0]                           operation;
  logic                                 read;
  logic                                 value;
  logic                                 step_last;
  logic                                 descending;
  logic                                 slot_last;
  logic                                 march_last;
  logic                                 op_last;
  logic [READ_LATENCY-1:0]              read_line;
  logic [READ_LATENCY-2:0]              even_line;
  logic [READ_LATENCY-2:0]              odd_line;
  logic [READ_LATENCY:0]                last_line;
  logic [READ_LATENCY:0][ADDR_BITS-1:0] address_line;

  // Look up the operation of each March element
  always_comb begin
    unique case ({element, step})
      {3'd0, 3'd0}: operation = OP_W0 | LAST;
      {3'd1, 3'd0}: operation = OP_R0;
      {3'd1, 3'd1}: operation = OP_W1;
      {3'd1, 3'd2}: operation = OP_R1;
      {3'd1, 3'd3}: operation = OP_W0;
      {3'd1, 3'd4}: operation = OP_R0;
      {3'd1, 3'd5}: operation = OP_W1 | LAST;
      {3'd2, 3'd0}: operation = OP_R1;
      {3'd2, 3'd1}: operation = OP_W0;
      {3'd2, 3'd2}: operation = OP_W1 | LAST;
      {3'd3, 3'd0}: operation = OP_R1;
      {3'd3, 3'd1}: operation = OP_W0;
      {3'd3, 3'd2}: operation = OP_W1;
      {3'd3, 3'd3}: operation = OP_W0 | LAST;
      {3'd4, 3'd0}: operation = OP_R0;
      {3'd4, 3'd1}: operation = OP_W1;
      {3'd4, 3'd2}: operation = OP_W0 | LAST;
      default:      operation = OP_W0 | LAST;
    endcase
  end

  assign read      = operation[2];
  assign value     = operation[1];
  assign step_last = operation[0];

  // Count every sweep up and invert the count in descending elements, so no down counter is needed
  assign descending = element == 3'd2 || element == 3'd4;
  assign address    = slot ^ {ADDR_BITS{descending}};
  assign slot_last  = slot == '1;
  assign march_last = background && element == 3'd4 && slot_last && step_last;

  // Step through operations, addresses, elements and backgrounds
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      active     <= 1'b0;
      background <= 1'b0;
      element    <= 3'd0;
      step       <= 3'd0;
      slot       <= '0;
    end else if (start) begin
      active     <= 1'b1;
      background <= 1'b0;
      element    <= 3'd0;
      step       <= 3'd0;
      slot       <= '0;
    end else if (active && !step_last) begin
      step <= step + 3'd1;
    end else if (active) begin
      step <= 3'd0;
      slot <= slot + 1'b1;
      if (slot_last && element != 3'd4) begin
        element <= element + 3'd1;
      end
      if (slot_last && element == 3'd4) begin
        element    <= 3'd0;
        background <= 1'b1;
        active     <= !background;
      end
    end
  end

  // Register the operation for the macros
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      op_read  <= 1'b0;
      op_write <= 1'b0;
      op_last  <= 1'b0;
    end else begin
      op_read  <= active && read;
      op_write <= active && !read;
      op_last  <= active && march_last;
    end
  end

  // Form the data word as two bits, the even and odd columns of the checkerboard
  always_ff @(posedge clk) begin
    op_address <= address;
    op_even    <= value ^ (background && !address[0]);
    op_odd     <= value ^ (background && address[0]);
  end

  // Delay the expected word to meet the read data at the capture register, then the check and the address to meet the compare
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      read_line <= '0;
      last_line <= '0;
    end else begin
      read_line <= {read_line[READ_LATENCY-2:0], op_read};
      last_line <= {last_line[READ_LATENCY-1:0], op_last};
    end
  end

  always_ff @(posedge clk) begin
    even_line    <= {even_line[READ_LATENCY-3:0], op_even};
    odd_line     <= {odd_line[READ_LATENCY-3:0], op_odd};
    address_line <= {address_line[READ_LATENCY-1:0], op_address};
  end

  assign expect_even    = even_line[READ_LATENCY-2];
  assign expect_odd     = odd_line[READ_LATENCY-2];
  assign check          = read_line[READ_LATENCY-1];
  assign result_last    = last_line[READ_LATENCY];
  assign result_address = address_line[READ_LATENCY];

endmodule

// MBIST read checker

module pss_lane_bist_checker #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 abort,
  input  logic [63:0]          rdata,
  input  logic                 expect_even,
  input  logic                 expect_odd,
  input  logic                 check,
  input  logic                 result_last,
  input  logic [ADDR_BITS-1:0] result_address,
  output logic [16:0]          record
);

  logic [63:0] mismatch;
  logic        node_any   [1:127];
  logic [5:0]  node_index [1:127];
  logic        failing;
  logic [5:0]  lowest_bit;
  logic        failing_q;
  logic [5:0]  lowest_bit_q;
  logic        done;
  logic        aborted;
  logic        fail;
  logic [7:0]  fail_address;
  logic [5:0]  fail_bit;

  // Capture the difference from the expected word, so the fanout of the expected bits and the bit search fall in separate cycles
  always_ff @(posedge clk) begin
    mismatch <= rdata ^ {32{expect_odd, expect_even}};
  end

  // Find the lowest failing bit in a binary tree, leaves at nodes 64 to 127
  always_comb begin
    for (int node = 64; node < 128; node++) begin
      node_any[node]   = mismatch[node - 64];
      node_index[node] = 6'(node - 64);
    end
    for (int node = 63; node >= 1; node--) begin
      node_any[node]   = node_any[2 * node] || node_any[2 * node + 1];
      node_index[node] = node_any[2 * node] ? node_index[2 * node] : node_index[2 * node + 1];
    end
  end

  assign failing    = check && node_any[1];
  assign lowest_bit = node_index[1];

  // Register the compare
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      failing_q <= 1'b0;
    end else begin
      failing_q <= failing;
    end
  end

  always_ff @(posedge clk) begin
    lowest_bit_q <= lowest_bit;
  end

  // Keep the first failing read and the end of the test
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done         <= 1'b0;
      aborted      <= 1'b0;
      fail         <= 1'b0;
      fail_address <= 8'd0;
      fail_bit     <= 6'd0;
    end else if (abort) begin
      aborted <= !done;
    end else begin
      if (failing_q && !fail) begin
        fail         <= 1'b1;
        fail_address <= 8'(result_address);
        fail_bit     <= lowest_bit_q;
      end
      if (result_last) begin
        done <= 1'b1;
      end
    end
  end

  assign record = {done, aborted, fail, fail_address, fail_bit};

endmodule

// APB master

module pss_tb_apb
  import pss_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  // The synchronizer releases the APB domain within this many edges
  localparam int RELEASE_EDGES = 4;
  localparam int ACCESS_TIMEOUT = 64;

  int          released_edges;
  bit          checking;

  // One request at a time from the tests
  bit          request_write;
  bit          request_refused;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int          request_edges;
  int          requested;
  int          served;
  logic [31:0] response_data;
  bit          response_error;

  initial begin
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    released_edges = 0;
    checking = 0;
    requested = 0;
    served = 0;
  end

  // Check that apb_ready is low in reset and high out of it
  always @(posedge pclk) begin
    if (!presetn) begin
      released_edges = 0;
      if (checking && apb_ready !== 1'b0)
        fail("apb_ready high during APB reset");
    end else begin
      released_edges++;
      if (checking && released_edges > RELEASE_EDGES && apb_ready !== 1'b1)
        fail("apb_ready low out of APB reset");
    end
  end

  always @(negedge presetn) begin
    #0.01;
    if (checking && apb_ready !== 1'b0)
      fail("apb_ready stayed high after presetn fell");
  end

  // Run one transfer
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    request_write = write;
    request_refused = 0;
    request_address = address;
    request_data = data;
    requested++;
    wait (served == requested);
    read_data = response_data;
    error = response_error;
  endtask

  // Hold a write in its access phase during reset, and see it refused
  task automatic refused_access(input logic [11:0] address, input logic [31:0] data, input int edges);
    request_write = 1;
    request_refused = 1;
    request_address = address;
    request_data = data;
    request_edges = edges;
    requested++;
    wait (served == requested);
  endtask

  // Serve the requests on the bus, driving on the falling edge
  initial forever begin
    int waits;
    wait (requested != served);
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = request_write;
    apb_addr = request_address;
    apb_wdata = request_data;
    @(negedge pclk);
    apb_enable = 1;
    waits = 0;
    if (request_refused) begin
      repeat (request_edges) begin
        @(posedge pclk);
        if (apb_ready !== 1'b0)
          fail("apb_ready high for an access during APB reset");
      end
    end else begin
      forever begin
        @(posedge pclk);
        if (apb_ready === 1'b1)
          break;
        waits++;
        if (waits == ACCESS_TIMEOUT) begin
          fail($sformatf("APB access to 0x%03h got no apb_ready", request_address));
          break;
        end
      end
    end
    response_data = apb_rdata;
    response_error = apb_slverr;
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
    served++;
  end

endmodule

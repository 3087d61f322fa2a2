// Register ring crossing, core side

module rs_ring_bridge (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        ring_reset_core,
  input  wire        req,
  input  wire        req_write,
  input  wire [7:0]  req_addr,
  input  wire [15:0] req_wdata,
  output reg         ack,
  output reg  [1:0]  resp_status,
  output reg  [15:0] resp_rdata,
  output reg         acc_valid,
  output reg         acc_write,
  output reg  [7:0]  acc_addr,
  output reg  [15:0] acc_wdata,
  input  wire        acc_done,
  input  wire [1:0]  acc_status,
  input  wire [15:0] acc_rdata
);

  wire req_seen;
  wire idle;
  wire start;

  // Synchronize the request
  cell_sync u_req_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .data    (req),
    .sync    (req_seen)
  );

  assign idle = ~acc_valid & ~acc_done & ~ack;

  // Capture the request fields
  // The fields load whenever a request is seen and the bridge is idle, so only
  // acc_valid depends on ring_reset_core, which is asserted asynchronously.
  always @(posedge clk) begin
    if (idle & req_seen) begin
      acc_write <= req_write;
      acc_addr <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // Make one access
  assign start = idle & req_seen & ~ring_reset_core;

  always @(posedge clk) begin
    if (core_reset) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= start;
    end
  end

  // Hold the result until the request falls
  // ack has no reset. It falls once the request is seen low, which a ring
  // reset forces, and a core reset leaves it alone so that an answer already
  // given is not given twice.
  always @(posedge clk) begin
    if (acc_done) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (acc_done) begin
      resp_status <= acc_status;
      resp_rdata <= acc_rdata;
    end
  end

endmodule

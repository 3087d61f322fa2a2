// Register ring node

module rs_ring_node (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [15:0] ring_out_data,
  output reg         req,
  output reg         req_write,
  output reg  [7:0]  req_addr,
  output reg  [15:0] req_wdata,
  input  wire        ack,
  input  wire [1:0]  resp_status,
  input  wire [15:0] resp_rdata
);

  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_READ = 2'd2;
  localparam [1:0] KIND_RESPONSE = 2'd3;
  localparam [1:0] STATUS_BUSY = 2'd2;

  reg        previous_valid;
  reg        previous_header;
  reg        take_pending;
  reg        holding;
  reg        answered;
  reg        send_data;
  reg        lagged;
  reg  [1:0] answer_status;
  reg [15:0] answer_data;
  reg        first_delay_valid;
  reg [15:0] first_delay_data;
  reg        second_delay_valid;
  reg [15:0] second_delay_data;
  reg [15:0] forward_data;

  wire       ack_seen;
  wire [1:0] in_kind;
  wire [3:0] in_hop;
  wire       header_word;
  wire       data_word;
  wire       request;
  wire       for_node;
  wire       take;
  wire       busy;
  wire       forward_valid;
  wire       answer;
  wire       send_header;
  wire       catch_up;

  // Synchronize the acknowledge
  cell_sync u_ack_sync (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .data    (ack),
    .sync    (ack_seen)
  );

  // Frame the input
  // The framing registers keep running through a ring reset, so that the
  // second word of a message whose header came in reset is not read as a header.
  always @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
    previous_header <= header_word & ~ring_reset;
  end

  assign in_kind = ring_in_data[15:14];
  assign in_hop = ring_in_data[13:10];
  assign header_word = ring_in_valid & ~previous_valid;
  assign data_word = ring_in_valid & previous_valid & previous_header;
  assign request = (in_kind == KIND_WRITE) | (in_kind == KIND_READ);
  assign for_node = header_word & request & (in_hop == 4'd0);
  assign take = for_node & ~holding & ~ring_reset;
  assign busy = for_node & holding;

  // Forward every word that the node does not take
  assign forward_valid = ~ring_reset & ((header_word & ~take) | (data_word & ~take_pending));

  always @(*) begin
    forward_data = ring_in_data;
    if (header_word & request & (in_hop != 4'd0)) begin
      forward_data[13:10] = in_hop - 4'd1;
    end
    if (busy) begin
      forward_data = {KIND_RESPONSE, 4'd0, STATUS_BUSY, ring_in_data[7:0]};
    end
  end

  // Hold the taken request
  always @(posedge ring_clk) begin
    if (take) begin
      req_write <= (in_kind == KIND_WRITE);
      req_addr <= ring_in_data[7:0];
    end
    if (take_pending) begin
      req_wdata <= ring_in_data;
    end
  end

  // Handshake with the core domain
  assign answer = req & ack_seen;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      take_pending <= 1'b0;
      holding <= 1'b0;
      req <= 1'b0;
      answered <= 1'b0;
    end else begin
      take_pending <= take;
      if (take) begin
        holding <= 1'b1;
      end else if ((take_pending & ~ring_in_valid) | send_header) begin
        holding <= 1'b0;
      end
      if (answer) begin
        req <= 1'b0;
      end else if (holding & ~take_pending & ~answered & ~ack_seen) begin
        req <= 1'b1;
      end
      if (answer) begin
        answered <= 1'b1;
      end else if (send_header) begin
        answered <= 1'b0;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (answer) begin
      answer_status <= resp_status;
      answer_data <= resp_rdata;
    end
  end

  // Send the response in a gap
  // A message that arrives while the response goes out is delayed by two
  // cycles, and the node returns to one cycle of latency once the ring is idle.
  assign send_header = answered & ~lagged & ~ring_out_valid & ~forward_valid;
  assign catch_up = lagged & ~ring_out_valid & ~first_delay_valid & ~second_delay_valid;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      send_data <= 1'b0;
      lagged <= 1'b0;
    end else begin
      send_data <= send_header;
      if (send_header) begin
        lagged <= 1'b1;
      end else if (catch_up) begin
        lagged <= 1'b0;
      end
    end
  end

  always @(posedge ring_clk) begin
    first_delay_valid <= forward_valid;
    first_delay_data <= forward_data;
    second_delay_valid <= first_delay_valid;
    second_delay_data <= first_delay_data;
  end

  // Output register
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else if (send_header) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {KIND_RESPONSE, 4'd0, answer_status, req_addr};
    end else if (send_data) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer_data;
    end else if (lagged & ~catch_up) begin
      ring_out_valid <= second_delay_valid;
      ring_out_data <= second_delay_data;
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_data <= forward_data;
    end
  end

endmodule

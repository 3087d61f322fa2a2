// Line scoreboard

module rs_scoreboard (
  input  wire          clk,
  input  wire          reset,
  input  wire          north_query_valid,
  output reg           north_query_ready,
  input  wire [5:0]    north_query_tag,
  input  wire [4:0]    north_query_line,
  output reg           north_grant_valid,
  output reg  [5:0]    north_grant_tag,
  output reg  [4:0]    north_grant_line,
  input  wire [63:0]   tag_reading,
  input  wire          pending_read_valid,
  input  wire [5:0]    pending_read_tag,
  output wire          share_request,
  output wire [5:0]    share_tag,
  input  wire [31:0]   shared_lines,
  output wire [5:0]    new_tag,
  output wire [4:0]    new_line,
  input  wire          new_present,
  input  wire          pop,
  input  wire [5:0]    pop_tag,
  input  wire [4:0]    pop_line,
  input  wire          cancel_valid,
  input  wire [5:0]    cancel_tag
);

  reg  [7:0]  valid;
  reg  [7:0]  grantable;
  reg  [47:0] query_tag;
  reg  [39:0] query_line;
  wire        take;
  wire [7:0]  slot_grant;
  reg  [7:0]  released;
  wire [7:0]  candidates;
  wire [7:0]  pick;
  wire [7:0]  valid_next;
  reg  [5:0]  pick_tag;
  reg  [4:0]  pick_line;
  integer     i;

  // Store an accepted query in a free entry
  rs_lowest_one #(
    .WIDTH (8)
  ) u_free_pick (
    .request (~valid),
    .grant   (slot_grant)
  );

  assign take = north_query_valid & north_query_ready;

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (take & slot_grant[i]) begin
        query_tag[6*i +: 6] <= north_query_tag;
        query_line[5*i +: 5] <= north_query_line;
      end
    end
  end

  // New query, checked in the cycle after it is taken
  reg        new_valid;
  reg [7:0]  new_entry;
  reg [5:0]  new_query_tag;
  reg [4:0]  new_query_line;
  reg [31:0] new_line_select;
  reg        new_reading;
  wire       new_grant;

  always @(posedge clk) begin
    if (reset) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= take;
    end
  end

  // Look up the tag's read state as the query is taken
  // A read still in the command buffer counts as being read. A read cancelled
  // in that cycle does not, so that its query is granted at once.
  // Lines of a read still in the buffer are those of the tag's last read, so
  // they are not looked at.
  reg new_pending;

  always @(posedge clk) begin
    new_reading <= (tag_reading[north_query_tag] | (pending_read_valid & (pending_read_tag == north_query_tag))) & ~(cancel_valid & (cancel_tag == north_query_tag));
    new_pending <= pending_read_valid & (pending_read_tag == north_query_tag);
  end

  always @(posedge clk) begin
    new_entry <= slot_grant;
    new_query_tag <= north_query_tag;
    new_query_line <= north_query_line;
    for (i = 0; i < 32; i = i + 1) begin
      new_line_select[i] <= north_query_line == i[4:0];
    end
  end

  assign new_tag = new_query_tag;
  assign new_line = new_query_line;

  // Granted at once if the tag is not being read
  assign share_request = new_valid & new_reading;
  assign share_tag = new_query_tag;

  assign new_grant = new_valid & ~new_reading;

  // Check the borrowed line look-up in the next cycle
  // The look-up, the line test and the present and pending terms are
  // registered as they stand in the look-up cycle and applied one edge later,
  // so that the 64-way line select ends at a register and not at grantable.
  // An entry released in the look-up cycle can be picked in the check cycle,
  // and the pick then clears the late mark.
  reg        check_valid;
  reg [7:0]  check_entry;
  reg [31:0] check_lines;
  reg        check_open;
  wire       check_grant;

  always @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= share_request;
    end
  end

  always @(posedge clk) begin
    check_entry <= new_entry;
    check_lines <= shared_lines & new_line_select;
    check_open <= ~new_present & ~new_pending;
  end

  assign check_grant = check_valid & check_open & (|check_lines);

  // Register the pop and the cancel
  // Both release one cycle late, so that north_rd_ready and the command decode
  // stay off grantable. An entry stays valid until it is picked, so the late
  // release still finds it. An entry written at the edge that ends the pop or
  // cancel is released too, which is right because its line has left or its
  // read is gone. A query of a later read of the tag comes after that edge.
  reg        left_valid;
  reg [5:0]  left_tag;
  reg [4:0]  left_line;
  reg        cancelled_valid;
  reg [5:0]  cancelled_tag;

  always @(posedge clk) begin
    if (reset) begin
      left_valid <= 1'b0;
      cancelled_valid <= 1'b0;
    end else begin
      left_valid <= pop;
      cancelled_valid <= cancel_valid;
    end
  end

  always @(posedge clk) begin
    left_tag <= pop_tag;
    left_line <= pop_line;
    cancelled_tag <= cancel_tag;
  end

  // Release entries whose line left or whose read was cancelled
  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      released[i] = valid[i] & ((left_valid & (query_tag[6*i +: 6] == left_tag) & (query_line[5*i +: 5] == left_line)) | (cancelled_valid & (query_tag[6*i +: 6] == cancelled_tag)));
    end
  end

  // Grant one entry a cycle
  // Entries are marked grantable first and granted from the marks in a later
  // cycle, so that the look-ups stay off the grant registers.
  assign candidates = valid & grantable;

  rs_lowest_one #(
    .WIDTH (8)
  ) u_grant_pick (
    .request (candidates),
    .grant   (pick)
  );

  always @* begin
    pick_tag = 6'd0;
    pick_line = 5'd0;
    for (i = 0; i < 8; i = i + 1) begin
      pick_tag = pick_tag | (query_tag[6*i +: 6] & {6{pick[i]}});
      pick_line = pick_line | (query_line[5*i +: 5] & {5{pick[i]}});
    end
  end

  assign valid_next = (valid & ~pick) | (take ? slot_grant : 8'd0);

  always @(posedge clk) begin
    if (reset) begin
      valid <= 8'd0;
      grantable <= 8'd0;
      north_query_ready <= 1'b0;
      north_grant_valid <= 1'b0;
    end else begin
      valid <= valid_next;
      grantable <= (grantable | released | (new_grant ? new_entry : 8'd0) | (check_grant ? check_entry : 8'd0)) & valid & ~pick;
      north_query_ready <= ~(&valid_next);
      north_grant_valid <= |candidates;
    end
  end

  always @(posedge clk) begin
    north_grant_tag <= pick_tag;
    north_grant_line <= pick_line;
  end

endmodule

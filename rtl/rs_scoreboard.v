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
  reg        new_taken;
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
  // in that cycle does not, because its release does not reach an entry
  // written at the same edge.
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

  // Granted at once if the tag is not being read or the line has already left
  assign share_request = new_valid & new_reading;
  assign share_tag = new_query_tag;

  always @* begin
    new_taken = |(shared_lines & new_line_select);
  end

  assign new_grant = new_valid & (~new_reading | (new_taken & ~new_present & ~new_pending));

  // Release entries whose line leaves now or whose read is cancelled
  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      released[i] = valid[i] & ((pop & (query_tag[6*i +: 6] == pop_tag) & (query_line[5*i +: 5] == pop_line)) | (cancel_valid & (query_tag[6*i +: 6] == cancel_tag)));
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
      grantable <= (grantable | released | (new_grant ? new_entry : 8'd0)) & valid & ~pick;
      north_query_ready <= ~(&valid_next);
      north_grant_valid <= |candidates;
    end
  end

  always @(posedge clk) begin
    north_grant_tag <= pick_tag;
    north_grant_line <= pick_line;
  end

endmodule

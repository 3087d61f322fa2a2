// Completion arbitration

module rs_done (
  input  wire        clk,
  input  wire        reset,
  input  wire        refuse_valid,
  input  wire [5:0]  refuse_tag,
  input  wire [1:0]  refuse_status,
  input  wire        write_done_valid,
  input  wire [5:0]  write_done_tag,
  input  wire        read_done_valid,
  input  wire [5:0]  read_done_tag,
  input  wire        cancel_done_valid,
  input  wire [5:0]  cancel_done_tag,
  output reg         north_done_valid,
  output reg  [5:0]  north_done_tag,
  output reg  [1:0]  north_done_status,
  output wire [63:0] pending
);

  reg         immediate_valid;
  reg  [5:0]  immediate_tag;
  reg  [1:0]  immediate_status;
  reg  [63:0] flag;
  reg  [63:0] cancelled;
  reg  [63:0] set_done;
  reg  [63:0] set_cancelled;
  wire [63:0] output_tag;
  wire [5:0]  flag_tag;
  reg  [63:0] flag_grant;
  wire        take_flag;
  integer     i;

  // Immediate completions
  // Refusals and empty cancels arrive at most one a cycle and always win the
  // output, so one register is enough to hold them.
  always @(posedge clk) begin
    if (reset) begin
      immediate_valid <= 1'b0;
    end else begin
      immediate_valid <= refuse_valid;
    end
  end

  always @(posedge clk) begin
    immediate_tag <= refuse_tag;
    immediate_status <= refuse_status;
  end

  // Decode the finished commands
  wire [63:0] write_select;
  wire [63:0] read_select;
  wire [63:0] cancel_select;

  rs_one_hot u_write_decode (
    .enable (write_done_valid),
    .index  (write_done_tag),
    .select (write_select)
  );

  rs_one_hot u_read_decode (
    .enable (read_done_valid),
    .index  (read_done_tag),
    .select (read_select)
  );

  rs_one_hot u_cancel_decode (
    .enable (cancel_done_valid),
    .index  (cancel_done_tag),
    .select (cancel_select)
  );

  always @* begin
    set_done = write_select | read_select | cancel_select;
    set_cancelled = cancel_select;
  end

  // Pick one waiting tag: the lowest group of eight, then the lowest in it
  reg  [7:0] group_any;
  wire [7:0] group_grant;
  reg  [7:0] group_flags;
  wire [7:0] member_grant;
  reg  [2:0] group_index;
  reg  [2:0] member_index;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      group_any[i] = |flag[8*i +: 8];
    end
  end

  rs_lowest_one #(
    .WIDTH (8)
  ) u_group_pick (
    .request (group_any),
    .grant   (group_grant)
  );

  always @* begin
    group_flags = 8'd0;
    group_index = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      group_flags = group_flags | (flag[8*i +: 8] & {8{group_grant[i]}});
      group_index = group_index | (group_grant[i] ? i[2:0] : 3'd0);
    end
  end

  rs_lowest_one #(
    .WIDTH (8)
  ) u_member_pick (
    .request (group_flags),
    .grant   (member_grant)
  );

  always @* begin
    member_index = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      member_index = member_index | (member_grant[i] ? i[2:0] : 3'd0);
    end
    for (i = 0; i < 64; i = i + 1) begin
      flag_grant[i] = group_grant[i/8] & member_grant[i%8];
    end
  end

  assign flag_tag = {group_index, member_index};

  assign take_flag = ~immediate_valid & (|flag);

  // Per-tag flags
  always @(posedge clk) begin
    if (reset) begin
      flag <= 64'd0;
    end else begin
      flag <= (flag & ~(take_flag ? flag_grant : 64'd0)) | set_done;
    end
  end

  always @(posedge clk) begin
    cancelled <= (cancelled & ~set_done) | set_cancelled;
  end

  // Output register
  always @(posedge clk) begin
    if (reset) begin
      north_done_valid <= 1'b0;
    end else begin
      north_done_valid <= immediate_valid | take_flag;
    end
  end

  always @(posedge clk) begin
    if (immediate_valid) begin
      north_done_tag <= immediate_tag;
      north_done_status <= immediate_status;
    end else begin
      north_done_tag <= flag_tag;
      north_done_status <= {1'b0, |(cancelled & flag_grant)};
    end
  end

  // Tags whose completion has not yet been seen at the port
  rs_one_hot u_output_decode (
    .enable (north_done_valid & ~north_done_status[1]),
    .index  (north_done_tag),
    .select (output_tag)
  );

  assign pending = flag | output_tag;

endmodule

// Write beats and south output credits

module rs_write_sequencer #(
  parameter SLOTS = 16
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         accept_valid,
  input  wire [1:0]   accept_kind,
  input  wire [5:0]   accept_tag,
  input  wire [3:0]   accept_slot,
  input  wire [3:0]   accept_generation,
  input  wire [SLOTS-1:0] slot_held,
  input  wire [159:0] encode_coef,
  input  wire         north_wr_valid,
  input  wire         array_request,
  output reg          north_wr_ready,
  input  wire         south_out_credit,
  output reg          south_link_ready,
  output wire         store_request,
  output wire [7:0]   store_request_rows,
  output reg  [63:0]  store_select,
  input  wire [31:0]  store_page,
  input  wire [59:0]  store_nodes,
  input  wire         request_alone_want,
  output wire         request_alone_grant,
  output reg          step_valid,
  output reg          step_pass,
  output reg          step_parity,
  output reg          step_wait,
  output reg          row_release,
  output reg  [4:0]   step_line,
  output reg  [5:0]   step_tag,
  output reg  [3:0]   step_slot,
  output reg  [7:0]   step_coef0,
  output reg  [7:0]   step_coef1,
  output reg  [3:0]   head_generation,
  output reg  [31:0]  head_page,
  output reg  [59:0]  head_nodes
);

  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [31:0] LAST_INDEX = SLOTS - 1;
  localparam [4:0] LAST_ENTRY = LAST_INDEX[4:0];

  // Writes in command order
  reg  [4:0]        queue_read;
  reg  [4:0]        queue_write;
  reg  [5:0]        queue_count;
  reg  [14*SLOTS-1:0] queue;
  wire [13:0]       queue_head;
  wire              push;
  wire              load;
  wire              advance;
  reg               next_valid;
  reg  [13:0]       next_write;
  integer           i;

  assign push = accept_valid & (accept_kind == KIND_WRITE);

  always @(posedge clk) begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      if (push & (queue_write == i[4:0])) begin
        queue[14*i +: 14] <= {accept_tag, accept_slot, accept_generation};
      end
    end
  end

  assign queue_head = queue[14*queue_read +: 14];

  always @(posedge clk) begin
    if (reset) begin
      queue_read <= 5'd0;
      queue_write <= 5'd0;
      queue_count <= 6'd0;
    end else begin
      if (advance) begin
        queue_read <= (queue_read == LAST_ENTRY) ? 5'd0 : queue_read + 5'd1;
      end
      if (push) begin
        queue_write <= (queue_write == LAST_ENTRY) ? 5'd0 : queue_write + 5'd1;
      end
      queue_count <= queue_count + {5'd0, push} - {5'd0, advance};
    end
  end

  // Next write, held in a register so that the tag store is addressed from a flop
  assign advance = (~next_valid | load) & (queue_count != 6'd0);

  always @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (advance) begin
      next_valid <= 1'b1;
    end else if (load) begin
      next_valid <= 1'b0;
    end
  end

  // The next write's tag is also held one-hot, in store_select, as the tag
  // store's row select
  wire [63:0]       queue_head_select;

  rs_one_hot u_head_decode (
    .enable (1'b1),
    .index  (queue_head[13:8]),
    .select (queue_head_select)
  );

  always @(posedge clk) begin
    if (advance) begin
      next_write <= queue_head;
      store_select <= queue_head_select;
    end
  end

  // Head write, loaded through the tag store port
  reg        head_valid;
  reg  [5:0] head_tag;
  reg  [3:0] head_slot;
  reg  [4:0] line;
  wire       accept;
  wire       last_line;

  // Load from its own register
  // load_register holds ~head_valid & next_valid for this cycle, computed
  // from their next values, so that the tag store's port select starts at a
  // flop. The routed engine missed setup by 100 ps through the AND and its
  // fanout to the store's read select.
  reg  load_register;
  wire head_valid_next;
  wire next_valid_next;

  assign load = load_register;
  assign head_valid_next = load | (head_valid & ~(accept & last_line));
  assign next_valid_next = advance | (next_valid & ~load);

  always @(posedge clk) begin
    if (reset) begin
      load_register <= 1'b0;
    end else begin
      load_register <= ~head_valid_next & next_valid_next;
    end
  end
  assign store_request = load;

  // Copies of the load register for the tag store's row selects
  // Each copy drives the selects of eight rows, so that the store's read does
  // not start with the fanout of one flop to all 64 rows.
  genvar copy;
  generate
    for (copy = 0; copy < 8; copy = copy + 1) begin : g_request_copy
      rs_register_copy u_copy (
        .clk   (clk),
        .reset (reset),
        .d     (~head_valid_next & next_valid_next),
        .q     (store_request_rows[copy])
      );
    end
  endgenerate
  assign accept = north_wr_ready & north_wr_valid;
  assign last_line = line == 5'd31;

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (accept & last_line) begin
      head_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      line <= 5'd0;
    end else if (accept) begin
      line <= line + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      head_tag <= next_write[13:8];
      head_slot <= next_write[7:4];
      head_generation <= next_write[3:0];
      head_page <= store_page;
      head_nodes <= store_nodes;
    end
  end

  // Encode entry held by the head write's slot
  // The flag is registered from the slot table, with the select taken from the
  // write being loaded, so that it is ready in the first cycle of a page and
  // the ready decision starts at a flop.
  reg        head_held;
  wire [3:0] held_select;

  assign held_select = load ? next_write[7:4] : head_slot;

  always @(posedge clk) begin
    if (reset) begin
      head_held <= 1'b0;
    end else begin
      head_held <= slot_held[held_select];
    end
  end

  // South output credits
  // Credits for a beat are taken when ready is raised and given back in the
  // next cycle if no beat came. Requests sent alone take theirs first, from
  // the registered count. The decisions read only the registered flags of
  // one to four credits, and the next count and flags are found by
  // selection from compares of the registered count, with no wide add ahead
  // of a compare.
  reg  [15:0] credits;
  reg  [4:1]  credits_at_least;
  reg  [3:1]  base_at_least;
  reg  [1:0]  gap;
  reg         credit_seen;
  reg         ready_split;
  reg         flush_pending;
  reg         row_owed;
  wire        fragment7;
  wire        before_fragment7;
  wire        open_now;
  wire        yield;
  wire        ready_if_accept;
  wire        split_if_accept;
  wire        ready_if_idle;
  wire        split_if_idle;
  wire        enough_for_rows;
  wire        flush;
  wire        release_row;
  wire [1:0]  held_back;
  wire [1:0]  take_if_accept;
  wire [1:0]  take_if_idle;
  wire [1:0]  take_if_none;
  wire [3:0]  change_if_accept;
  wire [3:0]  change_if_none;
  wire [8:1]  credits_ge;
  wire [19:0] after_accept;
  wire [19:0] after_none;
  wire [1:0]  gap_idle;

  always @(posedge clk) begin
    if (reset) begin
      south_link_ready <= 1'b0;
      credit_seen <= 1'b0;
    end else begin
      south_link_ready <= 1'b1;
      credit_seen <= south_out_credit & south_link_ready;
    end
  end

  assign request_alone_grant = request_alone_want & credits_at_least[1];

  // Flags of the credits left after the returned credit and a request alone
  always @* begin
    case ({credit_seen, request_alone_grant})
      2'b10:   base_at_least = {credits_at_least[2:1], 1'b1};
      2'b01:   base_at_least = credits_at_least[4:2];
      default: base_at_least = credits_at_least[3:1];
    endcase
  end

  assign fragment7 = line[4:2] == 3'd7;
  assign before_fragment7 = line == 5'd27;
  assign open_now = head_valid & ~load & head_held;

  // Hold a beat back for a waiting survivor once a page, early in the page
  // Later in the page the fragment-7 gaps are near, and the survivor takes one
  // of them instead of a write cycle. The flag also covers the beat already
  // taken in the cycle of the request, which still has the array.
  reg yielded;

  assign yield = array_request & ~yielded & (line < 5'd10);

  always @(posedge clk) begin
    if (reset | load) begin
      yielded <= 1'b0;
    end else if (yield) begin
      yielded <= 1'b1;
    end
  end

  // After an accepted beat: the next line of the page, unless the beat was in
  // fragment 7. A fragment-7 line is taken with three credits when they are in
  // hand, and otherwise with one, for its data beat alone.
  assign ready_if_accept = open_now & ~yield & ~fragment7 & base_at_least[1];
  assign split_if_accept = before_fragment7 & ~base_at_least[3];
  assign take_if_accept = ~ready_if_accept ? 2'd0 : (before_fragment7 & base_at_least[3]) ? 2'd3 : 2'd1;

  // Without a beat: the same line, with the held credits given back
  assign held_back = ~north_wr_ready ? 2'd0 : (fragment7 & ~ready_split) ? 2'd3 : 2'd1;
  assign enough_for_rows = north_wr_ready ? (~ready_split | base_at_least[2]) : base_at_least[3];
  assign gap_idle = (gap == 2'd0) ? 2'd0 : gap - 2'd1;
  assign ready_if_idle = open_now & ~yield & (gap_idle == 2'd0) & ~flush_pending & ~row_owed
                       & (north_wr_ready | base_at_least[1]);
  assign split_if_idle = fragment7 & ~enough_for_rows;
  assign take_if_idle = ~ready_if_idle ? 2'd0 : (fragment7 & enough_for_rows) ? 2'd3 : 2'd1;

  // Send the parity rows of a line taken alone
  // The flush step reads the stripe word with both coefficients 0 and loads
  // row 0 into the slices' south output. Row 1 follows a cycle later from the
  // hold register and, without a credit for it, stays in the output register
  // until row_release, so no other south-bound step may issue until then.
  assign flush = flush_pending & base_at_least[1];
  assign release_row = row_owed & (gap == 2'd0) & base_at_least[1];

  assign take_if_none = flush ? {base_at_least[2], ~base_at_least[2]}
                      : release_row ? 2'd1
                      : take_if_idle;

  // Count the credits with a beat taken and without one
  // north_wr_valid comes late, so it only picks between the two counts.
  assign change_if_accept = {3'd0, credit_seen} - {3'd0, request_alone_grant} - {2'd0, take_if_accept};
  assign change_if_none = {3'd0, credit_seen} + {2'd0, held_back} - {3'd0, request_alone_grant}
                        - {2'd0, take_if_none};

  // Compare the registered count with one to eight
  genvar level;
  generate
    for (level = 1; level <= 8; level = level + 1) begin : g_credits_ge
      assign credits_ge[level] = credits >= level;
    end
  endgenerate

  // Count and flags after a change of -4 to +4
  // Bit j of the extended flags is set when the count is at least j - 3.
  function automatic [19:0] count_after(input [15:0] count, input [11:0] count_ge, input [3:0] change);
    integer step;
    integer flag;
    begin
      count_after = {count, count_ge[7:4]};
      for (step = 0; step < 9; step = step + 1) begin
        if (change == step[3:0] - 4'd4) begin
          count_after[19:4] = count + step[15:0] - 16'd4;
          for (flag = 1; flag <= 4; flag = flag + 1) begin
            count_after[flag - 1] = count_ge[flag + 7 - step];
          end
        end
      end
    end
  endfunction

  assign after_accept = count_after(credits, {credits_ge, 4'b1111}, change_if_accept);
  assign after_none = count_after(credits, {credits_ge, 4'b1111}, change_if_none);

  always @(posedge clk) begin
    if (reset) begin
      credits <= 16'd0;
      credits_at_least <= 4'd0;
    end else if (accept) begin
      credits <= after_accept[19:4];
      credits_at_least <= after_accept[3:0];
    end else begin
      credits <= after_none[19:4];
      credits_at_least <= after_none[3:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      gap <= 2'd0;
      north_wr_ready <= 1'b0;
      ready_split <= 1'b0;
    end else if (accept) begin
      gap <= fragment7 ? 2'd2 : 2'd0;
      north_wr_ready <= ready_if_accept;
      ready_split <= ready_if_accept & split_if_accept;
    end else begin
      gap <= flush ? 2'd2 : gap_idle;
      north_wr_ready <= ready_if_idle;
      ready_split <= ready_if_idle & split_if_idle;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      row_owed <= 1'b0;
    end else begin
      flush_pending <= (flush_pending & ~flush) | (accept & ready_split);
      row_owed <= (row_owed & ~release_row) | (flush & ~base_at_least[2]);
    end
  end

  // Write step, issued in the cycle after the beat is taken
  reg [7:0] coef0;
  reg [7:0] coef1;

  always @* begin
    coef0 = 8'd0;
    coef1 = 8'd0;
    for (i = 0; i < 8; i = i + 1) begin
      coef0 = coef0 | (encode_coef[8*i +: 8] & {8{line[4:2] == i[2:0]}});
      coef1 = coef1 | (encode_coef[80+8*i +: 8] & {8{line[4:2] == i[2:0]}});
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_pass <= 1'b0;
      step_parity <= 1'b0;
      step_wait <= 1'b0;
      row_release <= 1'b0;
    end else begin
      step_valid <= accept | flush;
      step_pass <= accept;
      step_parity <= (accept & fragment7 & ~ready_split) | flush;
      step_wait <= flush & ~base_at_least[2];
      row_release <= release_row;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      step_line <= line;
      step_tag <= head_tag;
      step_slot <= head_slot;
    end
  end

  // Flush with both coefficients 0, so that the stripe word passes unchanged
  always @(posedge clk) begin
    if (accept | flush) begin
      step_coef0 <= coef0 & {8{accept}};
      step_coef1 <= coef1 & {8{accept}};
    end
  end

endmodule

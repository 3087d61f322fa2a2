// Read requests and the write-order barrier

module rs_request_queue #(
  parameter SLOTS = 16
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               test_mode,
  input  wire               accept_valid,
  input  wire [1:0]         accept_kind,
  input  wire [5:0]         accept_tag,
  input  wire [3:0]         accept_slot,
  input  wire [3:0]         accept_generation,
  output reg  [1:0]         order_room,
  input  wire               write_done,
  input  wire [63:0]        tag_healthy,
  input  wire [255:0]       tag_generation,
  input  wire [SLOTS-1:0]   slot_degraded,
  input  wire [SLOTS-1:0]   slot_ready,
  input  wire [SLOTS-1:0]   slot_aside,
  input  wire [4*SLOTS-1:0] slot_generation,
  input  wire [6*SLOTS-1:0] slot_tag,
  input  wire [4*SLOTS-1:0] slot_pattern,
  input  wire [39:0]        pattern_survivors,
  input  wire               cancel_valid,
  input  wire [5:0]         cancel_tag,
  output wire               aside_set_valid,
  output wire [3:0]         aside_set_slot,
  output wire               aside_clear_valid,
  output reg  [3:0]         aside_clear_slot,
  output reg  [63:0]        store_select,
  input  wire               store_grant,
  input  wire [31:0]        store_page,
  input  wire [59:0]        store_nodes,
  input  wire               emit,
  output wire               request_valid,
  output wire [63:0]        request_header
);

  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_READ = 2'd2;
  localparam [1:0] KIND_DEGRADED = 2'd3;

  reg  [5:0]       read_pointer;
  reg  [5:0]       write_pointer;
  reg  [6:0]       count;
  wire [6:0]       count_next;
  wire [767:0]     entries;
  reg  [11:0]      head;
  reg  [11:0]      stored_head;
  reg  [6:0]       stored_count;
  wire             refill;
  reg  [6:0]       writes_passed;

  reg              head_valid;
  wire [1:0]       head_kind;
  wire [5:0]       head_id;
  wire [3:0]       head_slot;
  wire [3:0]       head_generation;
  reg  [SLOTS-1:0] head_slot_select;
  wire             head_slot_known;
  wire             found_read;
  reg              found_live;
  reg              found_held;
  reg  [5:0]       found_tag;
  reg  [3:0]       found_pattern;
  reg              read_live;
  reg              degraded_live;
  reg              degraded_held;
  reg  [5:0]       head_slot_tag;
  reg  [3:0]       head_slot_pattern;
  wire             marker_pop;
  wire             stale_pop;
  wire             aside_pop;
  wire             load_pop;
  wire             pop;

  wire [SLOTS-1:0] aside_ready;
  wire [SLOTS-1:0] aside_grant;
  wire             aside_load;
  reg  [5:0]       aside_tag;
  reg  [3:0]       aside_generation;
  reg  [3:0]       aside_pattern;

  reg              load_valid;
  reg              load_degraded;
  reg  [5:0]       load_tag;
  reg  [3:0]       load_slot;
  reg  [3:0]       load_generation;
  reg  [9:0]       load_fragments;
  wire             load_free;
  wire             load_take;
  wire             load_move;
  reg              load_degraded_next;
  reg  [5:0]       load_tag_next;
  wire [63:0]      load_select_next;
  reg  [3:0]       load_slot_next;
  reg  [3:0]       load_generation_next;
  reg  [3:0]       load_pattern_next;
  reg  [9:0]       survivors_next;

  reg              send_valid;
  reg              send_degraded;
  reg  [5:0]       send_tag;
  reg  [3:0]       send_slot;
  reg  [3:0]       send_generation;
  reg  [9:0]       send_fragments;
  reg  [31:0]      send_page;
  reg  [59:0]      send_nodes;
  wire [9:0]       send_grant;
  wire [9:0]       send_left;
  wire             send_free;
  reg  [3:0]       send_fragment;
  reg  [5:0]       send_node;
  integer          i;

  // Order queue entries, one clock gate each
  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
      localparam [5:0] INDEX = entry;

      wire        entry_clk;
      reg  [11:0] stored;

      cell_clock_gate u_gate (
        .clk       (clk),
        .enable    (accept_valid & (write_pointer == INDEX)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= {accept_kind, (accept_kind == KIND_DEGRADED) ? {2'd0, accept_slot} : accept_tag, accept_generation};
      end

      assign entries[12*entry +: 12] = stored;
    end
  endgenerate

  always @* begin
    stored_head = 12'd0;
    for (i = 0; i < 64; i = i + 1) begin
      stored_head = stored_head | (entries[12*i +: 12] & {12{read_pointer == i[5:0]}});
    end
  end

  // Head register
  // The head is moved out of the entries one cycle before it is examined, so
  // the queue passes at most one command every two cycles. A read sends eight
  // requests, so this never limits the request rate.
  assign refill = ~head_valid & (stored_count != 7'd0);

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (refill) begin
      head <= stored_head;
    end
  end

  assign head_kind = head[11:10];
  assign head_id = head[9:4];
  assign head_slot = head[7:4];
  assign head_generation = head[3:0];

  // Look up the head's tag or slot
  assign found_read = tag_healthy[head_id] & (tag_generation[4*head_id +: 4] == head_generation);

  always @* begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      head_slot_select[i] = head_slot == i[3:0];
    end
  end

  assign head_slot_known = |head_slot_select;

  always @* begin
    found_live = 1'b0;
    found_held = 1'b0;
    found_tag = 6'd0;
    found_pattern = 4'd0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      found_live = found_live | (head_slot_select[i] & slot_degraded[i] & (slot_generation[4*i +: 4] == head_generation));
      found_held = found_held | (head_slot_select[i] & slot_ready[i]);
      found_tag = found_tag | (slot_tag[6*i +: 6] & {6{head_slot_select[i]}});
      found_pattern = found_pattern | (slot_pattern[4*i +: 4] & {4{head_slot_select[i]}});
    end
  end

  // Register the look-up, one cycle before the head is acted on
  // A cancel in the look-up cycle marks the head stale. A cancel in the
  // decision cycle is caught where the load register is written. A degraded
  // read whose entry becomes valid meanwhile is only set aside.
  reg checked;

  always @(posedge clk) begin
    if (reset | pop | refill) begin
      checked <= 1'b0;
    end else begin
      checked <= head_valid;
    end
  end

  always @(posedge clk) begin
    read_live <= found_read & ~(cancel_valid & (cancel_tag == head_id));
    degraded_live <= found_live & head_slot_known & ~(cancel_valid & (cancel_tag == found_tag));
    degraded_held <= found_held;
    head_slot_tag <= found_tag;
    head_slot_pattern <= found_pattern;
  end

  // Head decisions
  // A degraded read whose pattern is not yet valid leaves the queue and waits
  // in its slot, so that later reads are not held behind it. It has passed the
  // write barrier by then, so it needs no barrier of its own.
  assign marker_pop = checked & (head_kind == KIND_WRITE) & (writes_passed != 7'd0);
  assign stale_pop = checked & (((head_kind == KIND_READ) & ~read_live) | ((head_kind == KIND_DEGRADED) & ~degraded_live));
  assign aside_pop = checked & (head_kind == KIND_DEGRADED) & degraded_live & ~degraded_held;
  assign load_pop = checked & load_free & ~aside_load & (((head_kind == KIND_READ) & read_live) | ((head_kind == KIND_DEGRADED) & degraded_live & degraded_held));
  assign pop = marker_pop | stale_pop | aside_pop | load_pop;

  assign aside_set_valid = aside_pop;
  assign aside_set_slot = head_slot;

  // Pointers
  assign count_next = count + {6'd0, accept_valid} - {6'd0, pop};

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= 6'd0;
      write_pointer <= 6'd0;
      count <= 7'd0;
      stored_count <= 7'd0;
      order_room <= 2'b00;
    end else begin
      read_pointer <= read_pointer + {5'd0, refill};
      write_pointer <= write_pointer + {5'd0, accept_valid};
      stored_count <= stored_count + {6'd0, accept_valid} - {6'd0, refill};
      count <= count_next;
      order_room <= {count_next < 7'd63, count_next < 7'd64};
    end
  end

  // Writes finished but not yet passed at the head
  always @(posedge clk) begin
    if (reset) begin
      writes_passed <= 7'd0;
    end else begin
      writes_passed <= writes_passed + {6'd0, write_done} - {6'd0, marker_pop};
    end
  end

  // Degraded reads set aside, once their pattern is valid
  assign aside_ready = slot_aside & slot_ready;

  rs_lowest_one #(
    .WIDTH (SLOTS)
  ) u_aside_pick (
    .request (aside_ready),
    .grant   (aside_grant)
  );

  assign aside_load = load_free & (|aside_ready);

  always @* begin
    aside_clear_slot = 4'd0;
    aside_tag = 6'd0;
    aside_generation = 4'd0;
    aside_pattern = 4'd0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      aside_clear_slot = aside_clear_slot | (aside_grant[i] ? i[3:0] : 4'd0);
      aside_tag = aside_tag | (slot_tag[6*i +: 6] & {6{aside_grant[i]}});
      aside_generation = aside_generation | (slot_generation[4*i +: 4] & {4{aside_grant[i]}});
      aside_pattern = aside_pattern | (slot_pattern[4*i +: 4] & {4{aside_grant[i]}});
    end
  end

  assign aside_clear_valid = aside_load;

  // Load register
  assign load_take = aside_load | load_pop;
  assign load_move = load_valid & send_free & store_grant;
  assign load_free = ~load_valid | load_move;

  always @* begin
    if (aside_load) begin
      load_degraded_next = 1'b1;
      load_tag_next = aside_tag;
      load_slot_next = aside_clear_slot;
      load_generation_next = aside_generation;
      load_pattern_next = aside_pattern;
    end else begin
      load_degraded_next = head_kind == KIND_DEGRADED;
      load_tag_next = (head_kind == KIND_DEGRADED) ? head_slot_tag : head_id;
      load_slot_next = (head_kind == KIND_DEGRADED) ? head_slot : 4'd0;
      load_generation_next = head_generation;
      load_pattern_next = head_slot_pattern;
    end
  end

  always @* begin
    survivors_next = 10'd0;
    for (i = 0; i < 4; i = i + 1) begin
      survivors_next = survivors_next | (pattern_survivors[10*i +: 10] & {10{load_pattern_next[i]}});
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else if (load_take) begin
      load_valid <= ~(cancel_valid & (cancel_tag == load_tag_next));
    end else if (load_move | (cancel_valid & (cancel_tag == load_tag))) begin
      load_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_take) begin
      load_degraded <= load_degraded_next;
      load_tag <= load_tag_next;
      store_select <= load_select_next;
      load_slot <= load_slot_next;
      load_generation <= load_generation_next;
      load_fragments <= load_degraded_next ? survivors_next : 10'h0FF;
    end
  end

  // The load's tag is also held one-hot, in store_select, as the tag store's
  // row select
  rs_one_hot u_load_decode (
    .enable (1'b1),
    .index  (load_tag_next),
    .select (load_select_next)
  );

  // Request sender
  rs_lowest_one #(
    .WIDTH (10)
  ) u_fragment_pick (
    .request (send_fragments),
    .grant   (send_grant)
  );

  assign send_left = send_fragments & ~send_grant;
  assign send_free = ~send_valid | (emit & (send_left == 10'd0));

  always @(posedge clk) begin
    if (reset) begin
      send_valid <= 1'b0;
    end else if (load_move) begin
      send_valid <= (load_fragments != 10'd0) & ~(cancel_valid & (cancel_tag == load_tag));
    end else if ((emit & (send_left == 10'd0)) | (cancel_valid & (cancel_tag == send_tag))) begin
      send_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_move) begin
      send_degraded <= load_degraded;
      send_tag <= load_tag;
      send_slot <= load_slot;
      send_generation <= load_generation;
      send_fragments <= load_fragments;
      send_page <= store_page;
      send_nodes <= store_nodes;
    end else if (emit) begin
      send_fragments <= send_left;
    end
  end

  always @* begin
    send_fragment = 4'd0;
    send_node = 6'd0;
    for (i = 0; i < 10; i = i + 1) begin
      send_fragment = send_fragment | (send_grant[i] ? i[3:0] : 4'd0);
      send_node = send_node | (send_nodes[6*i +: 6] & {6{send_grant[i]}});
    end
  end

  assign request_valid = send_valid;
  assign request_header = {2'd2, send_node, send_fragment, send_tag, send_slot, send_degraded, send_generation, 2'd0, 3'd0, send_page};

endmodule

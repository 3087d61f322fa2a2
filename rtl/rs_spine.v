// Engine spine

module rs_spine #(
  parameter SLOTS = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  output wire [3:0]   slice_reset,
  input  wire         north_cmd_valid,
  output wire         north_cmd_ready,
  input  wire [95:0]  north_cmd_data,
  input  wire         north_wr_valid,
  output wire         north_wr_ready,
  output wire         north_rd_valid,
  input  wire         north_rd_ready,
  output wire [5:0]   north_rd_tag,
  output wire [4:0]   north_rd_line,
  input  wire         north_query_valid,
  output wire         north_query_ready,
  input  wire [5:0]   north_query_tag,
  input  wire [4:0]   north_query_line,
  output wire         north_grant_valid,
  output wire [5:0]   north_grant_tag,
  output wire [4:0]   north_grant_line,
  output wire         north_done_valid,
  output wire [5:0]   north_done_tag,
  output wire [1:0]   north_done_status,
  output wire         south_out_valid,
  output wire [3:0]   south_out_frag,
  output wire [1:0]   south_out_beat,
  output wire         south_out_header_valid,
  output wire [63:0]  south_out_header,
  input  wire         south_out_credit,
  input  wire         south_in_valid,
  input  wire [63:0]  south_in_header,
  output wire         south_in_credit,
  output wire         south_link_ready,
  input  wire         south_peer_ready,
  input  wire         ring_in_valid,
  input  wire [15:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [15:0]  ring_out_data,
  output wire         cmd_step,
  output wire         cmd_src,
  output wire [2:0]   cmd_entry,
  output wire [5:0]   cmd_addr,
  output wire         cmd_first,
  output wire [7:0]   cmd_coef0,
  output wire [7:0]   cmd_coef1,
  output wire [1:0]   cmd_north,
  output wire         cmd_south,
  output wire         cmd_pass_north,
  output wire [2:0]   cmd_pass_entry,
  output wire         cmd_pass_south
);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // verilator lint_off UNUSEDSIGNAL
  wire [4:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = {scan_en, scan_in};

  // Resets
  wire core_reset;
  wire core_hold;
  wire ring_reset;
  wire ring_reset_core;
  reg  reset_delay;
  reg  reset_register;
  wire reset;

  rs_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_reset      (core_reset),
    .core_hold       (core_hold),
    .ring_reset      (ring_reset),
    .ring_reset_core (ring_reset_core)
  );

  // Distribute the core reset through two registers
  // The reset is released two edges after core_reset, so the spine leaves
  // reset on the sixth edge after rst_n rises. The synchronizer output is
  // ORed in so that every register, the port registers included, is cleared
  // at the first edge after rst_n falls.
  always @(posedge clk) begin
    reset_delay <= core_reset;
    reset_register <= core_reset | reset_delay;
  end

  assign reset = reset_register | core_hold;

  // Release the slices one edge after the spine
  // A reply beat on the pins at the sixth edge is still in reset for the
  // spine, which qualifies it with south_link_ready, so the slices must not
  // write it into their buffers either.
  // Each slice has a register of its own, placed by its reset pin, so that
  // no reset wire crosses the north strip after the last register.
  rs_slice_reset u_slice_reset0 (
    .clk         (clk),
    .reset       (reset),
    .hold        (core_hold),
    .slice_reset (slice_reset[0])
  );

  rs_slice_reset u_slice_reset1 (
    .clk         (clk),
    .reset       (reset),
    .hold        (core_hold),
    .slice_reset (slice_reset[1])
  );

  rs_slice_reset u_slice_reset2 (
    .clk         (clk),
    .reset       (reset),
    .hold        (core_hold),
    .slice_reset (slice_reset[2])
  );

  rs_slice_reset u_slice_reset3 (
    .clk         (clk),
    .reset       (reset),
    .hold        (core_hold),
    .slice_reset (slice_reset[3])
  );

  // Port valids and readies
  // Each is cleared as soon as rst_n falls, through the synchronizer's
  // asynchronous clear, because the port registers themselves are reset only
  // at the next edge.
  wire north_cmd_ready_register;
  wire north_wr_ready_register;
  wire north_rd_valid_register;
  wire north_query_ready_register;
  wire north_grant_valid_register;
  wire north_done_valid_register;
  wire south_out_valid_register;
  wire south_out_header_valid_register;
  wire south_in_credit_register;
  wire south_link_ready_register;

  assign north_cmd_ready = north_cmd_ready_register & ~core_hold;
  assign north_wr_ready = north_wr_ready_register & ~core_hold;
  assign north_rd_valid = north_rd_valid_register & ~core_hold;
  assign north_query_ready = north_query_ready_register & ~core_hold;
  assign north_grant_valid = north_grant_valid_register & ~core_hold;
  assign north_done_valid = north_done_valid_register & ~core_hold;
  assign south_out_valid = south_out_valid_register & ~core_hold;
  assign south_out_header_valid = south_out_header_valid_register & ~core_hold;
  assign south_in_credit = south_in_credit_register & ~core_hold;
  assign south_link_ready = south_link_ready_register & ~core_hold;

  // Register ring
  wire        ring_req;
  wire        ring_req_write;
  wire [7:0]  ring_req_addr;
  wire [15:0] ring_req_wdata;
  wire        ring_ack;
  wire [1:0]  ring_resp_status;
  wire [15:0] ring_resp_rdata;
  wire        acc_valid;
  wire        acc_write;
  wire [7:0]  acc_addr;
  wire [15:0] acc_wdata;
  wire        acc_done;
  wire [1:0]  acc_status;
  wire [15:0] acc_rdata;

  // Clear the ring output as soon as ring_rst_n falls, as on the core ports
  wire ring_out_valid_register;

  assign ring_out_valid = ring_out_valid_register & ~ring_reset;

  rs_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_register),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (ring_ack),
    .resp_status    (ring_resp_status),
    .resp_rdata     (ring_resp_rdata)
  );

  rs_ring_bridge u_ring_bridge (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .req             (ring_req),
    .req_write       (ring_req_write),
    .req_addr        (ring_req_addr),
    .req_wdata       (ring_req_wdata),
    .ack             (ring_ack),
    .resp_status     (ring_resp_status),
    .resp_rdata      (ring_resp_rdata),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_status      (acc_status),
    .acc_rdata       (acc_rdata)
  );

  // Register file
  wire [4:0]   in_use;
  wire         drop_pulse;
  wire [4:0]   entry_valid;
  wire [799:0] coef;
  wire [49:0]  survivors;
  wire [39:0]  targets;
  wire [59:0]  node_map;

  rs_regfile u_regfile (
    .clk         (clk),
    .core_reset  (core_reset),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_status  (acc_status),
    .acc_rdata   (acc_rdata),
    .in_use      (in_use),
    .drop_pulse  (drop_pulse),
    .entry_valid (entry_valid),
    .coef        (coef),
    .survivors   (survivors),
    .targets     (targets),
    .node_map    (node_map)
  );

  // verilator lint_off UNUSEDSIGNAL
  wire [17:0] encode_pattern_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign encode_pattern_unused = {survivors[9:0], targets[7:0]};

  wire [39:0] pattern_survivors;
  wire [31:0] pattern_targets;
  wire [7:0]  pattern_north;

  rs_pattern_table u_pattern_table (
    .clk               (clk),
    .survivors         (survivors[49:10]),
    .targets           (targets[39:8]),
    .pattern_survivors (pattern_survivors),
    .pattern_targets   (pattern_targets),
    .pattern_north     (pattern_north)
  );

  // Nets between the units
  wire [63:0]        tag_active;
  wire [63:0]        tag_reading;
  wire [63:0]        tag_healthy;
  wire [255:0]       tag_generation;
  wire [2047:0]      tag_lines;
  wire [63:0]        done_pending;
  wire [SLOTS-1:0]   slot_free;
  wire [SLOTS-1:0]   slot_held;
  wire [SLOTS-1:0]   slot_degraded;
  wire [SLOTS-1:0]   slot_ready;
  wire [SLOTS-1:0]   slot_aside;
  wire [4*SLOTS-1:0] slot_generation;
  wire [6*SLOTS-1:0] slot_tag;
  wire [4*SLOTS-1:0] slot_pattern;
  wire [8*SLOTS-1:0] slot_targets;
  wire [2*SLOTS-1:0] slot_north;
  wire               slot_any_free;
  wire [SLOTS-1:0]   slot_next_grant;
  wire [3:0]         slot_next;
  wire [3:0]         slot_next_generation;
  wire [40*SLOTS-1:0] slot_missing;
  wire [4*SLOTS-1:0] slot_empty;

  wire        accept_valid;
  wire [1:0]  accept_kind;
  wire [5:0]  accept_tag;
  wire [3:0]  accept_slot;
  wire [1:0]  accept_pattern;
  wire [31:0] accept_page;
  wire [3:0]  accept_generation;
  wire [3:0]  accept_tag_generation;
  wire        refuse_valid;
  wire [5:0]  refuse_tag;
  wire [1:0]  refuse_status;
  wire        cancel_valid;
  wire [5:0]  cancel_tag;
  wire        cancel_slot_valid;
  wire [3:0]  cancel_slot;
  wire        cancel_done_valid;
  wire [5:0]  cancel_done_tag;
  wire [1:0]  order_room;
  wire        pending_read_valid;
  wire [5:0]  pending_read_tag;
  wire        command_taken;
  wire        array_request;
  wire [5:0]  cancel_held_tag;
  wire        cancel_held_present;

  wire [1:0]  north_room;
  wire        north_pop;
  wire        read_done_valid;
  wire [5:0]  read_done_tag;
  wire [5:0]  query_tag;
  wire [4:0]  query_line;
  wire        query_present;
  wire        share_request;
  wire [5:0]  share_tag;
  wire [31:0] shared_lines;

  wire        survivor_issue;
  wire [2:0]  survivor_entry;
  wire [5:0]  survivor_addr;
  wire        survivor_first;
  wire [7:0]  survivor_coef0;
  wire [7:0]  survivor_coef1;
  wire [1:0]  survivor_rows;
  wire [5:0]  survivor_tag;
  wire [4:0]  survivor_row0_line;
  wire [4:0]  survivor_row1_line;
  wire        pass_issue;
  wire [2:0]  pass_entry;
  wire [5:0]  pass_tag;
  wire [4:0]  pass_line;
  wire        take_valid;
  wire [5:0]  take_tag;
  wire [31:0] take_lines;
  wire        word_valid;
  wire [3:0]  word_slot;
  wire [1:0]  word_beat;
  wire [9:0]  word_fragment;
  wire        word_complete;

  wire        aside_set_valid;
  wire [3:0]  aside_set_slot;
  wire        aside_clear_valid;
  wire [3:0]  aside_clear_slot;
  wire [63:0] queue_store_select;
  wire        queue_store_grant;
  wire        write_store_request;
  wire [7:0]  write_store_request_rows;
  wire [63:0] write_store_select;
  wire [31:0] store_page;
  wire [59:0] store_nodes;
  wire        request_valid;
  wire [63:0] request_header;
  wire        request_alone_want;
  wire        request_alone_grant;
  wire        emit;

  wire        step_valid;
  wire        step_pass;
  wire        step_parity;
  wire        step_wait;
  wire        row_release;
  wire [4:0]  step_line;
  wire [5:0]  step_tag;
  wire [3:0]  step_slot;
  wire [7:0]  step_coef0;
  wire [7:0]  step_coef1;
  wire [3:0]  head_generation;
  wire [31:0] head_page;
  wire [59:0] head_nodes;
  wire        write_done_valid;
  wire [5:0]  write_done_tag;
  wire [3:0]  write_done_slot;

  // Commands
  rs_command #(
    .SLOTS (SLOTS)
  ) u_command (
    .clk               (clk),
    .reset             (reset),
    .north_cmd_valid   (north_cmd_valid),
    .north_cmd_data    (north_cmd_data),
    .north_cmd_ready   (north_cmd_ready_register),
    .command_taken     (command_taken),
    .tag_active        (tag_active),
    .tag_reading       (tag_reading),
    .tag_generation    (tag_generation),
    .done_pending      (done_pending),
    .slot_free         (slot_free),
    .slot_any_free     (slot_any_free),
    .slot_next_grant   (slot_next_grant),
    .slot_next         (slot_next),
    .slot_next_generation (slot_next_generation),
    .slot_degraded     (slot_degraded),
    .slot_tag          (slot_tag),
    .order_room        (order_room),
    .cancel_held_tag   (cancel_held_tag),
    .cancel_held_present (cancel_held_present),
    .accept_valid      (accept_valid),
    .accept_kind       (accept_kind),
    .accept_tag        (accept_tag),
    .accept_slot       (accept_slot),
    .accept_pattern    (accept_pattern),
    .accept_page       (accept_page),
    .accept_generation (accept_generation),
    .accept_tag_generation (accept_tag_generation),
    .refuse_valid      (refuse_valid),
    .refuse_tag        (refuse_tag),
    .refuse_status     (refuse_status),
    .cancel_valid      (cancel_valid),
    .cancel_tag        (cancel_tag),
    .cancel_slot_valid (cancel_slot_valid),
    .cancel_slot       (cancel_slot),
    .pending_read_valid (pending_read_valid),
    .pending_read_tag  (pending_read_tag),
    .cancel_done_valid (cancel_done_valid),
    .cancel_done_tag   (cancel_done_tag)
  );

  // Tables
  rs_tag_table u_tag_table (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .accept_valid     (accept_valid),
    .accept_tag       (accept_tag),
    .accept_kind      (accept_kind),
    .accept_generation (accept_tag_generation),
    .take_valid       (take_valid),
    .take_tag         (take_tag),
    .take_lines       (take_lines),
    .read_done_valid  (read_done_valid),
    .read_done_tag    (read_done_tag),
    .write_done_valid (write_done_valid),
    .write_done_tag   (write_done_tag),
    .cancel_valid     (cancel_valid),
    .cancel_tag       (cancel_tag),
    .active           (tag_active),
    .reading          (tag_reading),
    .healthy          (tag_healthy),
    .generation       (tag_generation),
    .lines            (tag_lines)
  );

  rs_tag_store u_tag_store (
    .clk           (clk),
    .test_mode     (test_mode),
    .node_map      (node_map),
    .command_taken (command_taken),
    .write_valid   (accept_valid),
    .write_tag     (accept_tag),
    .write_page    (accept_page),
    .first_request (write_store_request),
    .first_request_rows (write_store_request_rows),
    .first_select  (write_store_select),
    .second_select (queue_store_select),
    .second_grant  (queue_store_grant),
    .read_page     (store_page),
    .read_nodes    (store_nodes)
  );

  rs_slot_table #(
    .SLOTS (SLOTS)
  ) u_slot_table (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .entry_valid       (entry_valid),
    .pattern_survivors (pattern_survivors),
    .pattern_targets   (pattern_targets),
    .pattern_north     (pattern_north),
    .alloc_valid       (accept_valid),
    .alloc_slot        (accept_slot),
    .alloc_kind        (accept_kind),
    .alloc_tag         (accept_tag),
    .alloc_pattern     (accept_pattern),
    .word_valid        (word_valid),
    .word_slot         (word_slot),
    .word_beat         (word_beat),
    .word_fragment     (word_fragment),
    .word_complete     (word_complete),
    .write_done_valid  (write_done_valid),
    .write_done_slot   (write_done_slot),
    .cancel_valid      (cancel_slot_valid),
    .cancel_slot       (cancel_slot),
    .aside_set_valid   (aside_set_valid),
    .aside_set_slot    (aside_set_slot),
    .aside_clear_valid (aside_clear_valid),
    .aside_clear_slot  (aside_clear_slot),
    .free              (slot_free),
    .held              (slot_held),
    .any_free          (slot_any_free),
    .next_grant        (slot_next_grant),
    .next_slot         (slot_next),
    .next_generation   (slot_next_generation),
    .degraded          (slot_degraded),
    .ready             (slot_ready),
    .aside             (slot_aside),
    .generation        (slot_generation),
    .tag               (slot_tag),
    .pattern           (slot_pattern),
    .targets           (slot_targets),
    .north             (slot_north),
    .missing           (slot_missing),
    .empty             (slot_empty),
    .in_use            (in_use)
  );

  // Read requests
  rs_request_queue #(
    .SLOTS (SLOTS)
  ) u_request_queue (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .accept_valid       (accept_valid),
    .accept_kind        (accept_kind),
    .accept_tag         (accept_tag),
    .accept_slot        (accept_slot),
    .accept_generation  (accept_generation),
    .order_room         (order_room),
    .write_done         (write_done_valid),
    .tag_healthy        (tag_healthy),
    .tag_generation     (tag_generation),
    .slot_degraded      (slot_degraded),
    .slot_ready         (slot_ready),
    .slot_aside         (slot_aside),
    .slot_generation    (slot_generation),
    .slot_tag           (slot_tag),
    .slot_pattern       (slot_pattern),
    .pattern_survivors  (pattern_survivors),
    .cancel_valid       (cancel_valid),
    .cancel_tag         (cancel_tag),
    .aside_set_valid    (aside_set_valid),
    .aside_set_slot     (aside_set_slot),
    .aside_clear_valid  (aside_clear_valid),
    .aside_clear_slot   (aside_clear_slot),
    .store_select       (queue_store_select),
    .store_grant        (queue_store_grant),
    .store_page         (store_page),
    .store_nodes        (store_nodes),
    .emit               (emit),
    .request_valid      (request_valid),
    .request_header     (request_header)
  );

  // Replies
  rs_reply_parser #(
    .SLOTS (SLOTS)
  ) u_reply_parser (
    .clk               (clk),
    .reset             (reset),
    .south_in_valid    (south_in_valid),
    .south_in_header   (south_in_header),
    .link_ready        (south_link_ready_register),
    .peer_ready        (south_peer_ready),
    .south_in_credit   (south_in_credit_register),
    .drop_pulse        (drop_pulse),
    .array_busy        (step_valid),
    .array_request     (array_request),
    .north_room        (north_room),
    .tag_healthy       (tag_healthy),
    .tag_generation    (tag_generation),
    .tag_lines         (tag_lines),
    .cancel_valid      (cancel_valid),
    .cancel_tag        (cancel_tag),
    .share_request     (share_request),
    .share_tag         (share_tag),
    .shared_lines      (shared_lines),
    .slot_ready        (slot_ready),
    .slot_generation   (slot_generation),
    .slot_tag          (slot_tag),
    .slot_pattern      (slot_pattern),
    .slot_missing      (slot_missing),
    .slot_empty        (slot_empty),
    .slot_targets      (slot_targets),
    .slot_north        (slot_north),
    .pattern_coef      (coef[799:160]),
    .survivor_issue    (survivor_issue),
    .survivor_entry    (survivor_entry),
    .survivor_addr     (survivor_addr),
    .survivor_first    (survivor_first),
    .survivor_coef0    (survivor_coef0),
    .survivor_coef1    (survivor_coef1),
    .survivor_rows     (survivor_rows),
    .survivor_tag      (survivor_tag),
    .survivor_row0_line (survivor_row0_line),
    .survivor_row1_line (survivor_row1_line),
    .pass_issue        (pass_issue),
    .pass_entry        (pass_entry),
    .pass_tag          (pass_tag),
    .pass_line         (pass_line),
    .take_valid        (take_valid),
    .take_tag          (take_tag),
    .take_lines        (take_lines),
    .word_valid        (word_valid),
    .word_slot         (word_slot),
    .word_beat         (word_beat),
    .word_fragment     (word_fragment),
    .word_complete     (word_complete)
  );

  // North queue and scoreboard
  rs_north_tracker u_north_tracker (
    .clk             (clk),
    .reset           (reset),
    .rows_valid      (survivor_rows),
    .rows_tag        (survivor_tag),
    .row0_line       (survivor_row0_line),
    .row1_line       (survivor_row1_line),
    .pass_valid      (pass_issue),
    .pass_tag        (pass_tag),
    .pass_line       (pass_line),
    .tag_lines       (tag_lines),
    .north_rd_ready  (north_rd_ready),
    .north_rd_valid  (north_rd_valid_register),
    .north_rd_tag    (north_rd_tag),
    .north_rd_line   (north_rd_line),
    .north_room      (north_room),
    .pop             (north_pop),
    .tag_reading     (tag_reading),
    .cancel_valid    (cancel_valid),
    .cancel_tag      (cancel_tag),
    .read_done_valid (read_done_valid),
    .read_done_tag   (read_done_tag),
    .query_tag       (query_tag),
    .query_line      (query_line),
    .query_present   (query_present),
    .watch_tag       (cancel_held_tag),
    .watch_present   (cancel_held_present)
  );

  rs_scoreboard u_scoreboard (
    .clk               (clk),
    .reset             (reset),
    .north_query_valid (north_query_valid),
    .north_query_ready (north_query_ready_register),
    .north_query_tag   (north_query_tag),
    .north_query_line  (north_query_line),
    .north_grant_valid (north_grant_valid_register),
    .north_grant_tag   (north_grant_tag),
    .north_grant_line  (north_grant_line),
    .tag_reading       (tag_reading),
    .pending_read_valid (pending_read_valid),
    .pending_read_tag  (pending_read_tag),
    .share_request     (share_request),
    .share_tag         (share_tag),
    .shared_lines      (shared_lines),
    .new_tag           (query_tag),
    .new_line          (query_line),
    .new_present       (query_present),
    .pop               (north_pop),
    .pop_tag           (north_rd_tag),
    .pop_line          (north_rd_line),
    .cancel_valid      (cancel_valid),
    .cancel_tag        (cancel_tag)
  );

  // Completions
  rs_done u_done (
    .clk               (clk),
    .reset             (reset),
    .refuse_valid      (refuse_valid),
    .refuse_tag        (refuse_tag),
    .refuse_status     (refuse_status),
    .write_done_valid  (write_done_valid),
    .write_done_tag    (write_done_tag),
    .read_done_valid   (read_done_valid),
    .read_done_tag     (read_done_tag),
    .cancel_done_valid (cancel_done_valid),
    .cancel_done_tag   (cancel_done_tag),
    .north_done_valid  (north_done_valid_register),
    .north_done_tag    (north_done_tag),
    .north_done_status (north_done_status),
    .pending           (done_pending)
  );

  // Writes and the south output
  rs_write_sequencer #(
    .SLOTS (SLOTS)
  ) u_write_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .accept_valid        (accept_valid),
    .accept_kind         (accept_kind),
    .accept_tag          (accept_tag),
    .accept_slot         (accept_slot),
    .accept_generation   (accept_generation),
    .slot_held           (slot_held),
    .encode_coef         (coef[159:0]),
    .north_wr_valid      (north_wr_valid),
    .array_request       (array_request),
    .north_wr_ready      (north_wr_ready_register),
    .south_out_credit    (south_out_credit),
    .south_link_ready    (south_link_ready_register),
    .store_request       (write_store_request),
    .store_request_rows  (write_store_request_rows),
    .store_select        (write_store_select),
    .store_page          (store_page),
    .store_nodes         (store_nodes),
    .request_alone_want  (request_alone_want),
    .request_alone_grant (request_alone_grant),
    .step_valid          (step_valid),
    .step_pass           (step_pass),
    .step_parity         (step_parity),
    .step_wait           (step_wait),
    .row_release         (row_release),
    .step_line           (step_line),
    .step_tag            (step_tag),
    .step_slot           (step_slot),
    .step_coef0          (step_coef0),
    .step_coef1          (step_coef1),
    .head_generation     (head_generation),
    .head_page           (head_page),
    .head_nodes          (head_nodes)
  );

  rs_south_output u_south_output (
    .clk                    (clk),
    .reset                  (reset),
    .step_pass              (step_pass),
    .step_parity            (step_parity),
    .step_wait              (step_wait),
    .row_release            (row_release),
    .step_line              (step_line),
    .step_tag               (step_tag),
    .step_slot              (step_slot),
    .head_generation        (head_generation),
    .head_page              (head_page),
    .head_nodes             (head_nodes),
    .request_valid          (request_valid),
    .request_header         (request_header),
    .request_alone_want     (request_alone_want),
    .request_alone_grant    (request_alone_grant),
    .emit                   (emit),
    .south_out_valid        (south_out_valid_register),
    .south_out_frag         (south_out_frag),
    .south_out_beat         (south_out_beat),
    .south_out_header_valid (south_out_header_valid_register),
    .south_out_header       (south_out_header),
    .write_done_valid       (write_done_valid),
    .write_done_tag         (write_done_tag),
    .write_done_slot        (write_done_slot)
  );

  // Step command
  rs_array_scheduler u_array_scheduler (
    .write_valid      (step_valid),
    .write_pass       (step_pass),
    .write_parity     (step_parity),
    .write_line       (step_line),
    .write_slot       (step_slot),
    .write_coef0      (step_coef0),
    .write_coef1      (step_coef1),
    .survivor_issue   (survivor_issue),
    .survivor_entry   (survivor_entry),
    .survivor_addr    (survivor_addr),
    .survivor_first   (survivor_first),
    .survivor_coef0   (survivor_coef0),
    .survivor_coef1   (survivor_coef1),
    .survivor_rows    (survivor_rows),
    .pass_issue       (pass_issue),
    .pass_entry       (pass_entry),
    .cmd_step         (cmd_step),
    .cmd_src          (cmd_src),
    .cmd_entry        (cmd_entry),
    .cmd_addr         (cmd_addr),
    .cmd_first        (cmd_first),
    .cmd_coef0        (cmd_coef0),
    .cmd_coef1        (cmd_coef1),
    .cmd_north        (cmd_north),
    .cmd_south        (cmd_south),
    .cmd_pass_north   (cmd_pass_north),
    .cmd_pass_entry   (cmd_pass_entry),
    .cmd_pass_south   (cmd_pass_south)
  );

endmodule

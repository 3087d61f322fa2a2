// Avocet-ECE engine testbench

`timescale 1ns/1ps

module rs_engine_tb;

  // Sizes
  localparam integer VERSIONS = 64;
  localparam integer PAGES = 64;
  localparam integer IMAGES = 48;
  localparam integer RANDOM_IMAGE = 46;
  localparam integer REBUILD_VERSIONS = 8;
  localparam integer TAGS = 64;
  localparam integer SLOTS = 16;
  localparam integer NODE_QUEUES = 16;
  localparam integer NODE_DEPTH = 512;
  localparam integer POOL_SIZE = 4096;
  localparam integer INJECT_SIZE = 512;
  localparam integer CMD_SIZE = 256;
  localparam integer WRITE_SIZE = 64;
  localparam integer QUERY_SIZE = 64;
  localparam integer ORDER_SIZE = 512;
  localparam integer RETURN_SIZE = 1024;
  localparam integer IN_CREDITS = 8;
  localparam integer DONE_BOUND = 64;
  localparam integer GRANT_BOUND = 48;
  localparam integer RING_TIMEOUT = 400;
  localparam integer PAGE_MARKS = 128;

  // Codes
  localparam [3:0] OP_WRITE = 4'd1;
  localparam [3:0] OP_READ = 4'd2;
  localparam [3:0] OP_DEGRADED = 4'd3;
  localparam [3:0] OP_CANCEL = 4'd4;
  localparam [1:0] KIND_FRAGMENT = 2'd1;
  localparam [1:0] KIND_REQUEST = 2'd2;
  localparam [1:0] KIND_REPLY = 2'd3;
  localparam [1:0] RING_WRITE = 2'd1;
  localparam [1:0] RING_READ = 2'd2;
  localparam [1:0] RING_RESPONSE = 2'd3;
  localparam [7:0] REG_ID = 8'h00;
  localparam [7:0] REG_VALID = 8'h02;
  localparam [7:0] REG_IN_USE = 8'h03;
  localparam [7:0] REG_DROPPED = 8'h04;
  localparam [15:0] ID_VALUE = 16'hEC01;
  localparam integer MOD_NONE = 0;
  localparam integer MOD_GEN = 1;
  localparam integer MOD_KIND_REQUEST = 2;
  localparam integer MOD_KIND_FRAGMENT = 3;
  localparam integer MOD_KIND_ZERO = 4;
  localparam integer MOD_SLOT = 5;
  localparam integer MOD_TAG = 6;

  // Run options
  real    period_ns;
  real    ring_phase_ns;

  // Inputs change a fifth of a period after the clock edge. Flip-flops behind the
  // engine's clock gates trigger a delta after clk and would otherwise see new values.
  real    drive_ns;
  integer ring_phase_ps;
  integer seed;
  integer cycle_limit;
  reg [8*24-1:0] test_name;

  // Clocks and resets
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;

  // Engine ports
  reg           north_cmd_valid = 1'b0;
  wire          north_cmd_ready;
  reg  [95:0]   north_cmd_data = 96'd0;
  reg           north_wr_valid = 1'b0;
  wire          north_wr_ready;
  reg  [1023:0] north_wr_data = 1024'd0;
  wire          north_rd_valid;
  reg           north_rd_ready = 1'b0;
  wire [1023:0] north_rd_data;
  wire [5:0]    north_rd_tag;
  wire [4:0]    north_rd_line;
  reg           north_query_valid = 1'b0;
  wire          north_query_ready;
  reg  [5:0]    north_query_tag = 6'd0;
  reg  [4:0]    north_query_line = 5'd0;
  wire          north_grant_valid;
  wire [5:0]    north_grant_tag;
  wire [4:0]    north_grant_line;
  wire          north_done_valid;
  wire [5:0]    north_done_tag;
  wire [1:0]    north_done_status;
  wire          south_out_valid;
  wire [1023:0] south_out_data;
  wire [3:0]    south_out_frag;
  wire [1:0]    south_out_beat;
  wire          south_out_header_valid;
  wire [63:0]   south_out_header;
  reg           south_out_credit = 1'b0;
  reg           south_in_valid = 1'b0;
  reg  [1023:0] south_in_data = 1024'd0;
  reg  [63:0]   south_in_header = 64'd0;
  wire          south_in_credit;
  wire          south_link_ready;
  reg           south_peer_ready = 1'b0;
  reg           ring_in_valid = 1'b0;
  reg  [15:0]   ring_in_data = 16'd0;
  wire          ring_out_valid;
  wire [15:0]   ring_out_data;
  wire [11:0]   scan_out;

  rs_engine dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (12'd0),
    .scan_out               (scan_out),
    .north_cmd_valid        (north_cmd_valid),
    .north_cmd_ready        (north_cmd_ready),
    .north_cmd_data         (north_cmd_data),
    .north_wr_valid         (north_wr_valid),
    .north_wr_ready         (north_wr_ready),
    .north_wr_data          (north_wr_data),
    .north_rd_valid         (north_rd_valid),
    .north_rd_ready         (north_rd_ready),
    .north_rd_data          (north_rd_data),
    .north_rd_tag           (north_rd_tag),
    .north_rd_line          (north_rd_line),
    .north_query_valid      (north_query_valid),
    .north_query_ready      (north_query_ready),
    .north_query_tag        (north_query_tag),
    .north_query_line       (north_query_line),
    .north_grant_valid      (north_grant_valid),
    .north_grant_tag        (north_grant_tag),
    .north_grant_line       (north_grant_line),
    .north_done_valid       (north_done_valid),
    .north_done_tag         (north_done_tag),
    .north_done_status      (north_done_status),
    .south_out_valid        (south_out_valid),
    .south_out_data         (south_out_data),
    .south_out_frag         (south_out_frag),
    .south_out_beat         (south_out_beat),
    .south_out_header_valid (south_out_header_valid),
    .south_out_header       (south_out_header),
    .south_out_credit       (south_out_credit),
    .south_in_valid         (south_in_valid),
    .south_in_data          (south_in_data),
    .south_in_header        (south_in_header),
    .south_in_credit        (south_in_credit),
    .south_link_ready       (south_link_ready),
    .south_peer_ready       (south_peer_ready),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data)
  );

  // Vectors from model/make_cases.py
  reg [1023:0] page_mem [0:VERSIONS*32-1];
  reg [1023:0] parity_mem [0:VERSIONS*8-1];
  reg [1023:0] rebuild_mem [0:2*REBUILD_VERSIONS*8-1];
  reg [15:0]   coef_mem [0:IMAGES*12-1];
  reg [15:0]   node_mem [0:19];
  reg [31:0]   drop_mem [0:255];

  // Random numbers
  reg [31:0] rng_state;

  function automatic integer rnd(input integer n);
    begin
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 17);
      rng_state = rng_state ^ (rng_state << 5);
      if (n <= 1) rnd = 0;
      else rnd = rng_state % n;
    end
  endfunction

  function automatic [1023:0] junk_beat(input integer dummy);
    integer i;
    begin
      for (i = 0; i < 32; i = i + 1) begin
        junk_beat[i*32 +: 32] = rnd(32'h7fffffff) ^ (dummy << 7);
      end
    end
  endfunction

  // Failure and progress
  integer cycle = 0;
  integer ring_cycle = 0;

  task automatic fail(input string message);
    begin
      $display("ERROR cycle %0d time %0t: %s", cycle, $time, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(input string message);
    begin
      $display("[%0d] %s", cycle, message);
    end
  endtask

  // Page numbers carry the page index in bits 5:0
  function automatic [31:0] page_num(input integer p);
    reg [31:0] hash;
    reg [5:0] index;
    begin
      index = p;
      hash = (p * 32'h02F5A3C1) ^ 32'h01A2B3C4;
      page_num = {hash[25:0], index};
    end
  endfunction

  function automatic [1023:0] frag_data(input integer ver, input integer frag, input integer beat);
    begin
      if (frag < 8) frag_data = page_mem[ver*32 + frag*4 + beat];
      else frag_data = parity_mem[ver*8 + (frag-8)*4 + beat];
    end
  endfunction

  function automatic [9:0] image_mask(input integer img);
    begin
      image_mask = coef_mem[img*12 + 10][9:0];
    end
  endfunction

  function automatic integer image_target(input integer img, input integer row);
    begin
      if (row == 0) image_target = coef_mem[img*12 + 11][3:0];
      else image_target = coef_mem[img*12 + 11][7:4];
    end
  endfunction

  function automatic integer nth_survivor(input integer img, input integer n);
    integer f;
    integer seen;
    begin
      nth_survivor = -1;
      seen = 0;
      for (f = 0; f < 10; f = f + 1) begin
        if (image_mask(img) & (10'd1 << f)) begin
          if (seen == n) nth_survivor = f;
          seen = seen + 1;
        end
      end
    end
  endfunction

  // Position of a south beat within a written page
  function automatic integer pos_frag(input integer pos);
    begin
      if (pos < 28) pos_frag = pos / 4;
      else pos_frag = 7 + (pos - 28) % 3;
    end
  endfunction

  function automatic integer pos_beat(input integer pos);
    begin
      if (pos < 28) pos_beat = pos % 4;
      else pos_beat = (pos - 28) / 3;
    end
  endfunction

  // Knobs
  integer cmd_gap = 0;
  integer wr_gap = 0;
  integer query_gap = 0;
  integer rd_gap = 0;
  integer rd_stall_until = 0;
  integer si_gap = 0;
  integer si_stall_until = 0;
  integer out_gap = 0;
  integer out_starve_until = 0;
  integer out_ret_delay = 3;
  integer tp_out_cap = 32;
  integer tp_rtt = 40;
  integer tp_jitter = 0;
  integer tp_mode = 1;
  integer peer_delay = 9;

  // Credits ahead: at or above 0, the transport grants a south output credit only
  // while the engine holds fewer than this many, one a cycle, and ignores out_gap
  integer tp_credit_limit = -1;
  reg     cmd_hold = 1'b0;
  reg     wr_hold = 1'b0;
  reg     junk_in_reset = 1'b0;

  // Engine reset tracking
  integer release_edges = 0;
  integer assert_edges = 0;
  integer peer_edges = 0;
  integer reset_count = 0;
  reg     engine_up = 1'b0;
  reg     reset_active = 1'b0;
  integer first_cmd_edge = -1;
  integer first_query_edge = -1;
  real    core_reset_time = 0.0;

  // Coefficient entries and node map as the bench knows them
  integer entry_state [0:4];
  integer entry_img [0:4];
  reg [4:0]  valid_shadow = 5'd0;
  reg [59:0] map_cur = 60'd0;
  reg [59:0] map_next = 60'd0;
  reg        map_changing = 1'b0;

  // Node store: version held by each page fragment
  integer store_ver [0:PAGES*10-1];
  integer page_ver [0:PAGES-1];
  reg     page_known [0:PAGES-1];
  integer page_readers [0:PAGES-1];
  integer page_writers [0:PAGES-1];

  // Commands waiting for the port
  reg [95:0] cq_word [0:CMD_SIZE-1];
  integer    cq_page [0:CMD_SIZE-1];
  integer    cq_ver [0:CMD_SIZE-1];
  reg        cq_manual [0:CMD_SIZE-1];
  reg        cq_measure [0:CMD_SIZE-1];
  reg        cq_counted [0:CMD_SIZE-1];
  integer    cq_head = 0;
  integer    cq_count = 0;

  // Tags
  integer    tag_kind [0:TAGS-1];
  reg        tag_inuse [0:TAGS-1];
  integer    tag_page [0:TAGS-1];
  integer    tag_ver [0:TAGS-1];
  integer    tag_entry [0:TAGS-1];
  integer    tag_img [0:TAGS-1];
  integer    tag_seq [0:TAGS-1];
  integer    tag_inst [0:TAGS-1];
  integer    tag_wbefore [0:TAGS-1];
  integer    tag_due [0:TAGS-1];
  integer    tag_accept [0:TAGS-1];
  integer    tag_first_request [0:TAGS-1];
  integer    tag_first_reply [0:TAGS-1];
  reg        tag_cancel [0:TAGS-1];
  integer    tag_cancel_cycle [0:TAGS-1];
  reg        tag_deferred [0:TAGS-1];
  reg        tag_must_wait [0:TAGS-1];
  integer    tag_reqs [0:TAGS-1];
  integer    tag_slot [0:TAGS-1];
  integer    tag_gen [0:TAGS-1];
  reg        tag_manual [0:TAGS-1];
  reg        tag_measure [0:TAGS-1];
  reg        tag_counted [0:TAGS-1];
  reg [31:0] tag_lines [0:TAGS-1];
  reg [59:0] tag_map_a [0:TAGS-1];
  reg [59:0] tag_map_b [0:TAGS-1];
  reg [1:0]  tag_map_ok [0:TAGS-1];
  integer    due_nothing [0:TAGS-1];
  integer    due_refused [0:TAGS-1];
  integer    due_first [0:TAGS-1];
  integer    word_last [0:TAGS*4-1];
  reg [63:0] req_hdr [0:TAGS*10-1];
  reg [9:0]  req_seen [0:TAGS-1];
  integer    inst_count = 0;
  integer    done_count = 0;
  integer    refused_count = 0;

  // Writes: data still to send north, and beats expected south
  integer    wq_ver [0:WRITE_SIZE-1];
  reg        wq_enc_ok [0:WRITE_SIZE-1];
  integer    wq_head = 0;
  integer    wq_count = 0;
  integer    wr_line = 0;
  integer    wr_last_cycle = 0;
  integer    so_tag [0:WRITE_SIZE-1];
  integer    so_page [0:WRITE_SIZE-1];
  integer    so_ver [0:WRITE_SIZE-1];
  reg [59:0] so_map_a [0:WRITE_SIZE-1];
  reg [59:0] so_map_b [0:WRITE_SIZE-1];
  reg [1:0]  so_map_ok [0:WRITE_SIZE-1];
  integer    so_head = 0;
  integer    so_count = 0;
  integer    so_pos = 0;
  integer    so_slot = 0;
  integer    so_node [0:9];
  integer    writes_accepted = 0;
  integer    writes_sent = 0;

  // Read order: reads send their requests in command order
  integer    ord_state [0:ORDER_SIZE-1];
  integer    ord_head = 0;
  integer    ord_tail = 0;

  // Queries
  integer    qq_tag [0:QUERY_SIZE-1];
  integer    qq_line [0:QUERY_SIZE-1];
  integer    qq_head = 0;
  integer    qq_count = 0;
  reg        pq_used [0:QUERY_SIZE-1];
  integer    pq_tag [0:QUERY_SIZE-1];
  integer    pq_line [0:QUERY_SIZE-1];
  integer    pq_inst [0:QUERY_SIZE-1];
  integer    pq_state [0:QUERY_SIZE-1];
  integer    pq_ok_cycle [0:QUERY_SIZE-1];
  integer    pq_order [0:QUERY_SIZE-1];
  integer    pq_serial = 0;
  integer    grant_count = 0;
  integer    query_accepts = 0;

  // Node model and transport
  reg [1:0]  nq_kind [0:NODE_QUEUES*NODE_DEPTH-1];
  reg [63:0] nq_hdr [0:NODE_QUEUES*NODE_DEPTH-1];
  integer    nq_page [0:NODE_QUEUES*NODE_DEPTH-1];
  integer    nq_frag [0:NODE_QUEUES*NODE_DEPTH-1];
  integer    nq_ver [0:NODE_QUEUES*NODE_DEPTH-1];
  integer    nq_ready [0:NODE_QUEUES*NODE_DEPTH-1];
  integer    nq_head [0:NODE_QUEUES-1];
  integer    nq_count [0:NODE_QUEUES-1];
  integer    nq_last [0:NODE_QUEUES-1];
  reg [63:0] pool_hdr [0:POOL_SIZE-1];
  integer    pool_ver [0:POOL_SIZE-1];
  integer    pool_head = 0;
  integer    pool_count = 0;
  reg [63:0] inj_hdr [0:INJECT_SIZE-1];
  integer    inj_ver [0:INJECT_SIZE-1];
  integer    inj_gap [0:INJECT_SIZE-1];
  integer    inj_head = 0;
  integer    inj_count = 0;
  integer    inj_next = 0;
  integer    ret_count [0:RETURN_SIZE-1];
  reg [2:0]  tp_epoch = 3'd0;
  integer    tp_in_credits = 0;
  integer    tp_out_avail = 0;
  integer    eng_out_credits = 0;
  integer    stale_discards = 0;
  integer    last_si_cycle = 0;
  integer    si_previous_cycle = 0;
  reg [63:0] si_previous_hdr = 64'd0;
  integer    si_repeats = 0;
  reg [63:0] held_hdr [0:7];
  integer    held_ver [0:7];
  reg        si_sent = 1'b0;
  reg [63:0] si_sent_hdr = 64'd0;
  reg        out_credit_real = 1'b0;
  reg        peer_up = 1'b0;

  // Counters for rates and latency
  integer    cnt_wr = 0;
  integer    cnt_so_data = 0;
  integer    cnt_si = 0;
  integer    cnt_requests = 0;
  integer    cnt_rd = 0;
  integer    lat_max = 0;
  reg        latency_late_check = 1'b0;
  integer    lat_count = 0;
  integer    mark_first_so = -1;
  integer    mark_last_so = -1;
  integer    mark_first_si = -1;
  integer    mark_last_rd = -1;
  integer    cmd_low_cycles = 0;
  integer    query_low_cycles = 0;
  integer    reuse_at_done = 0;

  // Degraded pages delivered north, with the cycle and line count at each page's last line
  integer    cnt_degraded_lines = 0;
  integer    cnt_degraded_pages = 0;
  integer    degraded_end_cycle [0:PAGE_MARKS-1];
  integer    degraded_end_lines [0:PAGE_MARKS-1];
  integer    degraded_busy [0:PAGE_MARKS-1];
  integer    degraded_waiting [0:PAGE_MARKS-1];
  integer    degraded_trip [0:PAGE_MARKS-1];

  // Commands that the clock edge queues: one when a tag is reported done, so
  // that it reaches the port in the next cycle, and one a set number of edges
  // after a cancel of a tag is taken (trigger 1), a reply beat of the tag is
  // driven (trigger 2), the last line of a read of the tag leaves north
  // (trigger 3) or the last beat of a write of the tag leaves south (trigger 4)
  reg        on_done_armed = 1'b0;
  integer    on_done_tag = 0;
  reg [3:0]  on_done_op = 4'd0;
  integer    on_done_cmd_tag = 0;
  integer    on_done_page = 0;
  integer    on_done_version = 0;
  integer    on_done_manual = 0;
  integer    on_done_cycle = -1;
  reg        offer_armed = 1'b0;
  integer    offer_trigger = 1;
  reg [3:0]  offer_op = 4'd0;
  integer    offer_tag = 0;
  integer    offer_delay = 0;
  integer    offer_count = -1;
  integer    offer_page = 0;
  reg        south_hold_armed = 1'b0;
  reg [1023:0] south_hold_data = 1024'd0;
  reg        south_frag8_last = 1'b0;

  // ------------------------------------------------------------------
  // Bench state at a core reset

  task automatic clear_trackers;
    integer i;
    begin
      for (i = 0; i < TAGS; i = i + 1) begin
        if (tag_kind[i] == 1 && tag_due[i] < 0) page_known[tag_page[i]] = 1'b0;
        tag_kind[i] = 0;
        tag_inuse[i] = 1'b0;
        tag_due[i] = -1;
        tag_cancel[i] = 1'b0;
        tag_reqs[i] = 0;
        req_seen[i] = 10'd0;
        tag_lines[i] = 32'd0;
        tag_measure[i] = 1'b0;
        tag_manual[i] = 1'b0;
        tag_counted[i] = 1'b0;
        due_nothing[i] = 0;
        due_refused[i] = 0;
        due_first[i] = -1;
      end
      for (i = 0; i < PAGES; i = i + 1) begin
        page_readers[i] = 0;
        page_writers[i] = 0;
      end

      // Keep commands that have not reached the port
      for (i = 0; i < cq_count; i = i + 1) begin
        if (cq_counted[(cq_head + i) % CMD_SIZE]) begin
          tag_inuse[cq_word[(cq_head + i) % CMD_SIZE][91:86]] = 1'b1;
          if (cq_word[(cq_head + i) % CMD_SIZE][95:92] == OP_WRITE)
            page_writers[cq_page[(cq_head + i) % CMD_SIZE]] += 1;
          else
            page_readers[cq_page[(cq_head + i) % CMD_SIZE]] += 1;
        end
      end

      wq_count = 0;
      wr_line = 0;
      so_count = 0;
      so_pos = 0;
      writes_accepted = 0;
      writes_sent = 0;
      ord_head = ord_tail;
      for (i = 0; i < QUERY_SIZE; i = i + 1) pq_used[i] = 1'b0;
      inj_count = 0;
      for (i = 0; i < 5; i = i + 1) entry_state[i] = 0;
      valid_shadow = 5'd0;
      map_cur = 60'd0;
      map_next = 60'd0;

      // Transport link logic shares the reset
      tp_in_credits = 0;
      eng_out_credits = 0;
      tp_out_avail = tp_out_cap;
      for (i = 0; i < RETURN_SIZE; i = i + 1) ret_count[i] = 0;
      tp_epoch = tp_epoch + 3'd1;
      si_sent = 1'b0;
      out_credit_real = 1'b0;
      peer_up = 1'b0;
      first_cmd_edge = -1;
      first_query_edge = -1;
      on_done_armed = 1'b0;
      offer_armed = 1'b0;
      offer_count = -1;
    end
  endtask

  // Reset values the interface gives for the outputs
  task automatic check_reset_outputs;
    begin
      if (north_cmd_ready || north_wr_ready || north_query_ready || north_rd_valid || north_grant_valid ||
          north_done_valid || south_out_valid || south_out_header_valid || south_in_credit || south_link_ready)
        fail($sformatf("output active in core reset (edge %0d after rst_n fell, release edge %0d): cmd_ready %b wr_ready %b query_ready %b rd_valid %b grant %b done %b out %b/%b credit %b link %b",
                       assert_edges, release_edges, north_cmd_ready, north_wr_ready, north_query_ready, north_rd_valid,
                       north_grant_valid, north_done_valid, south_out_valid, south_out_header_valid,
                       south_in_credit, south_link_ready));
    end
  endtask

  // ------------------------------------------------------------------
  // Node queues and reply pool

  task automatic node_push(input integer kind, input integer node, input [63:0] hdr, input integer page,
                           input integer frag, input integer ver, input integer delay);
    integer q;
    integer idx;
    integer ready;
    begin
      q = node % NODE_QUEUES;
      if (nq_count[q] == NODE_DEPTH) fail("bench node queue overflow");
      idx = q * NODE_DEPTH + (nq_head[q] + nq_count[q]) % NODE_DEPTH;
      ready = cycle + delay;
      if (ready < nq_last[q]) ready = nq_last[q];
      nq_last[q] = ready;
      nq_kind[idx] = kind;
      nq_hdr[idx] = hdr;
      nq_page[idx] = page;
      nq_frag[idx] = frag;
      nq_ver[idx] = ver;
      nq_ready[idx] = ready;
      nq_count[q] = nq_count[q] + 1;
    end
  endtask

  task automatic pool_push(input [63:0] hdr, input integer ver);
    begin
      if (pool_count == POOL_SIZE) fail("bench reply pool overflow");
      pool_hdr[(pool_head + pool_count) % POOL_SIZE] = hdr;
      pool_ver[(pool_head + pool_count) % POOL_SIZE] = ver;
      pool_count = pool_count + 1;
    end
  endtask

  task automatic node_step;
    integer q;
    integer idx;
    integer budget;
    integer b;
    integer p;
    reg [63:0] reply;
    begin
      for (q = 0; q < NODE_QUEUES; q = q + 1) begin
        budget = 4;
        while (nq_count[q] > 0 && budget > 0 && nq_ready[q * NODE_DEPTH + nq_head[q]] <= cycle) begin
          idx = q * NODE_DEPTH + nq_head[q];
          p = nq_page[idx];
          if (nq_kind[idx] == 2'd1) begin
            store_ver[p * 10 + nq_frag[idx]] = nq_ver[idx];
          end else begin
            for (b = 0; b < 4; b = b + 1) begin
              reply = nq_hdr[idx];
              reply[63:62] = KIND_REPLY;
              reply[36:35] = b;
              pool_push(reply, store_ver[p * 10 + nq_frag[idx]]);
            end
          end
          nq_head[q] = (nq_head[q] + 1) % NODE_DEPTH;
          nq_count[q] = nq_count[q] - 1;
          budget = budget - 1;
        end
      end
    end
  endtask

  // Pick the next reply, dropping those of an older epoch as the transport must
  task automatic drive_south_in;
    integer i;
    integer w;
    integer tries;
    reg found;
    reg [63:0] hdr;
    integer ver;
    reg [63:0] swap_hdr;
    integer swap_ver;
    begin
      south_in_valid <= #(drive_ns) 1'b0;
      south_in_header <= #(drive_ns) 64'd0;
      south_in_data <= #(drive_ns) 1024'd0;
      si_sent = 1'b0;
      found = 1'b0;
      hdr = 64'd0;
      ver = 0;

      if (!rst_n || !peer_up) begin
        if (junk_in_reset && release_edges <= 5 && rnd(2) == 1) begin
          south_in_valid <= #(drive_ns) 1'b1;
          south_in_header <= #(drive_ns) {KIND_REPLY, 30'h0, 32'h0} | rnd(32'h7fffffff);
          south_in_data <= #(drive_ns) junk_beat(cycle);
        end
      end else if (tp_in_credits > 0 && cycle >= si_stall_until && rnd(100) >= si_gap) begin
        if (inj_count > 0 && cycle >= inj_next) begin
          hdr = inj_hdr[inj_head];
          ver = inj_ver[inj_head];
          inj_next = cycle + 1 + inj_gap[inj_head];
          inj_head = (inj_head + 1) % INJECT_SIZE;
          inj_count = inj_count - 1;
          found = 1'b1;
        end else if (inj_count == 0) begin
          tries = 0;
          while (!found && pool_count > 0 && tries < 16) begin
            w = (pool_count < 16) ? pool_count : 16;
            i = (tp_mode == 1) ? rnd(w) : 0;
            swap_hdr = pool_hdr[(pool_head + i) % POOL_SIZE];
            swap_ver = pool_ver[(pool_head + i) % POOL_SIZE];
            pool_hdr[(pool_head + i) % POOL_SIZE] = pool_hdr[pool_head];
            pool_ver[(pool_head + i) % POOL_SIZE] = pool_ver[pool_head];
            pool_head = (pool_head + 1) % POOL_SIZE;
            pool_count = pool_count - 1;
            if (swap_hdr[34:32] != tp_epoch) begin
              stale_discards = stale_discards + 1;
            end else begin
              hdr = swap_hdr;
              ver = swap_ver;
              found = 1'b1;
            end
            tries = tries + 1;
          end
        end
        if (found) begin
          south_in_valid <= #(drive_ns) 1'b1;
          south_in_header <= #(drive_ns) hdr;
          if (ver < 0) south_in_data <= #(drive_ns) junk_beat(cycle);
          else south_in_data <= #(drive_ns) frag_data(ver, hdr[55:52], hdr[36:35]);
          tp_in_credits = tp_in_credits - 1;
          si_sent = 1'b1;
          si_sent_hdr = hdr;
          if (offer_armed && offer_trigger == 2 && hdr[51:46] == offer_tag && offer_count < 0) offer_count = offer_delay;
        end
      end
    end
  endtask

  task automatic drive_out_credit;
    begin
      south_out_credit <= #(drive_ns) 1'b0;
      out_credit_real = 1'b0;
      if (!rst_n || !peer_up) begin
        if (junk_in_reset && release_edges <= 5 && rnd(2) == 1) south_out_credit <= #(drive_ns) 1'b1;
      end else if (tp_credit_limit >= 0) begin
        if (south_link_ready && eng_out_credits < tp_credit_limit) begin
          south_out_credit <= #(drive_ns) 1'b1;
          out_credit_real = 1'b1;
          tp_out_avail = tp_out_avail - 1;
        end
      end else if (south_link_ready && tp_out_avail > 0 && cycle >= out_starve_until && rnd(100) >= out_gap) begin
        south_out_credit <= #(drive_ns) 1'b1;
        out_credit_real = 1'b1;
        tp_out_avail = tp_out_avail - 1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Command port

  // Slots that are surely held: writes whose data has not all arrived, degraded reads with no line out
  function automatic integer definite_slot_holders(input integer dummy);
    integer t;
    begin
      definite_slot_holders = wq_count;
      for (t = 0; t < TAGS; t = t + 1) begin
        if (tag_kind[t] == 3 && tag_lines[t] == 32'd0 && !tag_cancel[t]) definite_slot_holders += 1;
      end
    end
  endfunction

  function automatic integer possible_slot_holders(input integer dummy);
    integer t;
    begin
      possible_slot_holders = 0;
      for (t = 0; t < TAGS; t = t + 1) begin
        if (tag_kind[t] == 1 || tag_kind[t] == 3) possible_slot_holders += 1;
      end
    end
  endfunction

  function automatic reg any_cancel_pending(input integer dummy);
    integer t;
    begin
      any_cancel_pending = 1'b0;
      for (t = 0; t < TAGS; t = t + 1) begin
        if (tag_cancel[t] || due_nothing[t] > 0) any_cancel_pending = 1'b1;
      end
    end
  endfunction

  function automatic reg requests_pending(input integer dummy);
    integer t;
    begin
      requests_pending = 1'b0;
      for (t = 0; t < TAGS; t = t + 1) begin
        if ((tag_kind[t] == 2 || tag_kind[t] == 3) && tag_reqs[t] < 8 && !tag_cancel[t]) requests_pending = 1'b1;
      end
    end
  endfunction

  task automatic add_at_once(input integer t, input integer status);
    begin
      if (status == 2) due_nothing[t] += 1;
      else due_refused[t] += 1;
      if (due_first[t] < 0) due_first[t] = cycle;
    end
  endtask

  task automatic release_queries_of(input integer t);
    integer i;
    begin
      for (i = 0; i < QUERY_SIZE; i = i + 1) begin
        if (pq_used[i] && pq_tag[i] == t && pq_inst[i] == tag_inst[t] && pq_state[i] != 1) begin
          pq_state[i] = 1;
          pq_ok_cycle[i] = cycle;
        end
      end
    end
  endtask

  task automatic accept_command;
    reg [95:0] word;
    integer op;
    integer t;
    integer e;
    integer p;
    integer v;
    begin
      word = north_cmd_data;
      op = word[95:92];
      t = word[91:86];
      e = word[85:84];
      p = cq_page[cq_head];
      v = cq_ver[cq_head];
      if (word != cq_word[cq_head]) fail("bench command queue out of step");

      // The engine holds at most one command beyond its free slots
      if (definite_slot_holders(0) > SLOTS)
        fail($sformatf("command for tag %0d accepted while %0d slot commands are held, one of them waiting for a slot",
                       t, definite_slot_holders(0)));
      if (first_cmd_edge < 0) first_cmd_edge = release_edges;

      if (op == OP_CANCEL) begin
        if (offer_armed && offer_trigger == 1 && t == offer_tag && offer_count < 0) offer_count = offer_delay;
        if ((tag_kind[t] == 2 || tag_kind[t] == 3) && !tag_cancel[t]) begin
          tag_cancel[t] = 1'b1;
          tag_cancel_cycle[t] = cycle;
          release_queries_of(t);
          if (ord_state[tag_seq[t] % ORDER_SIZE] == 0) ord_state[tag_seq[t] % ORDER_SIZE] = 2;
        end else begin
          add_at_once(t, 2);
        end
      end else if (op < 1 || op > 3 || tag_kind[t] != 0) begin
        add_at_once(t, 3);
        refused_count += 1;
      end else begin
        if (word[31:0] != page_num(p)) fail("bench command page out of step");
        tag_kind[t] = op;
        tag_page[t] = p;
        tag_accept[t] = cycle;
        tag_due[t] = -1;
        tag_cancel[t] = 1'b0;
        tag_lines[t] = 32'd0;
        tag_reqs[t] = 0;
        req_seen[t] = 10'd0;
        tag_manual[t] = cq_manual[cq_head];
        tag_measure[t] = cq_measure[cq_head];
        tag_counted[t] = cq_counted[cq_head];
        tag_map_a[t] = map_cur;
        tag_map_b[t] = map_changing ? map_next : map_cur;
        tag_map_ok[t] = 2'b11;
        for (e = 0; e < 4; e = e + 1) word_last[t*4 + e] = -1;
        tag_first_reply[t] = -1;
        e = word[85:84];
        inst_count = inst_count + 1;
        tag_inst[t] = inst_count;

        if (op == OP_WRITE) begin
          if (wq_count == WRITE_SIZE || so_count == WRITE_SIZE) fail("bench write queue overflow");
          wq_ver[(wq_head + wq_count) % WRITE_SIZE] = v;
          wq_enc_ok[(wq_head + wq_count) % WRITE_SIZE] = (entry_state[0] != 0);
          wq_count = wq_count + 1;
          so_tag[(so_head + so_count) % WRITE_SIZE] = t;
          so_page[(so_head + so_count) % WRITE_SIZE] = p;
          so_ver[(so_head + so_count) % WRITE_SIZE] = v;
          so_map_a[(so_head + so_count) % WRITE_SIZE] = tag_map_a[t];
          so_map_b[(so_head + so_count) % WRITE_SIZE] = tag_map_b[t];
          so_map_ok[(so_head + so_count) % WRITE_SIZE] = 2'b11;
          so_count = so_count + 1;
          writes_accepted = writes_accepted + 1;
          page_ver[p] = v;
          page_known[p] = 1'b1;
          tag_ver[t] = v;
        end else begin
          if (!page_known[p]) fail($sformatf("bench reads page %0d of unknown content", p));
          tag_ver[t] = page_ver[p];
          tag_wbefore[t] = writes_accepted;
          tag_seq[t] = ord_tail;
          ord_state[ord_tail % ORDER_SIZE] = 0;
          ord_tail = ord_tail + 1;
          tag_deferred[t] = 1'b0;
          tag_must_wait[t] = 1'b0;
          if (op == OP_DEGRADED) begin
            tag_entry[t] = e;
            tag_img[t] = entry_img[e + 1];
            tag_must_wait[t] = (entry_state[e + 1] == 0);
            if (entry_state[e + 1] != 1) begin
              tag_deferred[t] = 1'b1;
              ord_state[tag_seq[t] % ORDER_SIZE] = 2;
            end
          end
        end
      end

      cq_head = (cq_head + 1) % CMD_SIZE;
      cq_count = cq_count - 1;
    end
  endtask

  task automatic free_tag(input integer t);
    begin
      if (tag_counted[t]) begin
        if (tag_kind[t] == 1) page_writers[tag_page[t]] -= 1;
        else page_readers[tag_page[t]] -= 1;
      end
      tag_kind[t] = 0;
      tag_inuse[t] = 1'b0;
      tag_due[t] = -1;
      tag_cancel[t] = 1'b0;
      done_count = done_count + 1;
    end
  endtask

  task automatic monitor_done;
    integer t;
    integer s;
    begin
      t = north_done_tag;
      s = north_done_status;
      case (s)
        0: begin
          if (tag_kind[t] == 0 || tag_due[t] < 0)
            fail($sformatf("done status 0 for tag %0d before its command completed (kind %0d)", t, tag_kind[t]));
          if (tag_cancel[t]) add_at_once(t, 2);
          free_tag(t);
        end
        1: begin
          if (!((tag_kind[t] == 2 || tag_kind[t] == 3) && tag_cancel[t]))
            fail($sformatf("done status 1 for tag %0d with no cancelled read", t));
          free_tag(t);
        end
        2: begin
          if (due_nothing[t] == 0) fail($sformatf("done status 2 for tag %0d with no cancel waiting", t));
          due_nothing[t] -= 1;
          due_first[t] = (due_nothing[t] + due_refused[t] > 0) ? cycle : -1;
        end
        default: begin
          if (due_refused[t] == 0) fail($sformatf("done status 3 for tag %0d with no refused command", t));
          due_refused[t] -= 1;
          due_first[t] = (due_nothing[t] + due_refused[t] > 0) ? cycle : -1;
        end
      endcase

      // Offer the armed command in the next cycle
      if (on_done_armed && s < 2 && t == on_done_tag) begin
        on_done_armed = 1'b0;
        on_done_cycle = cycle;
        enqueue_command(on_done_op, on_done_cmd_tag, 0, on_done_page, on_done_version, on_done_manual, 0, 1);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // South output: written fragments and read requests

  function automatic [1:0] map_match(input [5:0] node, input integer f, input [59:0] map_a,
                                     input [59:0] map_b, input [1:0] ok);
    begin
      map_match[0] = ok[0] && (node == map_a[f*6 +: 6]);
      map_match[1] = ok[1] && (node == map_b[f*6 +: 6]);
    end
  endfunction

  task automatic check_fragment_header(input [63:0] h, input integer q, input integer frag);
    reg [1:0] ok;
    begin
      if (h[63:62] != KIND_FRAGMENT) fail($sformatf("fragment %0d header kind %0d", frag, h[63:62]));
      if (h[55:52] != frag) fail($sformatf("fragment header names fragment %0d in fragment %0d", h[55:52], frag));
      if (h[51:46] != so_tag[q]) fail($sformatf("fragment header tag %0d, expected %0d", h[51:46], so_tag[q]));
      if (h[41] != 1'b0) fail("fragment header of a write has the degraded bit set");
      if (h[34:32] != 3'd0) fail("engine drives a nonzero reset epoch");
      if (h[31:0] != page_num(so_page[q])) fail($sformatf("fragment header page %h, expected %h", h[31:0], page_num(so_page[q])));
      if (frag == 0) so_slot = h[45:42];
      else if (h[45:42] != so_slot) fail("fragment headers of one page name different slots");
      ok = map_match(h[61:56], frag, so_map_a[q], so_map_b[q], so_map_ok[q]);
      if (ok == 2'b00)
        fail($sformatf("fragment %0d of tag %0d sent to node %0d against the node map at its acceptance in cycle %0d",
                       frag, so_tag[q], h[61:56], tag_accept[so_tag[q]]));
      so_map_ok[q] = ok;
    end
  endtask

  task automatic check_request(input [63:0] h);
    integer t;
    integer f;
    integer expect_frag;
    integer k;
    reg [1:0] ok;
    reg [63:0] stamped;
    begin
      t = h[51:46];
      f = h[55:52];
      if (h[63:62] != KIND_REQUEST) fail($sformatf("header of kind %0d where a read request must be", h[63:62]));
      if (h[34:32] != 3'd0) fail("engine drives a nonzero reset epoch");
      if (tag_kind[t] != 2 && tag_kind[t] != 3) fail($sformatf("read request for tag %0d, which is not being read", t));
      if (tag_cancel[t] && cycle - tag_cancel_cycle[t] > 4) fail($sformatf("read request for tag %0d after its cancel", t));
      if (h[31:0] != page_num(tag_page[t])) fail($sformatf("request of tag %0d names page %h", t, h[31:0]));
      if (h[41] != (tag_kind[t] == 3)) fail($sformatf("request of tag %0d has degraded bit %b", t, h[41]));
      if (tag_reqs[t] >= 8) fail($sformatf("ninth request for tag %0d", t));

      // Fragment order within a read
      if (tag_kind[t] == 3) begin
        if (tag_deferred[t] && tag_reqs[t] == 0) tag_img[t] = entry_img[tag_entry[t] + 1];
        if (tag_must_wait[t] && entry_state[tag_entry[t] + 1] == 0)
          fail($sformatf("degraded read of tag %0d sends requests while its entry is not valid", t));
        expect_frag = nth_survivor(tag_img[t], tag_reqs[t]);
      end else begin
        expect_frag = tag_reqs[t];
      end
      if (f != expect_frag) fail($sformatf("request of tag %0d for fragment %0d, expected fragment %0d", t, f, expect_frag));

      // Same slot and generation in every request of one read
      if (tag_reqs[t] == 0) begin
        tag_slot[t] = h[45:42];
        tag_gen[t] = h[40:37];
        tag_first_request[t] = cycle;
      end else begin
        if (tag_kind[t] == 3 && h[45:42] != tag_slot[t]) fail($sformatf("requests of tag %0d name different slots", t));
        if (h[40:37] != tag_gen[t]) fail($sformatf("requests of tag %0d carry different generations", t));
      end

      ok = map_match(h[61:56], f, tag_map_a[t], tag_map_b[t], tag_map_ok[t]);
      if (ok == 2'b00)
        fail($sformatf("request of tag %0d for fragment %0d sent to node %0d against the node map at its acceptance in cycle %0d",
                       t, f, h[61:56], tag_accept[t]));
      tag_map_ok[t] = ok;

      // Earlier writes and reads go first
      if (writes_sent < tag_wbefore[t])
        fail($sformatf("request of tag %0d before an earlier write sent its last parity beat", t));
      if (!tag_deferred[t]) begin
        for (k = ord_head; k < tag_seq[t]; k = k + 1) begin
          if (ord_state[k % ORDER_SIZE] == 0) fail($sformatf("requests of tag %0d overtook an earlier read", t));
        end
      end

      tag_reqs[t] = tag_reqs[t] + 1;
      cnt_requests = cnt_requests + 1;
      req_hdr[t*10 + f] = h;
      req_seen[t][f] = 1'b1;
      if (tag_reqs[t] == 8 && ord_state[tag_seq[t] % ORDER_SIZE] == 0) ord_state[tag_seq[t] % ORDER_SIZE] = 1;
      while (ord_head < ord_tail && ord_state[ord_head % ORDER_SIZE] != 0) ord_head = ord_head + 1;

      if (!tag_manual[t]) begin
        stamped = h;
        stamped[34:32] = tp_epoch;
        node_push(2, h[61:56], stamped, tag_page[t], f, 0, tp_rtt + rnd(tp_jitter + 1));
      end
    end
  endtask

  task automatic monitor_south_out;
    integer q;
    integer frag;
    integer beat;
    reg header_taken;
    begin
      header_taken = 1'b0;
      if (south_out_valid || south_out_header_valid) begin
        if (eng_out_credits <= 0) fail("south output transfer without a credit");
        eng_out_credits = eng_out_credits - 1;
        ret_count[(cycle + out_ret_delay) % RETURN_SIZE] += 1;
      end

      if (south_out_valid) begin
        if (so_count == 0) fail("south data beat with no write outstanding");
        q = so_head;
        frag = pos_frag(so_pos);
        beat = pos_beat(so_pos);
        if (south_out_frag != frag || south_out_beat != beat)
          fail($sformatf("south beat of tag %0d is fragment %0d beat %0d, expected fragment %0d beat %0d",
                         so_tag[q], south_out_frag, south_out_beat, frag, beat));
        if (south_out_data != frag_data(so_ver[q], frag, beat))
          fail($sformatf("south data of tag %0d fragment %0d beat %0d differs from the model", so_tag[q], frag, beat));
        if (beat == 0) begin
          if (!south_out_header_valid) fail($sformatf("fragment %0d beat 0 without its header", frag));
          check_fragment_header(south_out_header, q, frag);
          so_node[frag] = south_out_header[61:56];
          header_taken = 1'b1;
        end
        if (mark_first_so < 0) mark_first_so = cycle;
        mark_last_so = cycle;
        cnt_so_data = cnt_so_data + 1;
        if (beat == 3) node_push(1, so_node[frag], 64'd0, so_page[q], frag, so_ver[q], 0);
        so_pos = so_pos + 1;
        if (so_pos == 40) begin
          tag_due[so_tag[q]] = cycle;
          if (offer_armed && offer_trigger == 4 && so_tag[q] == offer_tag && offer_count < 0) offer_count = offer_delay;
          writes_sent = writes_sent + 1;
          so_head = (so_head + 1) % WRITE_SIZE;
          so_count = so_count - 1;
          so_pos = 0;
        end
      end

      if (south_out_header_valid && !header_taken) check_request(south_out_header);
    end
  endtask

  // ------------------------------------------------------------------
  // North read beats

  function automatic [1023:0] expected_line(input integer t, input integer line);
    integer frag;
    integer beat;
    integer img;
    integer base;
    begin
      frag = line / 4;
      beat = line % 4;
      img = tag_img[t];
      expected_line = page_mem[tag_ver[t]*32 + line];
      if (tag_kind[t] == 3 && img >= RANDOM_IMAGE) begin
        base = (img - RANDOM_IMAGE) * REBUILD_VERSIONS * 8 + tag_ver[t] * 8;
        if (image_target(img, 0) == frag) expected_line = rebuild_mem[base + beat];
        if (image_target(img, 1) == frag) expected_line = rebuild_mem[base + 4 + beat];
      end
    end
  endfunction

  task automatic monitor_north_read;
    integer match;
    integer t;
    integer l;
    integer i;
    integer frag;
    integer latency;
    begin
      t = north_rd_tag;
      l = north_rd_line;
      if (tag_kind[t] != 2 && tag_kind[t] != 3) fail($sformatf("read beat for tag %0d, which is not being read", t));
      if (tag_lines[t][l]) fail($sformatf("line %0d of tag %0d sent twice", l, t));
      if (tag_kind[t] == 3 && tag_img[t] >= RANDOM_IMAGE && tag_ver[t] >= REBUILD_VERSIONS)
        fail("bench reads a random-coefficient pattern on a page without rebuilt vectors");
      if (north_rd_data !== expected_line(t, l)) begin
        match = -1;
        for (i = 0; i < VERSIONS * 32; i = i + 1) begin
          if (north_rd_data == page_mem[i]) match = i;
        end
        fail($sformatf("line %0d of tag %0d (kind %0d, image %0d, page %0d version %0d) differs from the model; it equals version %0d line %0d",
                       l, t, tag_kind[t], tag_img[t], tag_page[t], tag_ver[t], match / 32, match % 32));
      end
      tag_lines[t][l] = 1'b1;
      cnt_rd = cnt_rd + 1;
      mark_last_rd = cycle;
      if (tag_lines[t] == 32'hFFFFFFFF) begin
        tag_due[t] = cycle;
        if (offer_armed && offer_trigger == 3 && t == offer_tag && offer_count < 0) offer_count = offer_delay;
      end

      // Count degraded pages for the bandwidth figure
      if (tag_kind[t] == 3) begin
        cnt_degraded_lines = cnt_degraded_lines + 1;
        if (tag_lines[t] == 32'hFFFFFFFF) begin
          i = cnt_degraded_pages % PAGE_MARKS;
          degraded_end_cycle[i] = cycle;
          degraded_end_lines[i] = cnt_degraded_lines;
          degraded_busy[i] = cycle - tag_accept[t];
          degraded_waiting[i] = tag_first_request[t] - tag_accept[t];
          degraded_trip[i] = tag_first_reply[t] - tag_first_request[t];
          cnt_degraded_pages = cnt_degraded_pages + 1;
        end
      end

      // Queries on this line may now be granted
      for (i = 0; i < QUERY_SIZE; i = i + 1) begin
        if (pq_used[i] && pq_tag[i] == t && pq_line[i] == l && pq_inst[i] == tag_inst[t] && pq_state[i] != 1) begin
          pq_state[i] = 1;
          pq_ok_cycle[i] = cycle;
        end
      end

      // Rebuilt-line latency from the last survivor of its word
      frag = l / 4;
      if (tag_measure[t] && tag_kind[t] == 3 &&
          (image_target(tag_img[t], 0) == frag || image_target(tag_img[t], 1) == frag)) begin
        if (word_last[t*4 + l % 4] < 0) fail("bench saw a rebuilt line before any survivor of its word");
        latency = cycle - word_last[t*4 + l % 4];
        lat_count = lat_count + 1;
        if (latency > lat_max) lat_max = latency;
        if (latency > 8 && !latency_late_check)
          fail($sformatf("rebuilt line %0d of tag %0d left %0d cycles after the last survivor of its word", l, t, latency));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Scoreboard queries and grants

  task automatic accept_query;
    integer t;
    integer l;
    integer i;
    integer slot;
    integer waiting;
    begin
      t = north_query_tag;
      l = north_query_line;
      if (qq_count == 0 || qq_tag[qq_head] != t || qq_line[qq_head] != l) fail("bench query queue out of step");
      qq_head = (qq_head + 1) % QUERY_SIZE;
      qq_count = qq_count - 1;
      if (first_query_edge < 0) first_query_edge = release_edges;
      query_accepts = query_accepts + 1;

      waiting = 0;
      slot = -1;
      for (i = 0; i < QUERY_SIZE; i = i + 1) begin
        if (pq_used[i] && pq_state[i] == 0) waiting = waiting + 1;
        if (!pq_used[i] && slot < 0) slot = i;
      end
      if (slot < 0) fail("bench pending query table full");
      pq_used[slot] = 1'b1;
      pq_tag[slot] = t;
      pq_line[slot] = l;
      pq_inst[slot] = tag_inst[t];
      pq_order[slot] = pq_serial;
      pq_serial = pq_serial + 1;
      pq_ok_cycle[slot] = cycle;
      if (tag_kind[t] != 2 && tag_kind[t] != 3) begin
        pq_state[slot] = 1;
      end else if (tag_lines[t][l] || tag_cancel[t]) begin
        pq_state[slot] = 1;
      end else if (tag_accept[t] >= cycle - 2) begin
        pq_state[slot] = 2;
      end else begin
        pq_state[slot] = 0;
        if (waiting >= 8) fail("a ninth waiting query was accepted");
      end
    end
  endtask

  task automatic monitor_grant;
    integer t;
    integer l;
    integer i;
    integer best;
    reg early;
    begin
      t = north_grant_tag;
      l = north_grant_line;
      best = -1;
      early = 1'b0;
      for (i = 0; i < QUERY_SIZE; i = i + 1) begin
        if (pq_used[i] && pq_tag[i] == t && pq_line[i] == l) begin
          if (pq_state[i] == 0) early = 1'b1;
          else if (best < 0 || pq_order[i] < pq_order[best]) best = i;
        end
      end
      if (best < 0) begin
        if (early) fail($sformatf("grant for tag %0d line %0d before the line left", t, l));
        fail($sformatf("grant for tag %0d line %0d with no query", t, l));
      end
      pq_used[best] = 1'b0;
      grant_count = grant_count + 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Deadlines

  task automatic check_overdue;
    integer t;
    integer i;
    integer pending;
    begin
      for (t = 0; t < TAGS; t = t + 1) begin
        if (tag_kind[t] != 0 && tag_due[t] >= 0 && cycle - tag_due[t] > DONE_BOUND)
          fail($sformatf("no done for tag %0d %0d cycles after it completed", t, cycle - tag_due[t]));
        if (due_first[t] >= 0 && cycle - due_first[t] > DONE_BOUND)
          fail($sformatf("no done for a cancel or refused command of tag %0d", t));
      end
      pending = 0;
      for (i = 0; i < QUERY_SIZE; i = i + 1) begin
        if (pq_used[i]) pending = pending + 1;
        if (pq_used[i] && pq_state[i] == 1 && cycle - pq_ok_cycle[i] > GRANT_BOUND)
          fail($sformatf("no grant for tag %0d line %0d", pq_tag[i], pq_line[i]));
      end

      // Readies that the interface keeps high
      if (!north_cmd_ready && possible_slot_holders(0) < SLOTS && !any_cancel_pending(0) && !requests_pending(0))
        cmd_low_cycles = cmd_low_cycles + 1;
      else
        cmd_low_cycles = 0;
      if (cmd_low_cycles > 8)
        fail($sformatf("north_cmd_ready low for %0d cycles with %0d slots possibly held, no request or cancel waiting and opcode %0d at the port",
                       cmd_low_cycles, possible_slot_holders(0), north_cmd_valid ? north_cmd_data[95:92] : 0));
      if (!north_query_ready && pending < 8) query_low_cycles = query_low_cycles + 1;
      else query_low_cycles = 0;
      if (query_low_cycles > 8) fail("north_query_ready low with fewer than eight queries waiting");
    end
  endtask

  // ------------------------------------------------------------------
  // North write beats

  task automatic accept_write;
    begin
      if (north_wr_ready && wq_count == 0) fail("north_wr_ready with no write waiting for data");
      if (north_wr_ready && wq_count > 0 && !wq_enc_ok[wq_head] && entry_state[0] == 0)
        fail("north_wr_ready while the encode entry is not valid");
      if (north_wr_valid && north_wr_ready) begin
        if (wr_line >= 29 && cycle - wr_last_cycle < 3)
          fail($sformatf("line %0d taken %0d cycles after the previous one", wr_line, cycle - wr_last_cycle));
        wr_last_cycle = cycle;
        wr_line = wr_line + 1;
        cnt_wr = cnt_wr + 1;
        if (wr_line == 32) begin
          wr_line = 0;
          wq_head = (wq_head + 1) % WRITE_SIZE;
          wq_count = wq_count - 1;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Core clock edge: monitors first, then the next inputs

  always @(posedge clk) begin : core_edge
    integer i;
    cycle = cycle + 1;

    // South data holds while south_out_valid is low. A beat already in the
    // slices may still land in the cycle that rst_n falls and the next one,
    // and a fragment-9 beat without its credit shows in the cycle after its
    // fragment-8 beat and waits there.
    if (south_out_valid) begin
      south_hold_armed = 1'b1;
    end else if (south_hold_armed && south_out_data !== south_hold_data && (rst_n || assert_edges >= 2)
                 && !(rst_n && south_frag8_last)) begin
      fail($sformatf("south_out_data changed with south_out_valid low (rst_n %b, edge %0d of a core reset, edge %0d after its release)",
                     rst_n, assert_edges, release_edges));
    end
    south_hold_data = south_out_data;
    south_frag8_last = south_out_valid && south_out_frag == 4'd8;

    if (!rst_n) begin
      if (!reset_active) begin
        reset_active = 1'b1;
        reset_count = reset_count + 1;
        clear_trackers();
      end
      release_edges = 0;
      assert_edges = assert_edges + 1;
      peer_edges = 0;
    end else begin
      assert_edges = 0;
      reset_active = 1'b0;
      release_edges = release_edges + 1;
      peer_edges = peer_edges + 1;
    end
    engine_up = rst_n && release_edges > 6;

    // The state is random at power-on until the reset reaches the outputs, so the
    // first three edges of that reset alone are not judged.
    if (!engine_up) begin
      if (rst_n || reset_count > 1 || assert_edges > 3) check_reset_outputs();
    end else begin
      if (release_edges == 7) begin
        if (!north_cmd_ready || !north_query_ready || !south_link_ready)
          fail($sformatf("first cycle after core reset: cmd_ready %b query_ready %b link_ready %b",
                         north_cmd_ready, north_query_ready, south_link_ready));
      end

      // Transfers on the south pins
      monitor_south_out();
      if (si_sent) begin
        cnt_si = cnt_si + 1;
        last_si_cycle = cycle;
        if (si_sent_hdr == si_previous_hdr && si_previous_cycle == cycle - 1 && si_sent_hdr[41]) si_repeats = si_repeats + 1;
        si_previous_hdr = si_sent_hdr;
        si_previous_cycle = cycle;
        if (mark_first_si < 0) mark_first_si = cycle;
        i = si_sent_hdr[51:46];
        if (si_sent_hdr[63:62] == KIND_REPLY && si_sent_hdr[41] && tag_measure[i] &&
            si_sent_hdr[45:42] == tag_slot[i] && si_sent_hdr[40:37] == tag_gen[i])
          word_last[i*4 + si_sent_hdr[36:35]] = cycle;
        if (si_sent_hdr[63:62] == KIND_REPLY && si_sent_hdr[41] && tag_kind[i] == 3 && tag_first_reply[i] < 0)
          tag_first_reply[i] = cycle;
      end

      // Transfers on the north pins
      // A tag stays busy in the cycle of its completion, so a command offered in
      // that cycle is judged before the completion frees the tag.
      if (north_rd_valid && north_rd_ready) monitor_north_read();
      if (north_grant_valid) monitor_grant();
      accept_write();
      if (north_cmd_valid && north_cmd_ready) begin
        if (north_done_valid && north_done_status < 2 && north_done_tag == north_cmd_data[91:86] &&
            north_cmd_data[95:92] >= OP_WRITE && north_cmd_data[95:92] <= OP_DEGRADED)
          reuse_at_done = reuse_at_done + 1;
        accept_command();
      end
      if (north_done_valid) monitor_done();
      if (north_query_valid && north_query_ready) accept_query();

      // Credits granted by the engine
      if (south_in_credit) begin
        if (!peer_up) fail("south_in_credit granted to a transport that is not ready");
        tp_in_credits = tp_in_credits + 1;
        if (tp_in_credits > IN_CREDITS) fail("engine granted more than eight south input credits");
      end
      if (out_credit_real) eng_out_credits = eng_out_credits + 1;

      check_overdue();
    end

    // Transport side
    tp_out_avail = tp_out_avail + ret_count[cycle % RETURN_SIZE];
    ret_count[cycle % RETURN_SIZE] = 0;
    if (rst_n && peer_edges >= peer_delay) peer_up = 1'b1;
    south_peer_ready <= #(drive_ns) peer_up;
    node_step();
    drive_south_in();
    drive_out_credit();

    // Page cache side
    if (offer_count == 0) begin
      offer_armed = 1'b0;
      enqueue_command(offer_op, offer_tag, 0, offer_page, 0, 1, 0, 0);
    end
    if (offer_count >= 0) offer_count = offer_count - 1;
    if (cq_count > 0 && !cmd_hold && rnd(100) >= cmd_gap) begin
      north_cmd_valid <= #(drive_ns) 1'b1;
      north_cmd_data <= #(drive_ns) cq_word[cq_head];
    end else begin
      north_cmd_valid <= #(drive_ns) 1'b0;
    end
    if (wq_count > 0 && !wr_hold && rnd(100) >= wr_gap) begin
      north_wr_valid <= #(drive_ns) 1'b1;
      north_wr_data <= #(drive_ns) page_mem[wq_ver[wq_head]*32 + wr_line];
    end else begin
      north_wr_valid <= #(drive_ns) 1'b0;
    end
    if (qq_count > 0 && rnd(100) >= query_gap) begin
      north_query_valid <= #(drive_ns) 1'b1;
      north_query_tag <= #(drive_ns) qq_tag[qq_head];
      north_query_line <= #(drive_ns) qq_line[qq_head];
    end else begin
      north_query_valid <= #(drive_ns) 1'b0;
    end
    north_rd_ready <= #(drive_ns) (cycle >= rd_stall_until) && (rnd(100) >= rd_gap);

    if (cycle > cycle_limit) fail("watchdog: cycle limit reached");
  end

  // ------------------------------------------------------------------
  // Register ring: monitor on ring_clk

  reg [15:0] rf_hdr [0:63];
  reg [15:0] rf_data [0:63];
  real       rf_time [0:63];
  integer    rf_head = 0;
  integer    rf_count = 0;
  integer    ring_expect = 0;
  reg        ring_tolerate = 1'b0;
  reg        ring_busy = 1'b0;
  integer    ring_release_edges = 0;
  integer    ring_reset_edges = 0;
  integer    ring_assert_edges = 0;
  integer    ring_resets = 0;
  integer    rcap_state = 0;
  reg [15:0] rcap_hdr = 16'd0;
  integer    rcap_cycle = 0;
  integer    ring_sent_cycle = 0;
  integer    ring_hop_latency = 0;
  reg        rprev_valid = 1'b0;

  always @(posedge ring_clk) begin : ring_edge
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      if (ring_assert_edges == 0) ring_resets = ring_resets + 1;
      ring_reset_edges = ring_reset_edges + 1;
      ring_assert_edges = ring_assert_edges + 1;
      ring_release_edges = 0;
      rcap_state = 0;
      if (ring_out_valid && (ring_resets > 1 || ring_assert_edges > 2))
        fail($sformatf("ring_out_valid high %0d ring_clk edges into a ring reset", ring_assert_edges));
    end else begin
      ring_assert_edges = 0;
      ring_release_edges = ring_release_edges + 1;
      if (ring_release_edges <= 3) begin
        if (ring_out_valid) fail("ring_out_valid high before the node leaves ring reset");
        rcap_state = 0;
      end else if (ring_out_valid) begin
        if (!rprev_valid) begin
          rcap_hdr = ring_out_data;
          rcap_cycle = ring_cycle;
          rcap_state = 1;
        end else if (rcap_state == 1) begin
          if (ring_expect == 0 && !ring_tolerate)
            fail($sformatf("unexpected ring message %h %h", rcap_hdr, ring_out_data));
          if (rf_count == 64) fail("bench ring response queue overflow");
          rf_hdr[(rf_head + rf_count) % 64] = rcap_hdr;
          rf_data[(rf_head + rf_count) % 64] = ring_out_data;
          rf_time[(rf_head + rf_count) % 64] = $realtime;
          rf_count = rf_count + 1;
          ring_hop_latency = rcap_cycle - ring_sent_cycle;
          rcap_state = 2;
        end else if (rcap_state == 2) begin
          fail("ring message longer than two words");
        end
      end else begin
        if (rcap_state == 1) fail("ring message of one word");
        rcap_state = 0;
      end
    end
    rprev_valid = ring_out_valid && ring_rst_n;
  end

  // ------------------------------------------------------------------
  // Register ring: master tasks, one message in flight

  real    ring_last_time = 0.0;
  real    ring_start_time = 0.0;

  task automatic ring_send(input [15:0] hdr, input [15:0] data);
    begin
      @(negedge ring_clk);
      ring_sent_cycle = ring_cycle + 1;
      ring_in_valid = 1'b1;
      ring_in_data = hdr;
      @(negedge ring_clk);
      ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'd0;
    end
  endtask

  // status 0 done, 1 refused, 2 busy; 4 means that a ring reset took the message
  task automatic serve_ring_access(input [1:0] kind, input [7:0] addr, input [15:0] wdata,
                             output integer status, output [15:0] rdata);
    integer waited;
    integer resets;
    reg lost;
    begin
      while (ring_busy) @(negedge ring_clk);
      ring_busy = 1'b1;
      ring_expect = 1;
      lost = 1'b0;
      resets = ring_reset_edges;
      @(negedge ring_clk);
      ring_start_time = $realtime;
      ring_in_valid = 1'b1;
      ring_in_data = {kind, 4'd0, 2'd0, addr};
      @(negedge ring_clk);
      ring_in_data = wdata;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'd0;
      waited = 0;
      while (rf_count == 0 && !lost) begin
        @(negedge ring_clk);
        if (!ring_rst_n || ring_reset_edges != resets) lost = 1'b1;
        waited = waited + 1;
        if (waited > RING_TIMEOUT) fail($sformatf("no ring response for address %h", addr));
      end
      if (lost && rf_count == 0) begin
        status = 4;
        rdata = 16'd0;
      end else begin
        if (rf_hdr[rf_head][15:14] != RING_RESPONSE || rf_hdr[rf_head][13:10] != 4'd0 || rf_hdr[rf_head][7:0] != addr)
          fail($sformatf("ring response %h to a request for address %h", rf_hdr[rf_head], addr));
        status = rf_hdr[rf_head][9:8];
        rdata = rf_data[rf_head];
        ring_last_time = rf_time[rf_head];
        rf_head = (rf_head + 1) % 64;
        rf_count = rf_count - 1;
        if (kind == RING_WRITE && status != 2 && rdata != wdata)
          fail($sformatf("ring write response for %h returns %h, not the written %h", addr, rdata, wdata));
      end
      ring_expect = 0;
      ring_busy = 1'b0;
    end
  endtask

  task automatic ring_write(input [7:0] addr, input [15:0] value, input integer expect_status);
    integer status;
    reg [15:0] rdata;
    begin
      ring_access(RING_WRITE, addr, value, status, rdata);
      if (status != expect_status)
        fail($sformatf("ring write of %h to %h: status %0d, expected %0d", value, addr, status, expect_status));
    end
  endtask

  task automatic ring_read(input [7:0] addr, output [15:0] value);
    integer status;
    begin
      ring_access(RING_READ, addr, 16'd0, status, value);
      if (status != 0) fail($sformatf("ring read of %h: status %0d", addr, status));
    end
  endtask

  task automatic ring_expect_read(input [7:0] addr, input [15:0] expected);
    reg [15:0] value;
    begin
      ring_read(addr, value);
      if (value != expected) fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic check_dropped(input integer expected);
    reg [15:0] value;
    begin
      ring_read(REG_DROPPED, value);
      if (value != expected) fail($sformatf("DROPPED reads %0d, the model counts %0d", value, expected));
    end
  endtask

  // Valid bits change state as the write crosses, so the bench holds them uncertain until the response
  task automatic serve_set_valid(input [4:0] bits);
    integer e;
    integer t;
    begin
      for (e = 0; e < 5; e = e + 1) begin
        if (bits[e] != valid_shadow[e]) entry_state[e] = 2;
      end

      // A degraded read that has not sent its requests may meet the cleared bit inside the engine
      for (t = 0; t < TAGS; t = t + 1) begin
        if (tag_kind[t] == 3 && tag_reqs[t] == 0 && !bits[tag_entry[t] + 1]) begin
          tag_deferred[t] = 1'b1;
          if (ord_state[tag_seq[t] % ORDER_SIZE] == 0) ord_state[tag_seq[t] % ORDER_SIZE] = 2;
        end
      end
      ring_write(REG_VALID, {11'd0, bits}, 0);
      valid_shadow = bits;
      for (e = 0; e < 5; e = e + 1) entry_state[e] = bits[e] ? 1 : 0;
    end
  endtask

  task automatic serve_wait_entry_free(input integer e);
    reg [15:0] value;
    integer polls;
    begin
      polls = 0;
      ring_read(REG_IN_USE, value);
      while (value[e]) begin
        polls = polls + 1;
        if (polls > 2000) fail($sformatf("entry %0d stays in use", e));
        repeat (20) @(negedge ring_clk);
        ring_read(REG_IN_USE, value);
      end
    end
  endtask

  // Load an entry the way the interface asks: clear valid, wait for it to be free, write, set valid
  task automatic serve_load_entry(input integer e, input integer img, input integer verify);
    integer w;
    begin
      serve_set_valid(valid_shadow & ~(5'd1 << e));
      serve_wait_entry_free(e);
      for (w = 0; w < 12; w = w + 1) ring_write(8'h10 * (e + 1) + w, coef_mem[img*12 + w], 0);
      if (verify) begin
        for (w = 0; w < 12; w = w + 1) ring_expect_read(8'h10 * (e + 1) + w, coef_mem[img*12 + w]);
      end
      entry_img[e] = img;
      serve_set_valid(valid_shadow | (5'd1 << e));
    end
  endtask

  task automatic serve_write_node(input integer f, input [5:0] node);
    begin
      map_next = map_cur;
      map_next[f*6 +: 6] = node;
      map_changing = 1'b1;
      ring_write(8'h80 + f, {10'd0, node}, 0);
      map_cur = map_next;
      note($sformatf("NODE %0d = %0d answered", f, node));
      map_changing = 1'b0;
    end
  endtask

  task automatic serve_load_node_map(input integer m, input integer verify);
    integer f;
    begin
      for (f = 0; f < 10; f = f + 1) serve_write_node(f, node_mem[m*10 + f][5:0]);
      if (verify) begin
        for (f = 0; f < 10; f = f + 1) ring_expect_read(8'h80 + f, node_mem[m*10 + f]);
      end
    end
  endtask

  // Image index of the pattern that loses fragments a and b
  function automatic integer pair_image(input integer a, input integer b);
    integer x;
    integer y;
    begin
      x = (a < b) ? a : b;
      y = (a < b) ? b : a;
      pair_image = 1 + x * 9 - (x * (x - 1)) / 2 + (y - x - 1);
    end
  endfunction

  task automatic serve_configure(input integer map, input integer verify);
    integer e;
    begin
      note("configuring node map and coefficient entries over the ring");
      ring_expect_read(REG_ID, ID_VALUE);
      serve_load_node_map(map, verify);
      default_images[0] = 0;
      default_images[1] = pair_image(2, 5);
      default_images[2] = pair_image(1, 9);
      default_images[3] = pair_image(4, 8);
      default_images[4] = pair_image(0, 7);
      for (e = 0; e < entry_count; e = e + 1) serve_load_entry(e, default_images[e], verify && e < 2);
    end
  endtask

  // ------------------------------------------------------------------
  // Test steps on the core clock

  task automatic cycles(input integer n);
    begin
      repeat (n) @(negedge clk);
    end
  endtask

  task automatic serve_push_cmd(input [3:0] op, input integer t, input integer entry, input integer p, input integer v,
                          input integer manual, input integer measure, input integer counted);
    begin
      while (cq_count >= CMD_SIZE) @(negedge clk);
      enqueue_command(op, t, entry, p, v, manual, measure, counted);
    end
  endtask

  // Queue a command without waiting, also from the clock edge
  task automatic enqueue_command(input [3:0] op, input integer t, input integer entry, input integer p, input integer v,
                                 input integer manual, input integer measure, input integer counted);
    integer idx;
    begin
      if (cq_count >= CMD_SIZE) fail("bench command queue overflow");
      idx = (cq_head + cq_count) % CMD_SIZE;
      cq_word[idx] = {op, t[5:0], entry[1:0], 52'd0, page_num(p)};
      cq_page[idx] = p;
      cq_ver[idx] = v;
      cq_manual[idx] = manual;
      cq_measure[idx] = measure;
      cq_counted[idx] = counted;
      cq_count = cq_count + 1;
      if (counted) begin
        tag_inuse[t] = 1'b1;
        if (op == OP_WRITE) page_writers[p] += 1;
        else page_readers[p] += 1;
      end
    end
  endtask

  task automatic push_raw(input [95:0] word);
    integer idx;
    begin
      idx = (cq_head + cq_count) % CMD_SIZE;
      cq_word[idx] = word;
      cq_page[idx] = 0;
      cq_ver[idx] = 0;
      cq_manual[idx] = 1'b0;
      cq_measure[idx] = 1'b0;
      cq_counted[idx] = 1'b0;
      cq_count = cq_count + 1;
    end
  endtask

  function automatic integer new_version(input integer p);
    integer v;
    begin
      v = rnd(VERSIONS);
      if (v == page_ver[p]) v = (v + 1 + rnd(VERSIONS - 1)) % VERSIONS;
      new_version = v;
    end
  endfunction

  task automatic do_write(input integer t, input integer p);
    begin
      push_cmd(OP_WRITE, t, 0, p, new_version(p), 0, 0, 1);
    end
  endtask

  task automatic do_read(input integer t, input integer p, input integer manual);
    begin
      push_cmd(OP_READ, t, 0, p, 0, manual, 0, 1);
    end
  endtask

  task automatic do_degraded(input integer t, input integer p, input integer e, input integer manual, input integer measure);
    begin
      push_cmd(OP_DEGRADED, t, e, p, 0, manual, measure, 1);
    end
  endtask

  task automatic do_cancel(input integer t);
    begin
      push_cmd(OP_CANCEL, t, 0, 0, 0, 0, 0, 0);
    end
  endtask

  task automatic do_query(input integer t, input integer l);
    begin
      while (qq_count >= QUERY_SIZE) @(negedge clk);
      qq_tag[(qq_head + qq_count) % QUERY_SIZE] = t;
      qq_line[(qq_head + qq_count) % QUERY_SIZE] = l;
      qq_count = qq_count + 1;
    end
  endtask

  function automatic integer pick_tag(input integer lo, input integer hi);
    integer t;
    integer tries;
    begin
      pick_tag = -1;
      for (tries = 0; tries < 64 && pick_tag < 0; tries = tries + 1) begin
        t = lo + rnd(hi - lo + 1);
        if (!tag_inuse[t] && tag_kind[t] == 0 && due_nothing[t] == 0 && due_refused[t] == 0) pick_tag = t;
      end
      for (t = lo; t <= hi && pick_tag < 0; t = t + 1) begin
        if (!tag_inuse[t] && tag_kind[t] == 0 && due_nothing[t] == 0 && due_refused[t] == 0) pick_tag = t;
      end
    end
  endfunction

  task automatic serve_get_tag(input integer lo, input integer hi, output integer t);
    integer waited;
    begin
      waited = 0;
      t = pick_tag(lo, hi);
      while (t < 0) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > 20000) fail("bench found no free tag");
        t = pick_tag(lo, hi);
      end
    end
  endtask

  // Pages for writes have no read or write outstanding, pages for reads no write
  function automatic integer pick_page(input integer lo, input integer hi, input integer for_write, input integer max_ver);
    integer p;
    integer tries;
    reg ok;
    begin
      pick_page = -1;
      for (tries = 0; tries < 200 && pick_page < 0; tries = tries + 1) begin
        p = lo + rnd(hi - lo + 1);
        if (for_write) ok = page_readers[p] == 0 && page_writers[p] == 0;
        else ok = page_known[p] && page_writers[p] == 0 && page_ver[p] < max_ver;
        if (ok) pick_page = p;
      end
    end
  endfunction

  task automatic serve_get_page(input integer lo, input integer hi, input integer for_write, input integer max_ver, output integer p);
    integer waited;
    begin
      waited = 0;
      p = pick_page(lo, hi, for_write, max_ver);
      while (p < 0) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > 20000) fail("bench found no usable page");
        p = pick_page(lo, hi, for_write, max_ver);
      end
    end
  endtask

  function automatic reg engine_busy(input integer dummy);
    integer t;
    integer i;
    begin
      engine_busy = (cq_count > 0) || (qq_count > 0) || (inj_count > 0) || (wq_count > 0) || (so_count > 0);
      for (t = 0; t < TAGS; t = t + 1) begin
        if (tag_kind[t] != 0 || due_nothing[t] > 0 || due_refused[t] > 0) engine_busy = 1'b1;
      end
      for (i = 0; i < QUERY_SIZE; i = i + 1) begin
        if (pq_used[i]) engine_busy = 1'b1;
      end
    end
  endfunction

  function automatic integer nodes_pending(input integer dummy);
    integer q;
    begin
      nodes_pending = pool_count;
      for (q = 0; q < NODE_QUEUES; q = q + 1) nodes_pending = nodes_pending + nq_count[q];
    end
  endfunction

  // Wait until every command is done; with credits set, also until the transport holds every input credit
  task automatic serve_wait_idle(input integer limit, input integer credits);
    integer start;
    begin
      start = cycle;
      while (engine_busy(0)) begin
        @(negedge clk);
        if (cycle - start > limit) report_busy("engine did not finish its commands");
      end
      if (credits) begin
        while (nodes_pending(0) > 0 || tp_in_credits != IN_CREDITS || !south_in_credits_quiet(0)) begin
          @(negedge clk);
          if (cycle - start > limit + 4000)
            fail($sformatf("transport holds %0d of %0d south input credits when idle", tp_in_credits, IN_CREDITS));
        end
      end
    end
  endtask

  function automatic reg south_in_credits_quiet(input integer dummy);
    begin
      south_in_credits_quiet = !south_in_valid && !south_in_credit;
    end
  endfunction

  task automatic report_busy(input string message);
    integer t;
    begin
      for (t = 0; t < TAGS; t = t + 1) begin
        if (tag_kind[t] != 0)
          $display("  tag %0d kind %0d page %0d lines %h requests %0d due %0d cancel %b manual %b",
                   t, tag_kind[t], tag_page[t], tag_lines[t], tag_reqs[t], tag_due[t], tag_cancel[t], tag_manual[t]);
        if (due_nothing[t] > 0 || due_refused[t] > 0)
          $display("  tag %0d waits for %0d status-2 and %0d status-3 dones", t, due_nothing[t], due_refused[t]);
      end
      $display("  commands queued %0d, writes %0d/%0d, south position %0d, queries queued %0d, injects %0d",
               cq_count, wq_count, so_count, so_pos, qq_count, inj_count);
      fail(message);
    end
  endtask

  task automatic serve_wait_tag_done(input integer t, input integer limit);
    integer start;
    begin
      start = cycle;
      while (tag_inuse[t] || tag_kind[t] != 0) begin
        @(negedge clk);
        if (cycle - start > limit) report_busy($sformatf("tag %0d did not finish", t));
      end
    end
  endtask

  task automatic serve_wait_requests(input integer t, input integer n, input integer limit);
    integer start;
    begin
      start = cycle;
      while (tag_kind[t] == 0 || tag_reqs[t] < n) begin
        @(negedge clk);
        if (cycle - start > limit) report_busy($sformatf("tag %0d sent %0d of %0d requests", t, tag_reqs[t], n));
      end
    end
  endtask

  // Reply beats that the test places itself
  task automatic inject_raw(input [63:0] hdr, input integer ver, input integer gap);
    begin
      while (inj_count >= INJECT_SIZE) @(negedge clk);
      inj_hdr[(inj_head + inj_count) % INJECT_SIZE] = hdr;
      inj_ver[(inj_head + inj_count) % INJECT_SIZE] = ver;
      inj_gap[(inj_head + inj_count) % INJECT_SIZE] = gap;
      inj_count = inj_count + 1;
    end
  endtask

  function automatic [63:0] reply_header(input integer t, input integer f, input integer b, input integer mod);
    reg [63:0] hdr;
    integer first;
    integer i;
    begin
      first = -1;
      for (i = 9; i >= 0; i = i - 1) begin
        if (req_seen[t][i]) first = i;
      end
      if (req_seen[t][f]) begin
        hdr = req_hdr[t*10 + f];
      end else begin
        hdr = req_hdr[t*10 + (first < 0 ? 0 : first)];
        hdr[55:52] = f;
        hdr[61:56] = tag_map_a[t][f*6 +: 6];
      end
      hdr[63:62] = KIND_REPLY;
      hdr[36:35] = b;
      hdr[34:32] = tp_epoch;
      case (mod)
        MOD_GEN: hdr[40:37] = hdr[40:37] + 4'd1;
        MOD_KIND_REQUEST: hdr[63:62] = KIND_REQUEST;
        MOD_KIND_FRAGMENT: hdr[63:62] = KIND_FRAGMENT;
        MOD_KIND_ZERO: hdr[63:62] = 2'd0;
        MOD_SLOT: hdr[45:42] = hdr[45:42] + 4'd1;
        MOD_TAG: hdr[51:46] = hdr[51:46] + 6'd1;
        default: ;
      endcase
      reply_header = hdr;
    end
  endfunction

  task automatic serve_inject(input integer t, input integer f, input integer b, input integer mod, input integer gap);
    begin
      if (req_seen[t] == 10'd0) fail($sformatf("bench injects a reply for tag %0d before any request", t));
      inject_raw(reply_header(t, f, b, mod), store_ver[tag_page[t]*10 + f], gap);
    end
  endtask

  task automatic wait_injected;
    begin
      while (inj_count > 0) @(negedge clk);
      cycles(2);
    end
  endtask

  // Survivor orders: 0 fragment order, 1 word order, 2 word order one cycle apart,
  // 3 pairs of fragments two cycles apart, 4 reverse fragment order, 5 random
  task automatic serve_inject_survivors(input integer t, input integer order, input integer skip_frag);
    integer n;
    integer b;
    integer f;
    integer i;
    integer j;
    integer k;
    integer frags [0:7];
    integer list_f [0:31];
    integer list_b [0:31];
    integer count;
    integer tmp;
    begin
      for (n = 0; n < 8; n = n + 1) frags[n] = nth_survivor(tag_img[t], n);
      count = 0;
      case (order)
        1, 2: begin
          for (b = 0; b < 4; b = b + 1)
            for (n = 0; n < 8; n = n + 1) begin
              list_f[count] = frags[n];
              list_b[count] = b;
              count = count + 1;
            end
        end
        3: begin
          for (k = 0; k < 2; k = k + 1)
            for (n = 0; n < 8; n = n + 1)
              for (b = 2*k; b < 2*k + 2; b = b + 1) begin
                list_f[count] = frags[n];
                list_b[count] = b;
                count = count + 1;
              end
        end
        4: begin
          for (n = 7; n >= 0; n = n - 1)
            for (b = 0; b < 4; b = b + 1) begin
              list_f[count] = frags[n];
              list_b[count] = b;
              count = count + 1;
            end
        end
        default: begin
          for (n = 0; n < 8; n = n + 1)
            for (b = 0; b < 4; b = b + 1) begin
              list_f[count] = frags[n];
              list_b[count] = b;
              count = count + 1;
            end
        end
      endcase
      if (order == 5) begin
        for (i = 31; i > 0; i = i - 1) begin
          j = rnd(i + 1);
          tmp = list_f[i];
          list_f[i] = list_f[j];
          list_f[j] = tmp;
          tmp = list_b[i];
          list_b[i] = list_b[j];
          list_b[j] = tmp;
        end
      end
      for (i = 0; i < 32; i = i + 1) begin
        f = list_f[i];
        if (f != skip_frag) serve_inject(t, f, list_b[i], MOD_NONE, (order == 2) ? 1 : 0);
      end
    end
  endtask

  task automatic serve_inject_healthy(input integer t, input integer random_order);
    integer i;
    integer j;
    integer tmp;
    integer lines [0:31];
    begin
      for (i = 0; i < 32; i = i + 1) lines[i] = i;
      if (random_order) begin
        for (i = 31; i > 0; i = i - 1) begin
          j = rnd(i + 1);
          tmp = lines[i];
          lines[i] = lines[j];
          lines[j] = tmp;
        end
      end
      for (i = 0; i < 32; i = i + 1) serve_inject(t, lines[i] / 4, lines[i] % 4, MOD_NONE, 0);
    end
  endtask

  task automatic set_traffic_knobs(input integer level);
    begin
      if (level == 0) begin
        cmd_gap = 0;
        wr_gap = 0;
        query_gap = 0;
        rd_gap = 0;
        si_gap = 0;
        out_gap = 0;
      end else begin
        cmd_gap = rnd(40);
        wr_gap = rnd(40);
        query_gap = rnd(40);
        rd_gap = rnd(60);
        si_gap = rnd(50);
        out_gap = rnd(50);
        tp_rtt = 10 + rnd(200);
        tp_jitter = rnd(100);
        tp_mode = rnd(2);
      end
    end
  endtask

  // Random commands: weights of write, read, degraded read, cancel and query out of 100
  task automatic serve_random_traffic(input integer count, input integer w_write, input integer w_read,
                                input integer w_degraded, input integer w_cancel);
    integer i;
    integer r;
    integer t;
    integer p;
    integer e;
    integer tries;
    begin
      for (i = 0; i < count; i = i + 1) begin
        while (cq_count > 3) @(negedge clk);
        r = rnd(100);
        if (r < w_write) begin
          serve_get_tag(0, 59, t);
          serve_get_page(0, PAGES - 1, 1, VERSIONS, p);
          serve_push_cmd(OP_WRITE, t, 0, p, new_version(p), 0, 0, 1);
        end else if (r < w_write + w_read) begin
          serve_get_tag(0, 59, t);
          serve_get_page(0, PAGES - 1, 0, VERSIONS, p);
          serve_push_cmd(OP_READ, t, 0, p, 0, 0, 0, 1);
        end else if (r < w_write + w_read + w_degraded) begin
          e = 1 + rnd(4);
          if (entry_state[e] == 1) begin
            serve_get_tag(0, 59, t);
            serve_get_page(0, PAGES - 1, 0, (entry_img[e] >= RANDOM_IMAGE) ? REBUILD_VERSIONS : VERSIONS, p);
            serve_push_cmd(OP_DEGRADED, t, e - 1, p, 0, 0, 0, 1);
          end
        end else if (r < w_write + w_read + w_degraded + w_cancel) begin
          t = -1;
          for (tries = 0; tries < 32 && t < 0; tries = tries + 1) begin
            r = rnd(60);
            if ((tag_kind[r] == 2 || tag_kind[r] == 3) && !tag_cancel[r] && tag_inuse[r]) t = r;
          end
          if (t >= 0) begin
            serve_push_cmd(OP_CANCEL, t, 0, 0, 0, 0, 0, 0);
            cycles(2);
          end
        end else begin
          do_query(rnd(64), rnd(32));
        end
        cycles(rnd(12));
      end
    end
  endtask

  // Quiet measurement of a write burst and a healthy-read burst
  task automatic serve_measure_rates(output integer write_cycles, output integer read_cycles);
    integer i;
    integer t;
    integer p;
    integer saved_rtt;
    integer saved_mode;
    begin
      set_traffic_knobs(0);
      saved_rtt = tp_rtt;
      saved_mode = tp_mode;
      tp_rtt = 30;
      tp_jitter = 0;
      tp_mode = 0;
      serve_wait_idle(20000, 1);
      mark_first_so = -1;
      for (i = 0; i < 4; i = i + 1) begin
        serve_get_tag(0, 59, t);
        serve_get_page(0, PAGES - 1, 1, VERSIONS, p);
        serve_push_cmd(OP_WRITE, t, 0, p, new_version(p), 0, 0, 1);
      end
      serve_wait_idle(20000, 1);
      write_cycles = mark_last_so - mark_first_so + 1;
      mark_first_si = -1;
      for (i = 0; i < 6; i = i + 1) begin
        serve_get_tag(0, 59, t);
        serve_get_page(0, PAGES - 1, 0, VERSIONS, p);
        serve_push_cmd(OP_READ, t, 0, p, 0, 0, 0, 1);
      end
      serve_wait_idle(20000, 1);
      read_cycles = mark_last_rd - mark_first_si + 1;
      tp_rtt = saved_rtt;
      tp_mode = saved_mode;
      note($sformatf("rates: 4 written pages in %0d cycles, 6 read pages in %0d cycles", write_cycles, read_cycles));
    end
  endtask

  task automatic pass;
    begin
      wait_idle(40000, 1);
      cycles(20);
      note($sformatf("%0d dones, %0d grants, %0d refused, %0d resets, worst rebuilt-line latency %0d over %0d lines",
                     done_count, grant_count, refused_count, reset_count, lat_max, lat_count));
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  // The offset is in thousandths of a clock period after the edge
  task automatic core_reset_pulse(input integer offset);
    begin
      @(posedge clk);
      #(period_ns * offset / 1000.0);
      rst_n = 1'b0;
      core_reset_time = $realtime;
      repeat (8) @(posedge clk);
      #(period_ns * offset / 1000.0);
      rst_n = 1'b1;
    end
  endtask

  task automatic ring_reset_pulse;
    begin
      @(negedge ring_clk);
      #0.7;
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #0.9;
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic wait_engine_up;
    begin
      while (!engine_up) @(negedge clk);
    end
  endtask

  // Commands not yet taken are dropped with the page cache's own link logic
  task automatic flush_command_queue;
    begin
      cq_count = 0;
      qq_count = 0;
      clear_trackers();
    end
  endtask


  // ------------------------------------------------------------------
  // Step processes. Verilator builds the code of a task at every call, so the
  // long steps run in one process each and the test thread only hands them over.

  integer default_images [0:4];
  integer entry_count = 0;

  reg [1:0]  ra_kind = 2'd0;
  reg [7:0]  ra_addr = 8'd0;
  reg [15:0] ra_wdata = 16'd0;
  integer    ra_status = 0;
  reg [15:0] ra_rdata = 16'd0;
  reg        ra_pending = 1'b0;
  integer    ra_issued = 0;
  integer    ra_served = 0;

  task automatic ring_access(input [1:0] kind, input [7:0] addr, input [15:0] wdata,
                             output integer status, output [15:0] rdata);
    integer mine;
    begin
      while (ra_pending) @(negedge ring_clk);
      ra_pending = 1'b1;
      ra_kind = kind;
      ra_addr = addr;
      ra_wdata = wdata;
      ra_issued = ra_issued + 1;
      mine = ra_issued;
      while (ra_served < mine) @(negedge ring_clk);
      status = ra_status;
      rdata = ra_rdata;
      ra_pending = 1'b0;
    end
  endtask

  initial begin : ring_access_process
    integer status;
    reg [15:0] rdata;
    forever begin
      while (!(ra_pending && ra_served < ra_issued)) @(negedge ring_clk);
      serve_ring_access(ra_kind, ra_addr, ra_wdata, status, rdata);
      ra_status = status;
      ra_rdata = rdata;
      ra_served = ra_served + 1;
    end
  end

  integer rc_op = 0;
  integer rc_a = 0;
  integer rc_b = 0;
  integer rc_c = 0;
  reg     rc_pending = 1'b0;
  integer rc_issued = 0;
  integer rc_served = 0;

  task automatic ring_control(input integer op, input integer a, input integer b, input integer c);
    integer mine;
    begin
      while (rc_pending) @(negedge ring_clk);
      rc_pending = 1'b1;
      rc_op = op;
      rc_a = a;
      rc_b = b;
      rc_c = c;
      rc_issued = rc_issued + 1;
      mine = rc_issued;
      while (rc_served < mine) @(negedge ring_clk);
      rc_pending = 1'b0;
    end
  endtask

  initial begin : ring_control_process
    forever begin
      while (!(rc_pending && rc_served < rc_issued)) @(negedge ring_clk);
      case (rc_op)
        1: serve_set_valid(rc_a);
        2: serve_wait_entry_free(rc_a);
        3: serve_load_entry(rc_a, rc_b, rc_c);
        4: serve_write_node(rc_a, rc_b);
        5: serve_load_node_map(rc_a, rc_b);
        default: serve_configure(rc_a, rc_b);
      endcase
      rc_served = rc_served + 1;
    end
  end

  task automatic set_valid(input [4:0] bits);
    ring_control(1, bits, 0, 0);
  endtask

  task automatic wait_entry_free(input integer e);
    ring_control(2, e, 0, 0);
  endtask

  task automatic load_entry(input integer e, input integer img, input integer verify);
    ring_control(3, e, img, verify);
  endtask

  task automatic write_node(input integer f, input [5:0] node);
    ring_control(4, f, node, 0);
  endtask

  task automatic load_node_map(input integer m, input integer verify);
    ring_control(5, m, verify, 0);
  endtask

  task automatic configure(input integer map, input integer verify);
    ring_control(6, map, verify, 0);
  endtask

  integer cs_op = 0;
  integer cs_a = 0;
  integer cs_b = 0;
  integer cs_c = 0;
  integer cs_d = 0;
  integer cs_e = 0;
  integer cs_f = 0;
  integer cs_res0 = 0;
  integer cs_res1 = 0;
  reg     cs_pending = 1'b0;
  integer cs_issued = 0;
  integer cs_served = 0;

  // A started step holds the process until it is finished, so one step is open at a time
  task automatic core_step_start(input integer op, input integer a, input integer b, input integer c,
                                 input integer d, input integer e, input integer f);
    begin
      while (cs_pending) @(negedge clk);
      cs_pending = 1'b1;
      cs_op = op;
      cs_a = a;
      cs_b = b;
      cs_c = c;
      cs_d = d;
      cs_e = e;
      cs_f = f;
      cs_issued = cs_issued + 1;
    end
  endtask

  task automatic core_step_finish;
    begin
      while (cs_served < cs_issued) @(negedge clk);
      cs_pending = 1'b0;
    end
  endtask

  task automatic core_step(input integer op, input integer a, input integer b, input integer c,
                           input integer d, input integer e, input integer f);
    begin
      core_step_start(op, a, b, c, d, e, f);
      core_step_finish();
    end
  endtask

  initial begin : core_step_process
    integer r0;
    integer r1;
    forever begin
      while (!(cs_pending && cs_served < cs_issued)) @(negedge clk);
      case (cs_op)
        1: serve_inject_survivors(cs_a, cs_b, cs_c);
        2: serve_inject_healthy(cs_a, cs_b);
        3: serve_random_traffic(cs_a, cs_b, cs_c, cs_d, cs_e);
        4: serve_wait_idle(cs_a, cs_b);
        5: serve_wait_tag_done(cs_a, cs_b);
        6: serve_wait_requests(cs_a, cs_b, cs_c);
        8: begin
          serve_get_tag(cs_a, cs_b, r0);
          cs_res0 = r0;
        end
        9: begin
          serve_get_page(cs_a, cs_b, cs_c, cs_d, r0);
          cs_res0 = r0;
        end
        10: serve_push_cmd(cs_a, cs_b, cs_c, cs_d, cs_e, cs_f[0], cs_f[1], cs_f[2]);
        11: serve_inject(cs_a, cs_b, cs_c, cs_d, cs_e);
        default: begin
          serve_measure_rates(r0, r1);
          cs_res0 = r0;
          cs_res1 = r1;
        end
      endcase
      cs_served = cs_served + 1;
    end
  end

  task automatic inject_survivors(input integer t, input integer order, input integer skip_frag);
    core_step(1, t, order, skip_frag, 0, 0, 0);
  endtask

  task automatic inject_healthy(input integer t, input integer random_order);
    core_step(2, t, random_order, 0, 0, 0, 0);
  endtask

  task automatic random_traffic(input integer count, input integer w_write, input integer w_read,
                                input integer w_degraded, input integer w_cancel);
    core_step(3, count, w_write, w_read, w_degraded, w_cancel, 0);
  endtask

  // Random traffic beside the test thread, which must start no other core step before the finish
  task automatic random_traffic_start(input integer count, input integer w_write, input integer w_read,
                                      input integer w_degraded, input integer w_cancel);
    core_step_start(3, count, w_write, w_read, w_degraded, w_cancel, 0);
  endtask

  task automatic random_traffic_finish;
    core_step_finish();
  endtask

  task automatic wait_idle(input integer limit, input integer credits);
    core_step(4, limit, credits, 0, 0, 0, 0);
  endtask

  task automatic wait_tag_done(input integer t, input integer limit);
    core_step(5, t, limit, 0, 0, 0, 0);
  endtask

  task automatic wait_requests(input integer t, input integer n, input integer limit);
    core_step(6, t, n, limit, 0, 0, 0);
  endtask

  task automatic get_tag(input integer lo, input integer hi, output integer t);
    begin
      core_step(8, lo, hi, 0, 0, 0, 0);
      t = cs_res0;
    end
  endtask

  task automatic get_page(input integer lo, input integer hi, input integer for_write, input integer max_ver,
                          output integer p);
    begin
      core_step(9, lo, hi, for_write, max_ver, 0, 0);
      p = cs_res0;
    end
  endtask

  task automatic push_cmd(input [3:0] op, input integer t, input integer entry, input integer p, input integer v,
                          input integer manual, input integer measure, input integer counted);
    core_step(10, op, t, entry, p, v, (manual != 0) + 2 * (measure != 0) + 4 * (counted != 0));
  endtask

  task automatic inject(input integer t, input integer f, input integer b, input integer mod, input integer gap);
    core_step(11, t, f, b, mod, gap, 0);
  endtask

  task automatic measure_rates(output integer write_cycles, output integer read_cycles);
    begin
      core_step(7, 0, 0, 0, 0, 0, 0);
      write_cycles = cs_res0;
      read_cycles = cs_res1;
    end
  endtask

  // ------------------------------------------------------------------
  // Background processes

  // Steps that run beside the test thread go to processes started once, and the
  // bench has no fork ... join. Verilator loses a fork's join variable when it
  // splits generated functions (--output-split-cfuncs), as sign-off builds do.
  // The test thread hands a step over and then runs its own part, so the handed
  // step starts when the test thread first waits, as a second fork branch would.

  // Power-on ring reset release
  reg ring_power_on_go = 1'b0;
  reg ring_power_on_done = 1'b0;

  initial begin : ring_power_on
    wait (ring_power_on_go);
    repeat (4) @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b1;
    ring_power_on_done = 1'b1;
  end

  // South output credits starved in bursts
  integer starve_count = 0;
  integer starve_gap = 0;
  integer starve_gap_spread = 0;
  integer starve_length = 0;
  integer starve_length_spread = 0;
  integer starve_issued = 0;
  integer starve_done = 0;

  task automatic starve_start(input integer count, input integer gap, input integer gap_spread,
                              input integer length, input integer length_spread);
    begin
      starve_count = count;
      starve_gap = gap;
      starve_gap_spread = gap_spread;
      starve_length = length;
      starve_length_spread = length_spread;
      starve_issued = starve_issued + 1;
    end
  endtask

  task automatic starve_finish;
    wait (starve_done == starve_issued);
  endtask

  initial begin : starve_process
    integer i;
    forever begin
      wait (starve_done != starve_issued);
      for (i = 0; i < starve_count; i = i + 1) begin
        cycles(starve_gap + rnd(starve_gap_spread));
        out_starve_until = cycle + starve_length + rnd(starve_length_spread);
      end
      starve_done = starve_done + 1;
    end
  end

  // Core reset pulse after a number of core cycles
  integer core_pulse_wait = 0;
  integer core_pulse_issued = 0;
  integer core_pulse_done = 0;

  task automatic core_reset_start(input integer wait_cycles);
    begin
      core_pulse_wait = wait_cycles;
      core_pulse_issued = core_pulse_issued + 1;
    end
  endtask

  task automatic core_reset_finish;
    wait (core_pulse_done == core_pulse_issued);
  endtask

  initial begin : core_reset_process
    forever begin
      wait (core_pulse_done != core_pulse_issued);
      cycles(core_pulse_wait);
      core_reset_pulse(100 + rnd(800));
      core_pulse_done = core_pulse_done + 1;
    end
  end

  // Ring reset pulse after some core cycles, then some ring cycles, with a core reset beside it on request
  integer ring_pulse_core_wait = 0;
  integer ring_pulse_ring_wait = 0;
  reg     ring_pulse_with_core = 1'b0;
  integer ring_pulse_issued = 0;
  integer ring_pulse_done = 0;

  task automatic ring_reset_start(input integer core_wait, input integer ring_wait, input integer with_core);
    begin
      ring_pulse_core_wait = core_wait;
      ring_pulse_ring_wait = ring_wait;
      ring_pulse_with_core = (with_core != 0);
      ring_pulse_issued = ring_pulse_issued + 1;
    end
  endtask

  task automatic ring_reset_finish;
    wait (ring_pulse_done == ring_pulse_issued);
  endtask

  initial begin : ring_reset_process
    forever begin
      wait (ring_pulse_done != ring_pulse_issued);
      cycles(ring_pulse_core_wait);
      repeat (ring_pulse_ring_wait) @(negedge ring_clk);
      if (ring_pulse_with_core) core_reset_start(0);
      ring_reset_pulse();
      if (ring_pulse_with_core) core_reset_finish();
      ring_pulse_done = ring_pulse_done + 1;
    end
  end

  // ------------------------------------------------------------------
  // Power-on: both resets at their minimum length

  // Both resets fall just after time 0 so that their asynchronous assertion is an edge
  task automatic power_on;
    begin
      #0.2;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_power_on_go = 1'b1;
      repeat (8) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      wait (ring_power_on_done);
      wait_engine_up();
      while (ring_release_edges < 4) @(negedge ring_clk);
      note("out of power-on reset");
    end
  endtask

  // ------------------------------------------------------------------
  // Writes

  // Wait for the queued writes to leave south
  task automatic writes_leave(input integer limit, input string rule);
    integer start;
    begin
      start = cycle;
      while (cq_count > 0 || wq_count > 0 || so_count > 0) begin
        @(negedge clk);
        if (cycle - start > limit && so_count == 0)
          fail($sformatf("%0s: write command not taken after %0d cycles", rule, limit));
        else if (cycle - start > limit)
          fail($sformatf("%0s: write of tag %0d stopped at line %0d with %0d of its 40 beats out after %0d cycles, the engine holding %0d south output credits",
                         rule, so_tag[so_head], wr_line, so_pos, limit, eng_out_credits));
      end
    end
  endtask

  task automatic hold_out_credits(input integer count);
    begin
      tp_credit_limit = count;
      while (eng_out_credits < count) @(negedge clk);
      tp_credit_limit = 0;
      cycles(4);
    end
  endtask

  task automatic test_write;
    integer i;
    integer t;
    integer p;
    integer accepted;
    begin
      configure(0, 1);

      note("writes one at a time with gaps on the ports");
      cmd_gap = 10;
      wr_gap = 15;
      out_gap = 20;
      for (i = 0; i < 4; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
        wait_idle(5000, 0);
      end

      note("eight writes back to back");
      set_traffic_knobs(0);
      wait_idle(5000, 1);
      mark_first_so = -1;
      for (i = 0; i < 8; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
      end
      wait_idle(20000, 1);
      note($sformatf("8 pages took %0d south cycles", mark_last_so - mark_first_so + 1));

      note("sixteen writes hold every slot, a seventeenth waits inside and an eighteenth at the port");
      wr_hold = 1'b1;
      accepted = writes_accepted;
      for (i = 0; i < 18; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
      end
      cycles(300);
      if (writes_accepted - accepted != SLOTS + 1 || cq_count != 1)
        fail($sformatf("%0d writes accepted with their data held, %0d waiting at the port; expected 17 and 1",
                       writes_accepted - accepted, cq_count));
      if (north_cmd_ready) fail("north_cmd_ready high while a write waits inside for a slot");
      wr_hold = 1'b0;
      wait_idle(20000, 1);

      note("refused commands, and cancels of a writing tag and an idle tag");
      wr_hold = 1'b1;
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      do_write(t, p);
      cycles(20);
      push_cmd(OP_WRITE, t, 0, p, 0, 0, 0, 0);
      push_cmd(OP_READ, t, 0, p, 0, 0, 0, 0);
      push_cmd(OP_DEGRADED, t, 1, p, 0, 0, 0, 0);
      do_cancel(t);
      push_raw({4'd0, 6'd17, 2'd0, 52'd0, 32'h12345678});
      push_raw({4'd5, 6'd18, 2'd0, 52'd0, 32'h0});
      push_raw({4'd9, 6'd19, 2'd3, 52'd0, 32'hFFFFFFFF});
      push_raw({4'd15, 6'd63, 2'd0, 52'd0, 32'h0});
      get_tag(0, 59, i);
      do_cancel(i);
      cycles(120);
      wr_hold = 1'b0;
      wait_idle(5000, 1);

      note("a write waits for the encode entry");
      set_valid(valid_shadow & ~5'd1);
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      do_write(t, p);
      cycles(400);
      if (tag_kind[t] != 1 || wr_line != 0 || wq_count != 1) fail("write started without its encode entry");
      set_valid(valid_shadow | 5'd1);
      wait_idle(5000, 1);

      note("writes with the south output credits starved");
      set_traffic_knobs(1);
      starve_start(6, 100, 300, 200, 400);
      for (i = 0; i < 24; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
        cycles(rnd(40));
      end
      starve_finish();
      wait_idle(40000, 1);

      note("reading the written pages back");
      for (i = 0; i < 16; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_read(t, p, 0);
      end
      wait_idle(20000, 1);

      // The transport keeps its pool total, so the engine ends the run with credits to spare
      note("credits_past_255: the engine holds 256 south output credits, then one write");
      set_traffic_knobs(0);
      hold_out_credits(256);
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      do_write(t, p);
      writes_leave(400, "256 credits held, every credit must count (South port: fragments out)");
      note($sformatf("credits_past_255: the write left whole, %0d credits held", eng_out_credits));

      note("credits_past_255: the engine holds 300 south output credits, then two writes");
      hold_out_credits(300);
      for (i = 0; i < 2; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
      end
      writes_leave(800, "300 credits held, every credit must count (South port: fragments out)");
      note($sformatf("credits_past_255: both writes left whole, %0d credits held", eng_out_credits));
      tp_credit_limit = -1;
      wait_idle(5000, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Healthy and degraded reads

  task automatic test_read;
    integer i;
    integer g;
    integer e;
    integer t;
    integer p;
    integer img;
    begin
      configure(0, 0);
      tp_rtt = 60;
      tp_jitter = 60;
      tp_mode = 1;

      note("healthy reads, replies in random order");
      for (i = 0; i < 16; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_read(t, p, 0);
        cycles(rnd(8));
      end
      wait_idle(20000, 1);

      note("healthy reads, replies in fragment order");
      tp_mode = 0;
      tp_jitter = 0;
      for (i = 0; i < 8; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_read(t, p, 0);
      end
      wait_idle(20000, 1);

      note("degraded reads over every pair of lost fragments");
      for (g = 0; g < 45; g = g + 4) begin
        for (e = 1; e <= 4; e = e + 1) begin
          img = 1 + (g + e - 1) % 45;
          load_entry(e, img, 0);
        end
        tp_mode = (g / 4) % 2;
        tp_jitter = (g / 4) % 2 ? 80 : 0;
        for (e = 1; e <= 4; e = e + 1) begin
          for (i = 0; i < 2; i = i + 1) begin
            get_tag(0, 59, t);
            get_page(0, PAGES - 1, 0, VERSIONS, p);
            do_degraded(t, p, e - 1, 0, 0);
          end
        end
        wait_idle(20000, 0);
      end

      note("degraded reads with random coefficients");
      load_entry(1, RANDOM_IMAGE, 1);
      load_entry(2, RANDOM_IMAGE + 1, 1);
      tp_mode = 1;
      for (i = 0; i < 8; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 0, REBUILD_VERSIONS, p);
        do_degraded(t, p, i % 2, 0, 0);
      end
      wait_idle(20000, 1);

      note("healthy and degraded reads interleaved");
      load_entry(1, pair_image(0, 1), 0);
      load_entry(2, pair_image(6, 8), 0);
      random_traffic(40, 0, 50, 50, 0);
      wait_idle(20000, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Dropped reply beats

  task automatic test_drop;
    integer i;
    integer op;
    integer value;
    integer pd;
    integer ph;
    integer pb;
    integer t;
    integer t2;
    integer ver;
    reg [31:0] ev;
    reg [63:0] saved;
    begin
      configure(0, 0);
      if (drop_mem[0][31:28] != 4'd6) fail("drop script does not start with its pattern image");
      load_entry(1, drop_mem[0][15:0], 1);
      set_traffic_knobs(0);
      ring_write(REG_DROPPED, 16'd0, 0);

      note("reply script from the model: duplicates, erased fragments, stale generations, wrong kinds");
      get_page(0, PAGES - 1, 0, VERSIONS, pd);
      do_degraded(5, pd, 0, 1, 0);
      get_page(0, PAGES - 1, 0, VERSIONS, ph);
      do_read(9, ph, 1);
      wait_requests(5, 8, 2000);
      wait_requests(9, 8, 2000);
      i = 1;
      ev = drop_mem[i];
      while (ev[31:28] != 0) begin
        op = ev[31:28];
        value = ev[15:0];
        case (op)
          1: inject(5, ev[27:24], ev[23:22], ev[21:18], value);
          2: inject(9, ev[27:24], ev[23:22], ev[21:18], value);
          3: begin
            wait_injected();
            cycles(30);
            check_dropped(value);
          end
          4: begin
            wait_injected();
            cycles(value);
          end
          5: begin
            wait_injected();
            cycles(30);
            ring_write(REG_DROPPED, 16'h5A5A, 0);
          end
          default: fail("unknown event in the drop script");
        endcase
        i = i + 1;
        ev = drop_mem[i];
      end
      wait_idle(5000, 1);
      note($sformatf("%0d survivor beats repeated on the next cycle", si_repeats));
      if (si_repeats == 0) fail("the reply script sent no survivor twice on consecutive cycles");

      note("late duplicate of a healthy read after its tag was reused");
      ring_write(REG_DROPPED, 16'd0, 0);
      t = 12;
      get_page(0, PAGES - 1, 0, VERSIONS, pd);
      do_read(t, pd, 1);
      wait_requests(t, 8, 2000);
      saved = reply_header(t, 2, 1, MOD_NONE);
      ver = store_ver[pd*10 + 2];
      inject_healthy(t, 1);
      wait_tag_done(t, 2000);
      pb = pd;
      while (pb == pd || page_ver[pb] == page_ver[pd] || !page_known[pb]) pb = rnd(PAGES);
      do_read(t, pb, 1);
      wait_requests(t, 8, 2000);
      saved[34:32] = tp_epoch;
      inject_raw(saved, ver, 3);
      inject_healthy(t, 0);
      wait_tag_done(t, 2000);
      cycles(30);
      check_dropped(1);

      note("late survivor after the slot was freed and reused");
      t = 20;
      t2 = 21;
      get_page(0, PAGES - 1, 0, VERSIONS, pd);
      do_degraded(t, pd, 0, 1, 0);
      wait_requests(t, 8, 2000);
      saved = reply_header(t, nth_survivor(tag_img[t], 0), 0, MOD_NONE);
      ver = store_ver[pd*10 + nth_survivor(tag_img[t], 0)];
      inject_survivors(t, 5, -1);
      wait_tag_done(t, 2000);
      get_page(0, PAGES - 1, 0, VERSIONS, pb);
      do_degraded(t2, pb, 0, 1, 0);
      wait_requests(t2, 8, 2000);
      saved[34:32] = tp_epoch;
      inject_raw(saved, ver, 2);
      inject_survivors(t2, 5, -1);
      wait_tag_done(t2, 2000);
      do_degraded(t, pb, 0, 1, 0);
      wait_requests(t, 8, 2000);
      inject_raw(saved, ver, 2);
      inject_survivors(t, 0, -1);
      wait_tag_done(t, 2000);
      cycles(30);
      check_dropped(3);

      note("reply beat for an idle tag");
      t = 22;
      saved = reply_header(t2, 0, 0, MOD_NONE);
      saved[51:46] = t;
      saved[41] = 1'b0;
      saved[34:32] = tp_epoch;
      inject_raw(saved, 0, 1);
      wait_injected();
      cycles(30);
      check_dropped(4);

      note("a write to DROPPED clears it");
      ring_write(REG_DROPPED, 16'h1234, 0);
      ring_expect_read(REG_DROPPED, 16'd0);
    end
  endtask

  // ------------------------------------------------------------------
  // Accumulates into one word at one and two cycles

  task automatic test_accumulate;
    integer order;
    integer e;
    integer t;
    integer t2;
    integer p;
    integer n;
    integer b;
    begin
      configure(0, 0);
      load_entry(2, pair_image(0, 7), 0);
      load_entry(3, pair_image(3, 9), 0);
      load_entry(4, pair_image(1, 8), 0);
      set_traffic_knobs(0);

      for (order = 0; order < 6; order = order + 1) begin
        note($sformatf("degraded reads, survivor order %0d", order));
        for (e = 1; e <= 4; e = e + 1) begin
          get_tag(0, 59, t);
          get_page(0, PAGES - 1, 0, VERSIONS, p);
          do_degraded(t, p, e - 1, 1, 1);
          wait_requests(t, 8, 2000);
          inject_survivors(t, order, -1);
          wait_tag_done(t, 3000);
        end
      end

      note("two degraded reads interleaved word by word");
      for (e = 1; e <= 4; e = e + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_degraded(t, p, e - 1, 1, 0);
        get_tag(0, 59, t2);
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_degraded(t2, p, (e % 4), 1, 0);
        wait_requests(t, 8, 2000);
        wait_requests(t2, 8, 2000);
        for (b = 0; b < 4; b = b + 1) begin
          for (n = 0; n < 8; n = n + 1) begin
            inject(t, nth_survivor(tag_img[t], n), b, MOD_NONE, 0);
            inject(t2, nth_survivor(tag_img[t2], n), b, MOD_NONE, 0);
          end
        end
        wait_tag_done(t, 3000);
        wait_tag_done(t2, 3000);
      end
      note($sformatf("worst rebuilt-line latency %0d cycles over %0d lines", lat_max, lat_count));

      one_yield_per_page();
    end
  endtask

  // Writes beside degraded reads whose replies keep the reply buffer full
  localparam integer YIELD_WARM = 3;
  localparam integer YIELD_PAGES = 12;

  task automatic one_yield_per_page;
    integer i;
    integer t;
    integer p;
    integer start;
    integer base_lines;
    integer page;
    integer degraded;
    integer full_cycles;
    integer window;
    integer worst_lost;
    integer worst_gap;
    integer lost [0:YIELD_WARM+YIELD_PAGES];
    integer first_beat [0:YIELD_WARM+YIELD_PAGES];
    begin
      note("one_yield_per_page: writes back to back beside eight degraded reads that keep the reply buffer full");
      load_entry(1, pair_image(3, 6), 0);
      set_traffic_knobs(0);
      tp_rtt = 4;
      tp_jitter = 16;
      tp_mode = 1;
      tp_out_avail = tp_out_avail + 31;
      tp_out_cap = tp_out_cap + 31;
      for (i = 0; i <= YIELD_WARM + YIELD_PAGES; i = i + 1) begin
        lost[i] = 0;
        first_beat[i] = -1;
      end

      start = cycle;
      base_lines = cnt_wr;
      page = 0;
      full_cycles = 0;
      window = 0;
      while (page <= YIELD_WARM + YIELD_PAGES) begin
        // Keep eight degraded reads and three writes ahead
        degraded = 0;
        for (t = 40; t < 60; t = t + 1) begin
          if (tag_kind[t] == 3 || tag_inuse[t]) degraded = degraded + 1;
        end
        if (cq_count < 4 && degraded < 8) begin
          t = pick_tag(40, 59);
          p = pick_page(32, PAGES - 1, 0, VERSIONS);
          if (t >= 0 && p >= 0) enqueue_command(OP_DEGRADED, t, 0, p, 0, 0, 0, 1);
        end
        if (cq_count < 4 && wq_count + queued_writes(0) < 3) begin
          t = pick_tag(0, 15);
          p = pick_page(0, 31, 1, VERSIONS);
          if (t >= 0 && p >= 0) enqueue_command(OP_WRITE, t, 0, p, new_version(p), 0, 0, 1);
        end

        // Values seen here are those of the next rising edge
        i = (cnt_wr - base_lines) / 32;
        if (i <= YIELD_WARM + YIELD_PAGES && north_wr_valid && !north_wr_ready && wr_line >= 1 && wr_line <= 10)
          lost[i] = lost[i] + 1;
        if (south_out_valid && south_out_frag == 0 && south_out_beat == 0) begin
          first_beat[page] = cycle;
          page = page + 1;
        end
        if (page > YIELD_WARM) begin
          window = window + 1;
          if (tp_in_credits == 0 && pool_count > 0) full_cycles = full_cycles + 1;
        end
        if (cycle - start > 5000) fail("bench: the writes beside degraded reads did not reach their page count");
        @(negedge clk);
      end

      worst_lost = 0;
      worst_gap = 0;
      for (i = YIELD_WARM; i < YIELD_WARM + YIELD_PAGES; i = i + 1) begin
        if (lost[i] > worst_lost) worst_lost = lost[i];
        if (first_beat[i + 1] - first_beat[i] > worst_gap) worst_gap = first_beat[i + 1] - first_beat[i];
      end
      note($sformatf("one_yield_per_page: over %0d pages at most %0d lost write cycles in lines 1 to 10 of a page, fragment 0 beat 0 at most %0d cycles apart, reply buffer full in %0d of %0d cycles",
                     YIELD_PAGES, worst_lost, worst_gap, full_cycles, window));
      if (full_cycles * 2 < window) fail("bench: the degraded reads did not keep the reply buffer full");

      // Report the first page that breaks either bound
      page = -1;
      for (i = YIELD_WARM; i < YIELD_WARM + YIELD_PAGES && page < 0; i = i + 1) begin
        if (lost[i] > 1 || first_beat[i + 1] - first_beat[i] > 41) page = i;
      end
      if (page >= 0)
        fail($sformatf("one_yield_per_page: page %0d lost %0d write cycles in lines 1 to 10 and its fragment 0 beat 0 left %0d cycles before the next page's, with the reply buffer full; north_wr_ready may stay low one cycle in lines 0 to 9 of a page, so a page takes at most 41 cycles (North port: write beats)",
                       page, lost[page], first_beat[page + 1] - first_beat[page]));
      wait_idle(5000, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Backpressure on every port

  task automatic test_stall;
    integer i;
    integer ahead;
    integer t;
    integer p;
    begin
      configure(0, 0);
      tp_rtt = 80;
      tp_jitter = 60;
      tp_mode = 1;

      note("traffic with gaps on every port");
      cmd_gap = 30;
      wr_gap = 30;
      query_gap = 30;
      rd_gap = 50;
      si_gap = 40;
      out_gap = 40;
      random_traffic(60, 30, 30, 25, 0);
      wait_idle(40000, 1);

      note("north_rd_ready low for hundreds of cycles while rebuilt words are in flight");
      rd_gap = 0;
      si_gap = 0;
      for (i = 0; i < 3; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_degraded(t, p, i, 1, 0);
        wait_requests(t, 8, 2000);
        rd_stall_until = cycle + 400 + rnd(400);
        inject_survivors(t, 5, -1);
        wait_tag_done(t, 5000);
      end

      note("random traffic with long north stalls");
      rd_gap = 20;
      random_traffic_start(60, 25, 40, 25, 0);
      for (i = 0; i < 5; i = i + 1) begin
        cycles(200 + rnd(400));
        rd_stall_until = cycle + 300 + rnd(500);
      end
      random_traffic_finish();
      wait_idle(40000, 1);

      note("south output credits starved during writes and reads");
      rd_gap = 0;
      si_gap = 20;
      out_gap = 60;
      random_traffic_start(50, 50, 40, 10, 0);
      for (i = 0; i < 5; i = i + 1) begin
        cycles(100 + rnd(300));
        out_starve_until = cycle + 300 + rnd(300);
      end
      random_traffic_finish();
      wait_idle(40000, 1);

      // The first write of each pair spends the credits held from before
      set_traffic_knobs(0);
      for (ahead = 1; ahead <= 2; ahead = ahead + 1) begin
        note($sformatf("credits_ahead: the transport keeps %0d south output credits ahead, two writes", ahead));
        tp_credit_limit = ahead;
        for (i = 0; i < 2; i = i + 1) begin
          get_tag(0, 59, t);
          get_page(0, PAGES - 1, 1, VERSIONS, p);
          do_write(t, p);
        end
        writes_leave(2000, $sformatf("credits ahead %0d, a write must complete at the rate the credits allow (South port: fragments out)", ahead));
        note($sformatf("credits_ahead: both writes left whole with %0d credits ahead", ahead));
      end
      tp_credit_limit = -1;
      wait_idle(5000, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Scoreboard

  task automatic test_scoreboard;
    integer i;
    integer t;
    integer p;
    integer accepted;
    integer n;
    integer b;
    integer line;
    begin
      configure(0, 0);
      set_traffic_knobs(0);
      tp_rtt = 40;

      note("queries on an idle tag and on a writing tag");
      do_query(40, 3);
      wr_hold = 1'b1;
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      do_write(41, p);
      cycles(20);
      do_query(41, 7);
      do_query(41, 31);
      cycles(60);
      wr_hold = 1'b0;
      wait_idle(5000, 1);

      note("eight queries wait before a rebuild, the ninth is held");
      t = 42;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 0, 1, 0);
      wait_requests(t, 8, 2000);
      accepted = query_accepts;
      do_query(t, 8);
      do_query(t, 9);
      do_query(t, 20);
      do_query(t, 23);
      do_query(t, 0);
      do_query(t, 31);
      do_query(t, 4);
      do_query(t, 13);
      do_query(t, 12);
      cycles(80);
      if (query_accepts - accepted != 8 || qq_count != 1)
        fail($sformatf("%0d queries accepted and %0d held, expected 8 and 1", query_accepts - accepted, qq_count));
      if (north_query_ready) fail("north_query_ready high with eight queries waiting");

      note("queries during the rebuild");
      for (n = 0; n < 8; n = n + 1) inject(t, nth_survivor(tag_img[t], n), 0, MOD_NONE, 1);
      wait_injected();
      cycles(40);
      if (qq_count != 0) fail("the held query was not taken after grants freed room");
      do_query(t, 9);
      do_query(t, 17);
      for (b = 1; b < 4; b = b + 1) begin
        for (n = 0; n < 8; n = n + 1) begin
          inject(t, nth_survivor(tag_img[t], n), b, MOD_NONE, rnd(3));
          if (n == 3) do_query(t, 4 * rnd(8) + b);
        end
      end
      wait_tag_done(t, 3000);

      note("queries after the rebuild");
      do_query(t, 8);
      do_query(t, 21);
      cycles(60);

      note("queries on lines held in a full north queue are granted only as the lines leave");
      t = 44;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(t, p, 1);
      wait_requests(t, 8, 2000);
      rd_stall_until = cycle + 1000000;
      line = cnt_rd;
      for (i = 0; i < 12; i = i + 1) inject(t, i / 4, i % 4, MOD_NONE, 0);
      wait_injected();
      cycles(30);
      for (i = 0; i < 8; i = i + 1) do_query(t, i);
      cycles(60);
      if (qq_count != 0 || cnt_rd != line) fail("queries on queued lines were not taken, or a line left during the stall");
      rd_stall_until = cycle;

      note("queries on lines that have left, with the north queue empty");
      cycles(40);
      do_query(t, 2);
      do_query(t, 9);
      cycles(60);
      for (i = 12; i < 32; i = i + 1) inject(t, i / 4, i % 4, MOD_NONE, 0);
      wait_tag_done(t, 2000);

      note("a cancel grants the queries waiting on it");
      t = 43;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 1, 1, 0);
      wait_requests(t, 8, 2000);
      for (i = 0; i < 5; i = i + 1) do_query(t, 6 * i);
      cycles(40);
      do_cancel(t);
      wait_tag_done(t, 2000);
      wait_idle(2000, 1);

      note("queries on healthy reads before, during and after their lines");
      tp_rtt = 30;
      tp_jitter = 40;
      tp_mode = 1;
      query_gap = 20;
      for (i = 0; i < 30; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_read(t, p, 0);
        while (tag_kind[t] == 0) @(negedge clk);
        cycles(4);
        line = rnd(32);
        do_query(t, line);
        do_query(t, line);
        do_query(t, rnd(32));
        cycles(rnd(40));
        do_query(t, rnd(32));
        do_query(rnd(64), rnd(32));
      end
      wait_idle(20000, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Register ring

  task automatic ring_collect(input integer count, input integer limit);
    integer waited;
    begin
      waited = 0;
      while (rf_count < count) begin
        @(negedge ring_clk);
        waited = waited + 1;
        if (waited > limit) fail($sformatf("%0d of %0d ring messages arrived", rf_count, count));
      end
    end
  endtask

  // Load the encode entry once IN_USE, polled every 100 cycles, shows it free
  task automatic encode_entry_free(input integer t, input string name);
    integer start;
    reg [15:0] value;
    begin
      start = cycle;
      ring_read(REG_IN_USE, value);
      while (value[0] || wq_count > 0 || so_count > 0) begin
        if (cycle - start > 3000)
          fail($sformatf("%0s: %0d writes stopped at line %0d with %0d of 40 beats out and IN_USE %h, %0d cycles after VALID bit 0 cleared, the engine holding %0d credits; a write that holds the encode entry must finish its page with it (Register ring)",
                         name, wq_count, wr_line, so_pos, value, cycle - start, eng_out_credits));
        cycles(100);
        ring_read(REG_IN_USE, value);
      end
      wait_tag_done(t, 200);
      note($sformatf("%0s: the writes finished and IN_USE bit 0 cleared within %0d cycles", name, cycle - start));
      load_entry(0, default_images[0], 0);
    end
  endtask

  task automatic test_ring;
    integer i;
    integer f;
    integer e;
    integer k;
    integer w;
    reg [15:0] mask;
    reg [15:0] pattern;
    integer t;
    integer p;
    integer sent;
    integer seen_busy;
    integer seen_write;
    reg [15:0] value;
    reg [15:0] hdr;
    begin
      configure(0, 1);
      set_traffic_knobs(0);

      note("register map");
      ring_expect_read(REG_ID, ID_VALUE);
      ring_expect_read(8'h01, 16'd0);
      ring_expect_read(8'h05, 16'd0);
      ring_expect_read(8'h0F, 16'd0);
      ring_expect_read(8'h1C, 16'd0);
      ring_expect_read(8'h7F, 16'd0);
      ring_expect_read(8'h8A, 16'd0);
      ring_expect_read(8'hFF, 16'd0);
      ring_expect_read(REG_VALID, 16'h001F);
      ring_expect_read(REG_IN_USE, 16'd0);
      ring_write(REG_ID, 16'h1234, 1);
      ring_write(REG_IN_USE, 16'h0001, 1);
      ring_write(8'h05, 16'h0003, 1);
      ring_write(8'h8A, 16'h0003, 1);
      ring_write(8'h10, 16'hFFFF, 1);
      ring_write(8'h2B, 16'h00FF, 1);
      ring_expect_read(8'h10, coef_mem[0]);
      for (f = 0; f < 10; f = f + 1) ring_expect_read(8'h80 + f, node_mem[f]);

      note("every bit of every COEF word of every entry written and read back as 0 and as 1");
      for (e = 0; e < 5; e = e + 1) begin
        set_valid(valid_shadow & ~(5'd1 << e));
        wait_entry_free(e);
        for (k = 0; k < 2; k = k + 1) begin
          for (w = 0; w < 12; w = w + 1) begin
            mask = (w < 10) ? 16'hFFFF : ((w == 10) ? 16'h03FF : 16'h00FF);
            pattern = (16'h5A5A ^ (e * 16'h1111) ^ w) ^ (k ? 16'hFFFF : 16'h0000);
            ring_write(8'h10 * (e + 1) + w, pattern & mask, 0);
          end
          for (w = 0; w < 12; w = w + 1) begin
            mask = (w < 10) ? 16'hFFFF : ((w == 10) ? 16'h03FF : 16'h00FF);
            pattern = (16'h5A5A ^ (e * 16'h1111) ^ w) ^ (k ? 16'hFFFF : 16'h0000);
            ring_read(8'h10 * (e + 1) + w, value);
            if ((value & mask) != (pattern & mask))
              fail($sformatf("COEF word %0d of entry %0d reads %h after a write of %h", w, e, value & mask, pattern & mask));
          end
        end
        load_entry(e, default_images[e], 1);
      end

      note("messages for other nodes pass through one cycle later");
      while (ring_busy) @(negedge ring_clk);
      ring_busy = 1'b1;
      ring_tolerate = 1'b1;
      ring_send({RING_READ, 4'd3, 2'd0, 8'h00}, 16'hABCD);
      ring_collect(1, 100);
      sent = ring_hop_latency;
      if (rf_hdr[rf_head] != {RING_READ, 4'd2, 2'd0, 8'h00} || rf_data[rf_head] != 16'hABCD)
        fail($sformatf("forwarded request reads %h %h", rf_hdr[rf_head], rf_data[rf_head]));
      rf_head = (rf_head + 1) % 64;
      rf_count = rf_count - 1;
      if (sent != 1) fail($sformatf("forwarded request left %0d cycles after it arrived", sent));
      ring_send({RING_RESPONSE, 4'd5, 2'd1, 8'h33}, 16'h4444);
      ring_collect(1, 100);
      if (ring_hop_latency != 1) fail($sformatf("passed response left %0d cycles after it arrived", ring_hop_latency));
      if (rf_hdr[rf_head] != {RING_RESPONSE, 4'd5, 2'd1, 8'h33} || rf_data[rf_head] != 16'h4444)
        fail($sformatf("passed response reads %h %h", rf_hdr[rf_head], rf_data[rf_head]));
      rf_head = (rf_head + 1) % 64;
      rf_count = rf_count - 1;
      ring_send({RING_WRITE, 4'd1, 2'd0, 8'h80}, 16'h0007);
      ring_collect(1, 100);
      if (rf_hdr[rf_head] != {RING_WRITE, 4'd0, 2'd0, 8'h80} || rf_data[rf_head] != 16'h0007)
        fail($sformatf("forwarded write reads %h %h", rf_hdr[rf_head], rf_data[rf_head]));
      rf_head = (rf_head + 1) % 64;
      rf_count = rf_count - 1;
      if (ring_hop_latency != 1) fail($sformatf("forwarded message left %0d cycles after it arrived", ring_hop_latency));

      note("a second request while the node holds one gets a busy response");
      ring_send({RING_WRITE, 4'd0, 2'd0, 8'h89}, {10'd0, node_mem[9][5:0]});
      ring_send({RING_READ, 4'd0, 2'd0, REG_ID}, 16'd0);
      ring_collect(2, 400);
      seen_busy = 0;
      seen_write = 0;
      for (i = 0; i < 2; i = i + 1) begin
        hdr = rf_hdr[rf_head];
        if (hdr == {RING_RESPONSE, 4'd0, 2'd2, REG_ID}) seen_busy = seen_busy + 1;
        else if (hdr == {RING_RESPONSE, 4'd0, 2'd0, 8'h89} && rf_data[rf_head] == node_mem[9]) seen_write = seen_write + 1;
        else fail($sformatf("ring message %h %h where a busy response or a write response was due", hdr, rf_data[rf_head]));
        rf_head = (rf_head + 1) % 64;
        rf_count = rf_count - 1;
      end
      if (seen_busy != 1 || seen_write != 1) fail("busy and write responses not seen once each");
      repeat (40) @(negedge ring_clk);
      if (rf_count != 0) fail("extra ring message after the busy response");
      ring_tolerate = 1'b0;
      ring_busy = 1'b0;

      note("pattern entry loaded while traffic uses the others");
      tp_rtt = 60;
      tp_jitter = 40;
      random_traffic_start(50, 25, 35, 40, 0);
      cycles(300);
      load_entry(1, pair_image(3, 7), 1);
      cycles(200);
      load_entry(4, pair_image(2, 9), 0);
      random_traffic_finish();
      wait_idle(20000, 1);

      note("a write to an entry in use is refused");
      t = 30;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 0, 1, 0);
      wait_requests(t, 8, 2000);
      set_valid(valid_shadow & ~5'd2);
      ring_write(8'h20, 16'h1111, 1);
      ring_read(REG_IN_USE, value);
      if (!value[1]) fail("IN_USE does not show entry 1 while a slot uses it");
      inject_survivors(t, 5, -1);
      wait_tag_done(t, 3000);
      wait_entry_free(1);
      for (i = 0; i < 12; i = i + 1) ring_write(8'h20 + i, coef_mem[pair_image(0, 4)*12 + i], 0);
      entry_img[1] = pair_image(0, 4);
      set_valid(valid_shadow | 5'd2);
      ring_write(8'h30, 16'h2222, 1);
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 0, 0, 0);
      wait_idle(5000, 1);

      note("node map changed during traffic");
      random_traffic_start(50, 40, 40, 20, 0);
      cycles(150);
      load_node_map(1, 1);
      random_traffic_finish();
      wait_idle(20000, 1);

      note("a degraded read on an entry that is not valid waits while others pass");
      set_valid(valid_shadow & ~5'd8);
      t = 31;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 2, 0, 0);
      for (i = 0; i < 10; i = i + 1) begin
        get_tag(32, 59, f);
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        if (i % 3 == 0) begin
          get_page(0, PAGES - 1, 1, VERSIONS, p);
          do_write(f, p);
        end else begin
          do_read(f, p, 0);
        end
      end
      for (f = 32; f < 60; f = f + 1) wait_tag_done(f, 5000);
      if (tag_kind[t] != 3 || tag_reqs[t] != 0) fail("the waiting degraded read moved before its entry was valid");
      ring_read(REG_IN_USE, value);
      if (value[3]) fail("IN_USE shows an entry that is not valid");
      load_entry(3, pair_image(5, 6), 1);
      wait_tag_done(t, 5000);
      wait_idle(5000, 1);

      note("encode_entry_cleared_mid_write: VALID bit 0 cleared after line 4 of a write, credits one in twenty");
      t = 3;
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      out_gap = 95;
      do_write(t, p);
      while (tag_kind[t] != 1 || wr_line < 5) @(negedge clk);
      set_valid(valid_shadow & ~5'd1);
      if (wq_count == 0) fail("bench: the write took its last line before VALID bit 0 cleared");
      note($sformatf("encode_entry_cleared_mid_write: VALID bit 0 clear with the write at line %0d", wr_line));
      out_gap = 0;
      encode_entry_free(t, "encode_entry_cleared_mid_write");

      note("encode_entry_cleared_before_data: two writes accepted with VALID bit 0 set, cleared before their data");
      wr_hold = 1'b1;
      for (i = 0; i < 2; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
      end
      while (cq_count > 0 || wq_count < 2) @(negedge clk);
      cycles(20);
      ring_read(REG_IN_USE, value);
      if (!value[0]) fail($sformatf("IN_USE reads %h while two accepted writes hold the encode entry", value));
      set_valid(valid_shadow & ~5'd1);
      wr_hold = 1'b0;
      encode_entry_free(t, "encode_entry_cleared_before_data");

      note("encode_entry_cleared_before_data: a write with the reloaded entry");
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      do_write(t, p);
      wait_idle(5000, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Cancel and refused commands

  // A page other than p whose version differs, for reads that must not mix
  task automatic get_other_page(input integer p, output integer other);
    integer q;
    integer tries;
    begin
      other = -1;
      for (tries = 0; tries < 400 && other < 0; tries = tries + 1) begin
        q = rnd(PAGES);
        if (q != p && page_known[q] && page_writers[q] == 0 && page_ver[q] != page_ver[p]) other = q;
      end
      if (other < 0) fail("bench found no second page");
    end
  endtask

  task automatic arm_on_done(input integer trigger, input [3:0] op, input integer t, input integer p,
                             input integer v, input integer manual);
    begin
      on_done_tag = trigger;
      on_done_op = op;
      on_done_cmd_tag = t;
      on_done_page = p;
      on_done_version = v;
      on_done_manual = manual;
      on_done_armed = 1'b1;
    end
  endtask

  task automatic arm_offer(input integer trigger, input [3:0] op, input integer t, input integer delay, input integer p);
    begin
      offer_trigger = trigger;
      offer_op = op;
      offer_tag = t;
      offer_delay = delay;
      offer_page = p;
      offer_count = -1;
      offer_armed = 1'b1;
    end
  endtask

  // A command of the tag ends (kind 1 cancel, 3 read, 4 write), a read of the tag
  // is offered some edges after its end, and a read of another page in the cycle
  // after its completion. The requests show which of the two was taken. The
  // second is cancelled and a query is made once it is done.
  task automatic end_and_reoffer(input integer kind, input integer t, input integer delay);
    integer p;
    integer pb;
    begin
      if (kind == 4) begin
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
        while (tag_kind[t] != 1) @(negedge clk);
      end else begin
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_read(t, p, 1);
        while (tag_kind[t] != 2 || tag_cancel[t]) @(negedge clk);
      end
      get_other_page(p, pb);
      arm_offer(kind, OP_READ, t, delay, p);
      arm_on_done(t, OP_READ, t, pb, 0, 1);
      if (kind == 1) begin
        do_cancel(t);
      end else if (kind == 3) begin
        wait_requests(t, 8, 2000);
        inject_healthy(t, 0);
      end
      while (on_done_armed || offer_armed || cq_count > 0 || tag_kind[t] != 2) @(negedge clk);
      wait_requests(t, 8, 2000);
      do_cancel(t);
      wait_tag_done(t, 1000);
      do_query(t, rnd(32));
    end
  endtask

  // Every tag, for each way a command ends: a read offered in the cycle of the
  // completion is refused, and one offered in the next cycle is taken
  task automatic reuse_every_tag(input integer kind);
    integer t;
    integer k;
    integer delay;
    integer start;
    begin
      start = reuse_at_done;
      delay = -1;
      for (k = 0; k < 12 && delay < 0; k = k + 1) begin
        end_and_reoffer(kind, 0, k);
        if (reuse_at_done != start) delay = k;
      end
      if (delay < 0) fail("bench found no offer delay that meets the completion");
      note($sformatf("a read offered %0d edges after the end meets the completion", delay));
      for (t = 1; t < TAGS; t = t + 1) end_and_reoffer(kind, t, delay);
      wait_idle(4000, 1);
      if (reuse_at_done - start != TAGS)
        fail($sformatf("a read met its tag's completion for %0d of %0d tags", reuse_at_done - start, TAGS));
    end
  endtask

  // Tag 20 waits with no beat anywhere, for its pattern entry (form 0) or behind a
  // write whose data is held (form 1), while reads fill the stalled north queue
  task automatic cancel_beside_stalled_reads(input integer form);
    integer t;
    integer p;
    integer write_page;
    integer start;
    integer accepted;
    integer done_cycle;
    begin
      rd_stall_until = cycle + 1000000;
      for (t = 10; t <= 12; t = t + 1) begin
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_read(t, p, 0);
      end
      start = cycle;
      while (tp_in_credits > 0 || pool_count == 0) begin
        @(negedge clk);
        if (cycle - start > 3000) fail("bench: the reply buffer did not fill behind the stalled read port");
      end
      cycles(20);

      get_page(0, PAGES - 1, 0, VERSIONS, p);
      if (form == 0) begin
        set_valid(valid_shadow & ~5'd8);
        do_degraded(20, p, 2, 0, 0);
      end else begin
        wr_hold = 1'b1;
        get_page(0, PAGES - 1, 1, VERSIONS, write_page);
        do_write(21, write_page);
        do_read(20, p, 0);
      end
      while (cq_count > 0 || tag_kind[20] == 0) @(negedge clk);
      cycles(10);

      cmd_hold = 1'b1;
      do_cancel(20);
      do_cancel(22);
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(23, p, 0);
      cmd_hold = 1'b0;

      // Check the cancel of tag 20
      start = cycle;
      while (!tag_cancel[20] && tag_kind[20] != 0) begin
        @(negedge clk);
        if (cycle - start > 20) fail("cancel_beside_stalled_read_port: cancel of tag 20 not taken within 20 cycles");
      end
      accepted = tag_cancel_cycle[20];
      while (tag_kind[20] != 0) begin
        @(negedge clk);
        if (cycle - accepted > 10)
          fail($sformatf("cancel_beside_stalled_read_port: cancel of tag 20 not done %0d cycles after its acceptance, with no beat of the tag queued or on its way and north_rd_ready low; it must complete at once (North port: commands)",
                         cycle - accepted));
      end
      done_cycle = cycle;

      // Check the commands behind it
      while (cq_count > 0 || due_nothing[22] > 0 || tag_kind[23] == 0) begin
        @(negedge clk);
        if (cycle - done_cycle > 20)
          fail($sformatf("cancel_beside_stalled_read_port: %0d commands wait at the port and the cancel of tag 22 is %0s %0d cycles after tag 20 was done, north_rd_ready low; commands must not wait for an unrelated stall of the read port (North port: commands)",
                         cq_count, (due_nothing[22] > 0) ? "not done" : "done", cycle - done_cycle));
      end
      note($sformatf("cancel_beside_stalled_read_port: tag 20 done %0d cycles after its cancel was taken, tag 22 done and tag 23 taken %0d cycles later",
                     done_cycle - accepted, cycle - done_cycle));

      rd_stall_until = cycle;
      if (form == 0) set_valid(valid_shadow | 5'd8);
      wr_hold = 1'b0;
      wait_idle(5000, 1);
    end
  endtask

  task automatic test_cancel;
    integer i;
    integer k;
    integer t;
    integer p;
    integer pb;
    integer b;
    integer g;
    integer start;
    integer lines_before;
    integer reply_cycle;
    integer offset;
    integer delivered;
    integer old_slot;
    integer old_gen;
    reg [15:0] offsets;
    reg [15:0] value;
    begin
      configure(0, 0);
      set_traffic_knobs(0);
      ring_write(REG_DROPPED, 16'd0, 0);

      note("a degraded read loses a second survivor node and is cancelled");
      load_entry(1, pair_image(3, 9), 1);
      t = 10;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 0, 1, 0);
      wait_requests(t, 8, 2000);
      inject_survivors(t, 5, 5);
      cycles(200);
      if (tag_kind[t] != 3) fail("degraded read finished without one of its survivors");
      do_query(t, 20);
      do_query(t, 13);
      cycles(20);
      do_cancel(t);
      wait_tag_done(t, 2000);
      ring_read(REG_IN_USE, value);
      if (value[1]) fail("entry still in use after the only degraded read on it was cancelled");
      for (b = 0; b < 4; b = b + 1) inject(t, 5, b, MOD_NONE, 0);
      wait_injected();
      cycles(30);
      check_dropped(4);

      // Old survivors of fragment 0, a survivor of both patterns, carry other data
      // so that a beat taken by mistake shows in the rebuilt lines.
      old_slot = tag_slot[t];
      old_gen = tag_gen[t];
      held_hdr[0] = reply_header(t, 0, 2, MOD_NONE);
      held_hdr[1] = reply_header(t, 5, 1, MOD_NONE);
      held_hdr[2] = reply_header(t, 0, 0, MOD_NONE);

      note("degraded_retry_after_node_loss: the retry with a two-loss pattern succeeds, and old survivors that arrive during it are dropped");
      load_entry(2, pair_image(3, 5), 1);
      do_degraded(t, p, 1, 1, 0);
      wait_requests(t, 8, 2000);

      // Retry until the read lands in the slot of the cancelled one
      for (i = 0; i < 2 * SLOTS && tag_slot[t] != old_slot; i = i + 1) begin
        do_cancel(t);
        wait_tag_done(t, 2000);
        do_degraded(t, p, 1, 1, 0);
        wait_requests(t, 8, 2000);
      end
      if (tag_slot[t] != old_slot) fail("no retry took the slot of the cancelled read");
      note($sformatf("the retry holds slot %0d generation %0d, the cancelled read held generation %0d",
                     tag_slot[t], tag_gen[t], old_gen));
      for (i = 0; i < 3; i = i + 1) begin
        held_hdr[i][34:32] = tp_epoch;
        inject_raw(held_hdr[i], -1, 1);
      end
      wait_injected();
      inject_survivors(t, 5, -1);
      wait_tag_done(t, 2000);
      cycles(30);
      check_dropped(7);

      note("cancel of an idle tag, and commands refused on a busy tag");
      do_cancel(50);
      t = 11;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(t, p, 1);
      wait_requests(t, 8, 2000);
      push_cmd(OP_READ, t, 0, p, 0, 0, 0, 0);
      push_cmd(OP_WRITE, t, 0, p, 0, 0, 0, 0);
      push_cmd(OP_DEGRADED, t, 1, p, 0, 0, 0, 0);
      cycles(60);
      inject_healthy(t, 1);
      wait_tag_done(t, 2000);

      note("cancel of a healthy read half way");
      ring_write(REG_DROPPED, 16'd0, 0);
      t = 12;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(t, p, 1);
      wait_requests(t, 8, 2000);
      for (i = 0; i < 10; i = i + 1) inject(t, i / 4, i % 4, MOD_NONE, 0);
      wait_injected();
      cycles(30);
      do_cancel(t);
      wait_tag_done(t, 2000);
      for (i = 10; i < 32; i = i + 1) inject(t, i / 4, i % 4, MOD_NONE, 0);
      wait_injected();
      cycles(30);
      check_dropped(22);

      note("late_reply_after_tag_reuse: replies of a cancelled read arrive after its tag is read again");
      ring_write(REG_DROPPED, 16'd0, 0);
      t = 17;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(t, p, 1);
      wait_requests(t, 8, 2000);
      for (i = 0; i < 6; i = i + 1) inject(t, i / 4, i % 4, MOD_NONE, 0);
      for (i = 0; i < 4; i = i + 1) begin
        held_hdr[i] = reply_header(t, 2 + i, i, MOD_NONE);
        held_ver[i] = store_ver[p*10 + 2 + i];
      end
      wait_injected();
      do_cancel(t);
      wait_tag_done(t, 2000);
      get_other_page(p, pb);
      do_read(t, pb, 1);
      wait_requests(t, 8, 2000);
      for (i = 0; i < 4; i = i + 1) begin
        held_hdr[i][34:32] = tp_epoch;
        inject_raw(held_hdr[i], held_ver[i], i);
      end
      inject_healthy(t, 1);
      wait_tag_done(t, 2000);
      cycles(30);
      check_dropped(4);

      note("generation_wrap: a reply held while its tag is read and cancelled 15 times is dropped by the 16th read");
      ring_write(REG_DROPPED, 16'd0, 0);
      t = 19;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(t, p, 1);
      wait_requests(t, 8, 2000);
      g = tag_gen[t];
      held_hdr[0] = reply_header(t, 3, 2, MOD_NONE);
      held_ver[0] = store_ver[p*10 + 3];
      get_other_page(p, pb);
      for (i = 1; i <= 15; i = i + 1) begin
        do_cancel(t);
        wait_tag_done(t, 2000);
        do_read(t, (i == 15) ? pb : p, 1);
        wait_requests(t, 8, 2000);
      end
      note($sformatf("generation %0d at the first read, %0d at the 16th", g, tag_gen[t]));
      if (tag_gen[t] == g) fail("tag generation repeats within 16 reads");
      held_hdr[0][34:32] = tp_epoch;
      inject_raw(held_hdr[0], held_ver[0], 1);
      inject_healthy(t, 1);
      wait_tag_done(t, 2000);
      cycles(30);
      check_dropped(1);

      note("cancel_with_beat_in_pipeline: a cancel taken in each cycle after a reply beat, the tag reused at once");
      offsets = 16'd0;
      for (k = 0; k < 16; k = k + 1) begin
        ring_write(REG_DROPPED, 16'd0, 0);
        t = 18;
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        if (k < 8) do_read(t, p, 1);
        else do_degraded(t, p, 1, 1, 0);
        wait_requests(t, 8, 2000);

        // A degraded read gets all but the last survivor of word 0 first
        if (k >= 8) begin
          for (i = 0; i < 7; i = i + 1) inject(t, nth_survivor(tag_img[t], i), 0, MOD_NONE, 0);
          wait_injected();
          cycles(20);
        end
        get_other_page(p, pb);
        arm_on_done(t, OP_READ, t, pb, 0, 1);
        lines_before = cnt_rd;
        start = cnt_si;
        arm_offer(2, OP_CANCEL, t, k % 8, 0);
        inject(t, (k < 8) ? 0 : nth_survivor(tag_img[t], 7), 0, MOD_NONE, 0);
        while (cnt_si == start) @(negedge clk);
        reply_cycle = last_si_cycle;
        while (on_done_armed || tag_kind[t] == 0 || tag_accept[t] <= on_done_cycle) @(negedge clk);
        offset = tag_cancel_cycle[t] - reply_cycle;
        delivered = cnt_rd - lines_before;
        if (tag_accept[t] != on_done_cycle + 1)
          fail($sformatf("tag %0d reused %0d cycles after its completion", t, tag_accept[t] - on_done_cycle));
        note($sformatf("%0s read: cancel taken %0d cycles after the reply beat, %0d lines left before its completion",
                       (k < 8) ? "healthy" : "degraded", offset, delivered));
        if (offset >= 0 && offset < 16) offsets[offset] = 1'b1;
        if (k < 8) check_dropped(1 - delivered);
        wait_requests(t, 8, 2000);
        inject_healthy(t, 1);
        wait_tag_done(t, 2000);
      end
      if (offsets[7:0] != 8'hFF) fail($sformatf("cancel offsets %b miss one of the eight cycles from a reply beat", offsets));

      note("all_slots_held_by_stalled_reads: sixteen degraded reads whose survivors never come hold every slot, and cancels free them");
      for (i = 0; i < SLOTS; i = i + 1) begin
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        do_degraded(20 + i, p, i % 2, 1, 0);
      end
      for (i = 0; i < SLOTS; i = i + 1) wait_requests(20 + i, 8, 4000);
      cycles(20);
      if (!north_cmd_ready) fail("north_cmd_ready low while every slot is held, so no cancel can be offered");
      ring_read(REG_IN_USE, value);
      if (value[2:1] != 2'b11) fail($sformatf("IN_USE reads %h while degraded reads hold entries 1 and 2", value));
      for (i = 0; i < SLOTS; i = i + 1) do_cancel(20 + i);
      for (i = 0; i < SLOTS; i = i + 1) wait_tag_done(20 + i, 3000);
      ring_read(REG_IN_USE, value);
      if (value != 16'd0) fail($sformatf("IN_USE reads %h after every degraded read was cancelled", value));
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      do_write(t, p);
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 0, 0, 0);
      wait_idle(5000, 1);

      note("cancel while beats of the read wait in the north queue");
      t = 13;
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 1, 1, 0);
      wait_requests(t, 8, 2000);
      rd_stall_until = cycle + 500;
      for (i = 0; i < 16; i = i + 1) inject(t, nth_survivor(tag_img[t], i / 4), i % 4, MOD_NONE, 0);
      wait_injected();
      cycles(40);
      do_cancel(t);
      wait_tag_done(t, 3000);
      if (cycle < rd_stall_until) fail("cancel reported done while beats of the read could not leave");

      note("two cancels back to back");
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(14, p, 1);
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(15, p, 0, 1, 0);
      wait_requests(14, 8, 2000);
      wait_requests(15, 8, 2000);
      do_cancel(14);
      do_cancel(15);
      do_cancel(16);
      wait_tag_done(14, 2000);
      wait_tag_done(15, 2000);
      wait_idle(2000, 1);

      note("cancel_beside_stalled_read_port: a cancel of a degraded read waiting for its entry, north_rd_ready low");
      cancel_beside_stalled_reads(0);
      note("cancel_beside_stalled_read_port: a cancel of a read behind a write waiting for data, north_rd_ready low");
      cancel_beside_stalled_reads(1);

      note("every tag: a read offered in the cycle of a completion is refused and one a cycle later taken, then a query is granted at once");
      note("completions of cancelled reads");
      reuse_every_tag(1);
      note("completions of reads");
      reuse_every_tag(3);
      note("completions of writes");
      reuse_every_tag(4);

      note("cancels among random traffic, tags reused at once");
      tp_rtt = 60;
      tp_jitter = 60;
      tp_mode = 1;
      random_traffic(80, 20, 40, 20, 20);
      wait_idle(20000, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // A read right after a write of the same page

  // Offer a command, then change one NODE register once it is taken
  task automatic command_then_node_write(input [3:0] op, input integer t, input integer entry, input integer p,
                                         input integer change, input string name);
    integer start;
    integer f;
    begin
      start = cycle;
      push_cmd(op, t, entry, p, (op == OP_WRITE) ? new_version(p) : 0, 0, 0, 1);
      while (tag_kind[t] == 0) begin
        @(negedge clk);
        if (cycle - start > 20)
          fail($sformatf("%0s: command on tag %0d waits at the port %0d cycles after %0d node map changes, with %0d slots possibly held; a node map write holds no command (Register ring)",
                         name, t, cycle - start, change, possible_slot_holders(0)));
      end
      start = cycle;
      while (!north_cmd_ready) begin
        @(negedge clk);
        if (cycle - start > 6)
          fail($sformatf("%0s: north_cmd_ready low %0d cycles after the command on tag %0d was taken following %0d node map changes, with %0d slots possibly held; a node map write holds no command (Register ring)",
                         name, cycle - start, t, change, possible_slot_holders(0)));
      end
      f = change % 10;
      write_node(f, map_cur[f*6 +: 6] ^ 6'd21);
    end
  endtask

  task automatic test_order;
    integer i;
    integer start;
    integer t;
    integer t2;
    integer t3;
    integer p;
    integer p2;
    integer e;
    begin
      configure(0, 0);
      tp_rtt = 150;
      tp_jitter = 150;
      tp_mode = 1;

      note("read issued right after a write of the same page");
      for (i = 0; i < 12; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
        get_tag(0, 59, t2);
        if (i % 3 == 2) do_degraded(t2, p, i % 4, 0, 0);
        else do_read(t2, p, 0);
        if (i % 4 == 3) wait_idle(20000, 0);
      end
      wait_idle(20000, 1);

      note("two writes of one page, then a read");
      for (i = 0; i < 4; i = i + 1) begin
        get_tag(0, 59, t);
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        do_write(t, p);
        get_tag(0, 59, t2);
        do_write(t2, p);
        get_tag(0, 59, t3);
        do_read(t3, p, 0);
      end
      wait_idle(20000, 1);

      note("reads wait behind a write that waits for its encode entry");
      set_valid(valid_shadow & ~5'd1);
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      do_write(t, p);
      get_tag(0, 59, t2);
      get_page(0, PAGES - 1, 0, VERSIONS, p2);
      do_read(t2, p2, 0);
      get_tag(0, 59, t3);
      do_read(t3, p, 0);
      cycles(400);
      if (tag_reqs[t2] != 0 || tag_reqs[t3] != 0) fail("a read sent requests ahead of an earlier write");
      set_valid(valid_shadow | 5'd1);
      wait_idle(20000, 1);

      note("write_after_read_same_page: a write of a page offered in the cycle after its read is reported done");
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(t, p, 0);
      get_tag(0, 59, t2);
      arm_on_done(t, OP_WRITE, t2, p, new_version(p), 0);
      wait_tag_done(t, 5000);
      while (on_done_armed || tag_kind[t2] == 0) @(negedge clk);
      if (tag_accept[t2] != on_done_cycle + 1) fail("write not taken in the cycle after the read's completion");
      get_tag(0, 59, t3);
      do_read(t3, p, 0);
      wait_idle(20000, 1);

      note("degraded_read_waiting_entry_then_write: a degraded read waits for its entry while a write of another page passes, and a write of its page follows its completion");
      set_valid(valid_shadow & ~5'd4);
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_degraded(t, p, 1, 0, 0);
      get_tag(0, 59, t2);
      get_page(0, PAGES - 1, 1, VERSIONS, p2);
      do_write(t2, p2);
      wait_tag_done(t2, 5000);
      if (tag_reqs[t] != 0) fail("a degraded read sent requests before its entry was valid");
      get_tag(0, 59, t3);
      arm_on_done(t, OP_WRITE, t3, p, new_version(p), 0);
      set_valid(valid_shadow | 5'd4);
      wait_tag_done(t, 5000);
      while (on_done_armed || tag_kind[t3] == 0) @(negedge clk);
      if (tag_accept[t3] != on_done_cycle + 1) fail("write not taken in the cycle after the degraded read's completion");
      get_tag(0, 59, t);
      do_read(t, p, 0);
      wait_idle(20000, 1);

      note("writes and reads of four pages interleaved");
      for (i = 0; i < 40; i = i + 1) begin
        p = rnd(4);
        if (rnd(2) == 0) begin
          while (page_readers[p] != 0 || page_writers[p] != 0) @(negedge clk);
          get_tag(0, 59, t);
          do_write(t, p);
        end else begin
          get_tag(0, 59, t);
          e = rnd(3);
          if (e == 0) do_degraded(t, p, rnd(4), 0, 0);
          else do_read(t, p, 0);
        end
        cycles(rnd(30));
      end
      wait_idle(20000, 1);

      // Headers and requests are checked against the map at each acceptance
      note("node_map_changes_between_commands: ten writes waiting for data, a NODE write after each");
      wr_hold = 1'b1;
      for (i = 0; i < 10; i = i + 1) begin
        get_page(0, PAGES - 1, 1, VERSIONS, p);
        command_then_node_write(OP_WRITE, i, 0, p, i, "node_map_changes_between_commands");
      end
      wr_hold = 1'b0;
      wait_idle(5000, 1);

      note("node_map_changes_between_commands: ten reads behind a write waiting for data, a NODE write after each");
      wr_hold = 1'b1;
      get_page(0, PAGES - 1, 1, VERSIONS, p);
      do_write(10, p);
      for (i = 0; i < 10; i = i + 1) begin
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        command_then_node_write(OP_READ, 11 + i, 0, p, i, "node_map_changes_between_commands");
      end
      wr_hold = 1'b0;
      wait_idle(5000, 1);

      note("node_map_changes_between_commands: six degraded reads waiting for pattern entry 1, a NODE write after each, then their cancels");
      set_valid(valid_shadow & ~5'd4);
      for (i = 0; i < 6; i = i + 1) begin
        get_page(0, PAGES - 1, 0, VERSIONS, p);
        command_then_node_write(OP_DEGRADED, 30 + i, 1, p, i, "node_map_changes_between_commands");
      end
      for (i = 0; i < 6; i = i + 1) do_cancel(30 + i);
      start = cycle;
      for (i = 0; i < 6; i = i + 1) begin
        while (tag_kind[30 + i] != 0) begin
          @(negedge clk);
          if (cycle - start > 100)
            fail($sformatf("node_map_changes_between_commands: degraded read on tag %0d not cancelled %0d cycles after six cancels were offered, VALID bit 2 clear; a degraded read waiting for its entry can always be cancelled (North port: commands)",
                           30 + i, cycle - start));
        end
      end
      note($sformatf("node_map_changes_between_commands: six cancels done in %0d cycles with VALID bit 2 clear", cycle - start));
      set_valid(valid_shadow | 5'd4);
      wait_idle(5000, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic ring_first_access;
    begin
      while (!ring_rst_n || ring_release_edges < 2) @(negedge ring_clk);
      ring_expect_read(REG_ID, ID_VALUE);
    end
  endtask

  task automatic check_after_core_reset;
    integer f;
    begin
      if (first_cmd_edge != 7) fail($sformatf("first command after core reset taken at release edge %0d, not 7", first_cmd_edge));
      if (first_query_edge != 7) fail($sformatf("first query after core reset taken at release edge %0d, not 7", first_query_edge));
      ring_expect_read(REG_VALID, 16'd0);
      ring_expect_read(REG_DROPPED, 16'd0);
      ring_expect_read(REG_IN_USE, 16'd0);
      for (f = 0; f < 10; f = f + 3) ring_expect_read(8'h80 + f, 16'd0);
    end
  endtask

  // Hold a read and a query at the ports through the reset so that both are taken in the first cycle
  task automatic core_reset_in_traffic(input integer with_ring);
    integer t;
    integer p;
    begin
      while (cq_count > 0) @(negedge clk);
      cycles(rnd(60));
      set_traffic_knobs(0);
      junk_in_reset = 1'b1;
      peer_delay = 2 + rnd(13);
      core_reset_start(0);
      if (with_ring) ring_reset_start(0, 0, 0);
      while (!reset_active) @(negedge clk);
      flush_command_queue();
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(t, p, 0);
      do_query(60, 5);
      if (!with_ring) ring_expect_read(REG_VALID, 16'd0);
      core_reset_finish();
      if (with_ring) ring_reset_finish();
      wait_engine_up();
      junk_in_reset = 1'b0;
      if (with_ring) ring_first_access();
      check_after_core_reset();
      wait_idle(10000, 1);
      note($sformatf("core reset %0d: %0d stale replies discarded by the transport so far", reset_count, stale_discards));
    end
  endtask

  task automatic test_reset;
    real sent_at;
    real answered_at;
    integer k;
    integer dur;
    integer v;
    integer status;
    integer start;
    integer before_w;
    integer before_r;
    integer after_w;
    integer after_r;
    integer round;
    integer t;
    integer p;
    integer pb;
    reg [15:0] value;
    begin
      configure(0, 1);
      note("random traffic from the power-on state");
      set_traffic_knobs(1);
      random_traffic(30, 30, 40, 30, 0);
      measure_rates(before_w, before_r);

      for (round = 0; round < 3; round = round + 1) begin
        note($sformatf("core reset alone in mid-traffic, round %0d", round));
        configure(round % 2, 0);
        set_traffic_knobs(1);
        tp_rtt = 100 + rnd(300);
        random_traffic(25, 30, 40, 30, 0);
        core_reset_in_traffic(0);

        note("ring reset alone in mid-traffic");
        configure(0, 0);
        random_traffic(20, 30, 40, 30, 0);
        random_traffic_start(15, 30, 40, 30, 0);
        ring_reset_start(rnd(100), 0, 0);

        // Send a read request into the ring reset
        while (ring_rst_n) @(negedge ring_clk);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {RING_READ, 4'd0, 2'd0, REG_ID};
        @(negedge ring_clk);
        ring_in_data = 16'd0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_reset_finish();
        random_traffic_finish();
        ring_first_access();
        ring_expect_read(REG_VALID, 16'h001F);
        ring_expect_read(8'h80, node_mem[0]);
        wait_idle(20000, 1);

        note("both resets together in mid-traffic");
        random_traffic(25, 30, 40, 30, 0);
        core_reset_in_traffic(1);
      end

      note("reply_across_core_reset: a read is reset with its replies at the nodes, and its tag is read again at once");
      configure(0, 0);
      set_traffic_knobs(0);
      tp_rtt = 200;
      get_tag(0, 59, t);
      get_page(0, PAGES - 1, 0, VERSIONS, p);
      do_read(t, p, 0);
      wait_requests(t, 8, 2000);
      start = stale_discards;
      junk_in_reset = 1'b1;
      peer_delay = 2 + rnd(13);
      core_reset_start(rnd(20));
      while (!reset_active) @(negedge clk);
      flush_command_queue();
      get_other_page(p, pb);
      do_read(t, pb, 0);
      core_reset_finish();
      wait_engine_up();
      junk_in_reset = 1'b0;
      wait_idle(10000, 1);
      note($sformatf("%0d replies of the read before the reset discarded by the transport", stale_discards - start));
      if (stale_discards - start != 32)
        fail($sformatf("the transport discarded %0d of the 32 replies sent before the core reset", stale_discards - start));

      note("staggered_reset_release: south_peer_ready stays low for 300 cycles after the engine leaves reset");
      peer_delay = 300;
      core_reset_start(0);
      core_reset_finish();
      wait_engine_up();
      while (!peer_up) begin
        if (tp_in_credits != 0 || !south_link_ready)
          fail($sformatf("south_link_ready %b and %0d credits while south_peer_ready is low", south_link_ready, tp_in_credits));
        @(negedge clk);
      end
      cycles(12);
      if (tp_in_credits != IN_CREDITS)
        fail($sformatf("%0d south input credits 12 cycles after south_peer_ready rose", tp_in_credits));
      peer_delay = 9;

      note("core reset at each cycle offset of a ring register write");
      configure(0, 0);
      junk_in_reset = 1'b1;
      start = cycle;
      ring_write(8'h89, 16'd33, 0);
      dur = cycle - start;
      note($sformatf("a ring register write takes %0d core cycles", dur));
      for (k = 0; k <= dur + 2; k = k + 1) begin
        v = 1 + (k % 62);
        peer_delay = 2 + rnd(13);
        core_reset_start(k);
        ring_access(RING_WRITE, 8'h89, v, status, value);
        sent_at = ring_start_time;
        answered_at = ring_last_time;
        if (status != 0) fail($sformatf("ring write across a core reset returned status %0d", status));
        core_reset_finish();
        wait_engine_up();
        ring_read(8'h89, value);
        if (value != 0 && value != v) fail($sformatf("node register holds %0d after a write of %0d across a core reset", value, v));
        if (sent_at > core_reset_time && value != v)
          fail($sformatf("ring write of %0d sent %0.1f ns into a core reset reads back as %0d",
                         v, sent_at - core_reset_time, value));
        if (answered_at < core_reset_time && value != 0)
          fail($sformatf("ring write of %0d answered before a core reset survives it", v));
        cycles(20);
        if (tp_in_credits != IN_CREDITS && peer_up) begin
          cycles(40);
          if (tp_in_credits != IN_CREDITS) fail($sformatf("%0d south input credits after core reset", tp_in_credits));
        end
      end

      note("ring reset at each cycle offset of a ring register write");
      for (k = 0; k <= 16; k = k + 1) begin
        v = 1 + (k % 62);
        ring_reset_start(0, k, 0);
        ring_access(RING_WRITE, 8'h87, v, status, value);
        ring_reset_finish();
        ring_first_access();
        ring_read(8'h87, value);
        if (status == 0 && value != v) fail("ring write answered before the ring reset but not made");
        repeat (40) @(negedge ring_clk);
      end

      note("both resets at each cycle offset of a ring register write");
      for (k = 0; k <= 16; k = k + 1) begin
        v = 1 + (k % 62);
        peer_delay = 2 + rnd(13);
        ring_reset_start(0, k, 1);
        ring_access(RING_WRITE, 8'h86, v, status, value);
        ring_reset_finish();
        wait_engine_up();
        ring_first_access();
        ring_read(8'h86, value);
        if (value != 0 && value != v) fail($sformatf("node register holds %0d after a write of %0d across both resets", value, v));
        repeat (40) @(negedge ring_clk);
      end
      junk_in_reset = 1'b0;

      note("traffic and rates after the resets");
      configure(0, 0);
      set_traffic_knobs(1);
      random_traffic(30, 30, 40, 30, 0);
      wait_idle(20000, 1);
      measure_rates(after_w, after_r);
      if (after_w > before_w + 2 || after_r > before_r + 2)
        fail($sformatf("rates after the resets (%0d, %0d cycles) fall behind those before (%0d, %0d)",
                       after_w, after_r, before_w, before_r));
    end
  endtask

  // ------------------------------------------------------------------
  // Sustained workload

  function automatic integer queued_writes(input integer dummy);
    integer i;
    begin
      queued_writes = 0;
      for (i = 0; i < cq_count; i = i + 1) begin
        if (cq_word[(cq_head + i) % CMD_SIZE][95:92] == OP_WRITE) queued_writes = queued_writes + 1;
      end
    end
  endfunction

  // Cycles per page in hundredths, rounded up so that a figure above 40 never reads as 40
  function automatic integer per_page(input integer window, input integer beats, input integer beats_per_page);
    begin
      if (beats == 0) per_page = 99999999;
      else per_page = (window * beats_per_page * 100 + beats - 1) / beats;
    end
  endfunction

  function automatic string hundredths(input integer value);
    begin
      hundredths = $sformatf("%0d.%02d", value / 100, value % 100);
    end
  endfunction

  // Degraded reads alone, offered whenever fewer than SLOTS are busy. The first
  // BANDWIDTH_WARM pages fill the slots from idle and are left out of the figure.
  localparam integer BANDWIDTH_WARM = 16;
  localparam integer BANDWIDTH_PAGES = 64;
  localparam integer BANDWIDTH_LIMIT = 20000;

  task automatic measure_degraded_bandwidth;
    integer start;
    integer next_note;
    integer base;
    integer base_lines;
    integer issued;
    integer busy;
    integer busy_max;
    integer t;
    integer p;
    integer k;
    integer first;
    integer last;
    integer window;
    integer lines;
    integer busy_cycles;
    integer request_cycles;
    integer trip_cycles;
    real    bytes_per_ns;
    real    bound;
    begin
      tp_rtt = 1500;
      tp_jitter = 0;
      tp_mode = 1;
      note("degraded reads on every slot at a 1,500-cycle round trip");
      start = cycle;
      next_note = cycle + 2000;
      base = cnt_degraded_pages;
      base_lines = cnt_degraded_lines;
      issued = 0;
      busy_max = 0;
      while (cnt_degraded_pages < base + BANDWIDTH_WARM + BANDWIDTH_PAGES) begin
        // Offer the next read only while a slot is free of busy commands
        busy = possible_slot_holders(0) + cq_count;
        if (busy < SLOTS) begin
          t = pick_tag(0, TAGS - 1);
          p = pick_page(0, PAGES - 1, 0, VERSIONS);
          if (t >= 0 && p >= 0) begin
            do_degraded(t, p, issued % 4, 0, 0);
            issued = issued + 1;
          end
        end
        if (possible_slot_holders(0) > busy_max) busy_max = possible_slot_holders(0);
        if (cycle >= next_note) begin
          note($sformatf("degraded bandwidth: %0d reads offered, %0d pages and %0d lines delivered",
                         issued, cnt_degraded_pages - base, cnt_degraded_lines - base_lines));
          next_note = next_note + 2000;
        end
        if (cycle - start > BANDWIDTH_LIMIT)
          fail($sformatf("%0d of %0d degraded pages delivered in %0d cycles", cnt_degraded_pages - base,
                         BANDWIDTH_WARM + BANDWIDTH_PAGES, BANDWIDTH_LIMIT));
        @(negedge clk);
      end
      if (busy_max < SLOTS)
        fail($sformatf("degraded reads held at most %0d of %0d slots", busy_max, SLOTS));

      // Bytes between the last lines of the first and the last measured page
      first = (base + BANDWIDTH_WARM - 1) % PAGE_MARKS;
      last = (base + BANDWIDTH_WARM + BANDWIDTH_PAGES - 1) % PAGE_MARKS;
      window = degraded_end_cycle[last] - degraded_end_cycle[first];
      lines = degraded_end_lines[last] - degraded_end_lines[first];
      busy_cycles = 0;
      request_cycles = 0;
      trip_cycles = 0;
      for (k = base + BANDWIDTH_WARM; k < base + BANDWIDTH_WARM + BANDWIDTH_PAGES; k = k + 1) begin
        busy_cycles = busy_cycles + degraded_busy[k % PAGE_MARKS];
        request_cycles = request_cycles + degraded_waiting[k % PAGE_MARKS];
        trip_cycles = trip_cycles + degraded_trip[k % PAGE_MARKS];
      end
      busy_cycles = (busy_cycles + BANDWIDTH_PAGES / 2) / BANDWIDTH_PAGES;
      request_cycles = (request_cycles + BANDWIDTH_PAGES / 2) / BANDWIDTH_PAGES;
      trip_cycles = (trip_cycles + BANDWIDTH_PAGES / 2) / BANDWIDTH_PAGES;
      bytes_per_ns = lines * 128.0 / (window * period_ns);
      bound = SLOTS * 4096.0 / (tp_rtt * period_ns);
      note($sformatf("%0d pages (%0d lines) in %0d cycles after %0d warm-up pages, a slot every %0d cycles",
                     BANDWIDTH_PAGES, lines, window, BANDWIDTH_WARM, (window * SLOTS + BANDWIDTH_PAGES / 2) / BANDWIDTH_PAGES));
      note($sformatf("a page is busy %0d cycles from acceptance to its last line: %0d to its first request, %0d more to its first survivor, %0d more to its last line",
                     busy_cycles, request_cycles, trip_cycles, busy_cycles - request_cycles - trip_cycles));
      note($sformatf("%0.1f bytes per ns against %0.1f for %0d slots of 4,096 bytes per round trip", bytes_per_ns, bound, SLOTS));
      $display("FIGURE degraded_read_bytes_per_ns %0.1f", bytes_per_ns);
      wait_idle(20000, 1);
    end
  endtask

  task automatic test_workload;
    integer start;
    integer w0;
    integer w1;
    integer t;
    integer p;
    integer e;
    integer order;
    integer next_degraded;
    integer c_wr;
    integer c_so;
    integer c_si;
    integer c_rd;
    integer pc_wr;
    integer pc_so;
    integer pc_si;
    integer pc_rd;
    integer worst;
    integer degraded_issued;
    begin
      configure(0, 0);
      set_traffic_knobs(0);
      tp_rtt = 1500;
      tp_jitter = 0;
      tp_mode = 1;
      tp_out_avail = tp_out_avail + 32;
      tp_out_cap = tp_out_cap + 32;

      note("sustained writes and healthy reads at a 1,500-cycle round trip, with degraded reads");
      start = cycle;
      w0 = start + 3000;
      w1 = w0 + 9000;
      next_degraded = start + 500;
      degraded_issued = 0;
      c_wr = 0;
      c_so = 0;
      c_si = 0;
      c_rd = 0;
      while (cycle < w1) begin
        if (cq_count < 4 && wq_count + queued_writes(0) < 3) begin
          t = pick_tag(0, 5);
          p = pick_page(0, 23, 1, VERSIONS);
          if (t >= 0 && p >= 0) do_write(t, p);
        end
        if (cq_count < 4) begin
          t = pick_tag(6, 59);
          p = pick_page(24, PAGES - 1, 0, VERSIONS);
          if (t >= 0 && p >= 0) do_read(t, p, 0);
        end
        if (cycle >= next_degraded) begin
          t = pick_tag(60, 63);
          p = pick_page(24, PAGES - 1, 0, VERSIONS);
          if (t >= 0 && p >= 0) begin
            do_degraded(t, p, degraded_issued % 2, 0, 0);
            degraded_issued = degraded_issued + 1;
            next_degraded = next_degraded + 640;
          end
        end
        if (cycle == w0) begin
          c_wr = cnt_wr;
          c_so = cnt_so_data;
          c_si = cnt_si;
          c_rd = cnt_rd;
        end
        if (cycle % 2000 == 0)
          note($sformatf("workload: %0d written lines, %0d south beats and %0d requests out, %0d beats in, %0d read lines",
                         cnt_wr, cnt_so_data, cnt_requests, cnt_si, cnt_rd));
        @(negedge clk);
      end
      c_wr = cnt_wr - c_wr;
      c_so = cnt_so_data - c_so;
      c_si = cnt_si - c_si;
      c_rd = cnt_rd - c_rd;
      pc_wr = per_page(w1 - w0, c_wr, 32);
      pc_so = per_page(w1 - w0, c_so, 40);
      pc_si = per_page(w1 - w0, c_si, 32);
      pc_rd = per_page(w1 - w0, c_rd, 32);
      note($sformatf("cycles per page over %0d cycles: north write in %0s (%0d lines), south out %0s (%0d beats), south in %0s (%0d beats), north read out %0s (%0d lines)",
                     w1 - w0, hundredths(pc_wr), c_wr, hundredths(pc_so), c_so, hundredths(pc_si), c_si, hundredths(pc_rd), c_rd));
      note($sformatf("%0d degraded reads in the workload", degraded_issued));
      worst = pc_wr;
      if (pc_so > worst) worst = pc_so;
      if (pc_si > worst) worst = pc_si;
      if (pc_rd > worst) worst = pc_rd;
      $display("FIGURE page_cycles %0s", hundredths(worst));
      if (worst > 4000)
        note($sformatf("workload: %0s cycles a page at the worst edge, above the 40 required", hundredths(worst)));
      wait_idle(20000, 1);

      measure_degraded_bandwidth();

      note("rebuilt-line latency without contention");
      latency_late_check = 1'b1;
      tp_rtt = 40;
      lat_max = 0;
      lat_count = 0;
      load_entry(2, pair_image(0, 1), 0);
      load_entry(3, pair_image(6, 7), 0);
      load_entry(4, pair_image(3, 9), 0);
      for (order = 0; order < 6; order = order + 1) begin
        for (e = 1; e <= 4; e = e + 1) begin
          get_tag(0, 59, t);
          get_page(0, PAGES - 1, 0, VERSIONS, p);
          do_degraded(t, p, e - 1, 1, 1);
          wait_requests(t, 8, 2000);
          inject_survivors(t, order, -1);
          wait_tag_done(t, 3000);
        end
      end
      $display("FIGURE degraded_latency_cycles %0d", lat_max);

      // Beside degraded reads the interface allows one cycle more a page
      if (lat_max > 8 || worst > 4100)
        fail($sformatf("workload misses its bounds: %0s cycles per page (at most 41 beside degraded reads), rebuilt lines %0d cycles after their last survivor (at most 8)",
                       hundredths(worst), lat_max));
    end
  endtask

  // ------------------------------------------------------------------
  // Random mix with ring changes

  task automatic test_mixed;
    integer round;
    integer a;
    integer b;
    begin
      configure(1, 0);
      for (round = 0; round < 6; round = round + 1) begin
        note($sformatf("random mix, round %0d", round));
        set_traffic_knobs(1);
        random_traffic_start(45, 25, 35, 20, 8);
        cycles(rnd(300));
        if (round % 2 == 1) begin
          a = rnd(10);
          b = rnd(9);
          if (b >= a) b = b + 1;
          load_entry(1 + rnd(4), pair_image(a, b), 0);
        end else begin
          write_node(rnd(10), rnd(64));
        end
        random_traffic_finish();
        wait_idle(30000, 1);
      end
    end
  endtask

  // ------------------------------------------------------------------

  // Each test runs in its own process, which keeps the generated code of each one small
  integer test_index = -1;

  initial begin : run_write
    wait (test_index == 0);
    test_write();
    pass();
  end

  initial begin : run_read
    wait (test_index == 1);
    test_read();
    pass();
  end

  initial begin : run_drop
    wait (test_index == 2);
    test_drop();
    pass();
  end

  initial begin : run_accumulate
    wait (test_index == 3);
    test_accumulate();
    pass();
  end

  initial begin : run_stall
    wait (test_index == 4);
    test_stall();
    pass();
  end

  initial begin : run_scoreboard
    wait (test_index == 5);
    test_scoreboard();
    pass();
  end

  initial begin : run_ring
    wait (test_index == 6);
    test_ring();
    pass();
  end

  initial begin : run_cancel
    wait (test_index == 7);
    test_cancel();
    pass();
  end

  initial begin : run_order
    wait (test_index == 8);
    test_order();
    pass();
  end

  initial begin : run_reset
    wait (test_index == 9);
    test_reset();
    pass();
  end

  initial begin : run_workload
    wait (test_index == 10);
    test_workload();
    pass();
  end

  initial begin : run_mixed
    wait (test_index == 11);
    test_mixed();
    pass();
  end


  // ------------------------------------------------------------------
  // Start

  initial begin : start
    integer i;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) ring_phase_ps = 1313;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) cycle_limit = 400000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "write";
    if (ring_phase_ps % 500 == 0) begin
      $display("ERROR ring phase %0d ps lines up with the core clock", ring_phase_ps);
      $display("BENCH FAIL");
      $finish;
    end
    ring_phase_ns = ring_phase_ps / 1000.0;
    drive_ns = period_ns * 0.2;
    rng_state = 32'h9E3779B9 ^ seed;
    if (rng_state == 0) rng_state = 1;

    $readmemh("tests/cases/pages.hex", page_mem);
    $readmemh("tests/cases/parity.hex", parity_mem);
    $readmemh("tests/cases/rebuild.hex", rebuild_mem);
    $readmemh("tests/cases/coef.hex", coef_mem);
    $readmemh("tests/cases/nodes.hex", node_mem);
    $readmemh("tests/cases/drops.hex", drop_mem);
    if (coef_mem[11] !== 16'h0098 || coef_mem[5] !== 16'h0201 || node_mem[0] === 16'hxxxx)
      begin
        $display("ERROR test vectors missing or stale; run model/make_cases.py");
        $display("BENCH FAIL");
        $finish;
      end

    for (i = 0; i < PAGES; i = i + 1) begin
      page_ver[i] = i;
      page_known[i] = 1'b1;
      page_readers[i] = 0;
      page_writers[i] = 0;
    end
    for (i = 0; i < PAGES * 10; i = i + 1) store_ver[i] = i / 10;
    for (i = 0; i < TAGS; i = i + 1) begin
      tag_kind[i] = 0;
      tag_inuse[i] = 1'b0;
      tag_due[i] = -1;
      tag_cancel[i] = 1'b0;
      tag_inst[i] = 0;
      tag_accept[i] = -100;
      tag_measure[i] = 1'b0;
      tag_slot[i] = -1;
      tag_gen[i] = -1;
      due_nothing[i] = 0;
      due_refused[i] = 0;
      due_first[i] = -1;
      req_seen[i] = 10'd0;
    end
    for (i = 0; i < NODE_QUEUES; i = i + 1) begin
      nq_head[i] = 0;
      nq_count[i] = 0;
      nq_last[i] = 0;
    end
    for (i = 0; i < QUERY_SIZE; i = i + 1) pq_used[i] = 1'b0;
    for (i = 0; i < RETURN_SIZE; i = i + 1) ret_count[i] = 0;
    for (i = 0; i < 5; i = i + 1) begin
      entry_state[i] = 0;
      entry_img[i] = 0;
    end

    $display("rs_engine_tb: test %0s, seed %0d, clk %0.3f ns, ring_clk 4.0 ns at %0d ps", test_name, seed,
             period_ns, ring_phase_ps);
    entry_count = 5;
    clocks_go = 1'b1;
    power_on();
    if (test_name == "write") test_index = 0;
    else if (test_name == "read") test_index = 1;
    else if (test_name == "drop") test_index = 2;
    else if (test_name == "accumulate") test_index = 3;
    else if (test_name == "stall") test_index = 4;
    else if (test_name == "scoreboard") test_index = 5;
    else if (test_name == "ring") test_index = 6;
    else if (test_name == "cancel") test_index = 7;
    else if (test_name == "order") test_index = 8;
    else if (test_name == "reset") test_index = 9;
    else if (test_name == "workload") test_index = 10;
    else if (test_name == "mixed") test_index = 11;
    else fail($sformatf("unknown test %0s", test_name));
  end

  // Clocks and the time watchdog start once the options are read
  reg clocks_go = 1'b0;

  initial begin : core_clock
    wait (clocks_go);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : ring_clock
    wait (clocks_go);
    #(ring_phase_ns);
    forever #2.0 ring_clk = ~ring_clk;
  end

  initial begin : time_watchdog
    wait (clocks_go);
    #(period_ns * cycle_limit * 1.5 + 100000.0);
    $display("ERROR watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

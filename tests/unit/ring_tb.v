// Register ring unit testbench

`timescale 1ns/1ps

module ring_tb;

  localparam [1:0] KIND_WRITE = 2'd1;
  localparam [1:0] KIND_READ = 2'd2;
  localparam [1:0] KIND_RESPONSE = 2'd3;

  real    clk_period;
  real    ring_period;
  real    nominal_period;
  integer errors;

  reg         clk;
  reg         ring_clk;
  reg         rst_n;
  reg         ring_rst_n;
  reg         ring_in_valid;
  reg  [15:0] ring_in_data;
  reg  [4:0]  in_use;
  reg         drop_pulse;

  wire         core_reset;
  wire         core_hold;
  wire         ring_reset;
  wire         ring_reset_core;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire         req;
  wire         req_write;
  wire [7:0]   req_addr;
  wire [15:0]  req_wdata;
  wire         ack;
  wire [1:0]   resp_status;
  wire [15:0]  resp_rdata;
  wire         acc_valid;
  wire         acc_write;
  wire [7:0]   acc_addr;
  wire [15:0]  acc_wdata;
  wire         acc_done;
  wire [1:0]   acc_status;
  wire [15:0]  acc_rdata;
  wire [4:0]   entry_valid;
  wire [799:0] coef;
  wire [49:0]  survivors;
  wire [39:0]  targets;
  wire [59:0]  node_map;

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

  rs_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .resp_status    (resp_status),
    .resp_rdata     (resp_rdata)
  );

  rs_ring_bridge u_bridge (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .resp_status     (resp_status),
    .resp_rdata      (resp_rdata),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_status      (acc_status),
    .acc_rdata       (acc_rdata)
  );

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

  // Clocks
  // The ring clock is detuned by 0.2% so that its phase sweeps the core clock.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_period = 4.0074;
    #0.37;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Watchdog
  initial begin
    #3000000;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Checks
  task check(input condition, input [8*56-1:0] label);
    begin
      if (!condition) begin
        $display("ERROR %0s at %0t ps", label, $time);
        errors = errors + 1;
      end
    end
  endtask

  task check16(input [15:0] got, input [15:0] want, input [8*56-1:0] label);
    begin
      if (got !== want) begin
        $display("ERROR %0s: got %h, want %h at %0t ps", label, got, want, $time);
        errors = errors + 1;
      end
    end
  endtask

  // Ring output monitor
  integer     ring_cycle;
  integer     out_words;
  reg         out_previous_valid;
  reg         in_previous_valid;
  reg         reset_at_previous_edge;
  reg  [15:0] out_header;
  integer     out_header_cycle;
  integer     in_header_cycle;
  integer     rx_count;
  integer     rx_read;
  reg  [15:0] rx_header [0:1023];
  reg  [15:0] rx_data [0:1023];
  integer     rx_cycle [0:1023];
  reg         accept_lone;
  reg  [15:0] lone_header;
  integer     lone_count;

  initial begin
    ring_cycle = 0;
    out_words = 0;
    out_previous_valid = 1'b0;
    in_previous_valid = 1'b0;
    reset_at_previous_edge = 1'b1;
    rx_count = 0;
    rx_read = 0;
    in_header_cycle = 0;
    accept_lone = 1'b0;
    lone_count = 0;
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (reset_at_previous_edge) begin
      check(!ring_out_valid, "ring_out_valid low after a reset edge");
      out_words = 0;
    end else if (ring_out_valid) begin
      if (!out_previous_valid) begin
        out_header = ring_out_data;
        out_header_cycle = ring_cycle;
        out_words = 1;
      end else begin
        out_words = out_words + 1;
        if (out_words == 2) begin
          rx_header[rx_count % 1024] = out_header;
          rx_data[rx_count % 1024] = ring_out_data;
          rx_cycle[rx_count % 1024] = out_header_cycle;
          rx_count = rx_count + 1;
        end else begin
          check(1'b0, "output message longer than two words");
        end
      end
    end else if (out_previous_valid && out_words == 1) begin
      if (accept_lone) begin
        lone_header = out_header;
        lone_count = lone_count + 1;
      end else begin
        check(1'b0, "output message of one word");
      end
    end
    out_previous_valid = ring_out_valid;
    reset_at_previous_edge = ring_reset;
    if (ring_in_valid && !in_previous_valid) begin
      in_header_cycle = ring_cycle;
    end
    in_previous_valid = ring_in_valid;
  end

  // Ring master
  task ring_idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        @(negedge ring_clk);
      end
    end
  endtask

  task ring_send(input [15:0] header, input [15:0] data);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = header;
      @(negedge ring_clk);
      ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0000;
    end
  endtask

  task next_message(output [15:0] header, output [15:0] data, output integer cycle);
    integer waited;
    begin
      waited = 0;
      while (rx_read == rx_count && waited < 400) begin
        @(posedge ring_clk);
        #0.01;
        waited = waited + 1;
      end
      if (rx_read == rx_count) begin
        check(1'b0, "message expected on ring_out");
        header = 16'h0000;
        data = 16'h0000;
        cycle = 0;
      end else begin
        header = rx_header[rx_read % 1024];
        data = rx_data[rx_read % 1024];
        cycle = rx_cycle[rx_read % 1024];
        rx_read = rx_read + 1;
      end
    end
  endtask

  task expect_quiet(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        @(posedge ring_clk);
      end
      #0.01;
      if (rx_count != rx_read) begin
        check(1'b0, "no message expected on ring_out");
        rx_read = rx_count;
      end
    end
  endtask

  task ring_access(input write, input [7:0] addr, input [15:0] wdata, output [1:0] status, output [15:0] rdata);
    reg [15:0] header;
    integer    cycle;
    begin
      ring_send({(write ? KIND_WRITE : KIND_READ), 4'd0, 2'd0, addr}, wdata);
      next_message(header, rdata, cycle);
      check(header[15:14] == KIND_RESPONSE, "response kind");
      check(header[13:10] == 4'd0, "response hop count");
      check16({8'd0, header[7:0]}, {8'd0, addr}, "response address");
      status = header[9:8];
    end
  endtask

  task expect_access(input write, input [7:0] addr, input [15:0] wdata, input [1:0] want_status, input [15:0] want_data);
    reg [1:0]  status;
    reg [15:0] rdata;
    begin
      ring_access(write, addr, wdata, status, rdata);
      if (status !== want_status || rdata !== want_data) begin
        $display("ERROR %s 0x%h: status %0d data %h, want status %0d data %h at %0t ps",
                 write ? "write" : "read", addr, status, rdata, want_status, want_data, $time);
        errors = errors + 1;
      end
    end
  endtask

  // Register model
  reg [15:0] model_word [0:59];
  reg [5:0]  model_node [0:9];
  reg [4:0]  model_valid;
  reg [15:0] model_dropped;

  always @(posedge clk) begin
    if (core_reset) begin
      model_dropped <= 16'd0;
    end else if (acc_valid && acc_write && acc_addr == 8'h04) begin
      model_dropped <= {15'd0, drop_pulse};
    end else if (drop_pulse && model_dropped != 16'hFFFF) begin
      model_dropped <= model_dropped + 16'd1;
    end
  end

  function [15:0] word_mask(input integer word);
    begin
      if (word == 10) begin
        word_mask = 16'h03FF;
      end else if (word == 11) begin
        word_mask = 16'h00FF;
      end else begin
        word_mask = 16'hFFFF;
      end
    end
  endfunction

  task check_outputs;
    integer e;
    integer r;
    integer f;
    reg [15:0] pair;
    reg [7:0]  want;
    begin
      for (e = 0; e < 5; e = e + 1) begin
        for (r = 0; r < 2; r = r + 1) begin
          for (f = 0; f < 10; f = f + 1) begin
            pair = model_word[e * 12 + r * 5 + f / 2];
            want = (f % 2 == 1) ? pair[15:8] : pair[7:0];
            check16({8'd0, coef[((e * 2 + r) * 10 + f) * 8 +: 8]}, {8'd0, want}, "coef output");
          end
        end
        check16({6'd0, survivors[e * 10 +: 10]}, model_word[e * 12 + 10] & 16'h03FF, "survivors output");
        check16({8'd0, targets[e * 8 +: 8]}, model_word[e * 12 + 11] & 16'h00FF, "targets output");
      end
      for (f = 0; f < 10; f = f + 1) begin
        check16({10'd0, node_map[f * 6 +: 6]}, {10'd0, model_node[f]}, "node_map output");
      end
      check16({11'd0, entry_valid}, {11'd0, model_valid}, "entry_valid output");
    end
  endtask

  // Access counters for the reset sweeps
  integer accesses_before;
  integer accesses_after;
  reg     core_reset_seen;

  always @(posedge clk) begin
    if (core_reset) begin
      core_reset_seen = 1'b1;
    end
    if (acc_valid && !core_reset) begin
      if (core_reset_seen) begin
        accesses_after = accesses_after + 1;
      end else begin
        accesses_before = accesses_before + 1;
      end
    end
  end

  integer node_writes;

  always @(posedge clk) begin
    if (acc_valid && acc_write && acc_addr == 8'h85 && !core_reset) begin
      node_writes = node_writes + 1;
    end
  end

  // No access starts in either reset
  reg start_blocked;
  reg valid_before_edge;

  always @(posedge clk) begin
    start_blocked = ring_reset_core | core_reset;
    valid_before_edge = acc_valid;
    #0.01;
    if (start_blocked && acc_valid && !valid_before_edge) begin
      check(1'b0, "access started in reset");
    end
  end

  task clear_access_counts;
    begin
      accesses_before = 0;
      accesses_after = 0;
      core_reset_seen = 1'b0;
    end
  endtask

  // Drop pulses
  task drop_beats(input integer cycles, input integer every);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        @(negedge clk);
        drop_pulse = (i % every == 0);
      end
      @(negedge clk);
      drop_pulse = 1'b0;
    end
  endtask

  // Tests
  integer    i;
  integer    k;
  integer    e;
  integer    w;
  integer    seen;
  integer    cycle;
  integer    sent;
  integer    responses;
  reg [15:0] header;
  reg [15:0] data;
  reg [15:0] value;
  reg [15:0] previous;
  reg [1:0]  status;
  reg [7:0]  address;
  reg        req_at_release;
  reg        ack_at_release;
  reg [15:0] pass_header [0:63];
  reg [15:0] pass_data [0:63];
  integer    pass_cycle [0:63];
  integer    latency_three;
  integer    outcome_a;
  integer    outcome_b;
  integer    outcome_c;

  initial begin
    errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    in_use = 5'd0;
    drop_pulse = 1'b0;
    model_valid = 5'd0;
    for (i = 0; i < 10; i = i + 1) begin
      model_node[i] = 6'd0;
    end
    clear_access_counts;

    // Release both resets and count the edges
    $display("reset release");
    ring_idle(6);
    @(negedge clk);
    rst_n = 1'b1;
    for (k = 1; k <= 5; k = k + 1) begin
      @(posedge clk);
      #0.05;
      check(core_reset == (k < 3), "core_reset falls on clk edge 3");
      check(core_hold == (k < 2), "core_hold falls on clk edge 2");
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #0.05;
    check(ring_reset_core == 1'b1, "ring_reset_core held until clk edges");
    for (k = 1; k <= 3; k = k + 1) begin
      @(posedge clk);
      #0.05;
      check(ring_reset_core == (k < 2), "ring_reset_core falls on clk edge 2");
    end
    ring_idle(1);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #0.05;
    check(ring_reset == 1'b1, "ring_reset asserted at once");
    check(ring_reset_core == 1'b1, "ring_reset_core asserted at once");
    ring_idle(4);
    ring_rst_n = 1'b1;
    for (k = 1; k <= 3; k = k + 1) begin
      @(posedge ring_clk);
      #0.05;
      check(ring_reset == (k < 2), "ring_reset falls on ring_clk edge 2");
    end
    ring_idle(4);

    // Identity, unused and read-only addresses
    $display("identity and unused addresses");
    expect_access(1'b0, 8'h00, 16'h0000, 2'd0, 16'hEC01);
    expect_access(1'b1, 8'h00, 16'h1234, 2'd1, 16'h1234);
    expect_access(1'b1, 8'h03, 16'h001F, 2'd1, 16'h001F);
    for (i = 0; i < 14; i = i + 1) begin
      case (i)
        0: value = 16'h0001;
        1: value = 16'h0005;
        2: value = 16'h000F;
        3: value = 16'h001C;
        4: value = 16'h001F;
        5: value = 16'h005C;
        6: value = 16'h0060;
        7: value = 16'h0070;
        8: value = 16'h007F;
        9: value = 16'h008A;
        10: value = 16'h008F;
        11: value = 16'h0090;
        12: value = 16'h00F0;
        default: value = 16'h00FF;
      endcase
      expect_access(1'b0, value[7:0], 16'hFFFF, 2'd0, 16'h0000);
      expect_access(1'b1, value[7:0], 16'hA5A5, 2'd1, 16'hA5A5);
    end

    // Coefficient table, node map and valid bits
    $display("coefficient table and node map");
    for (e = 0; e < 5; e = e + 1) begin
      for (w = 0; w < 12; w = w + 1) begin
        value = $urandom;
        model_word[e * 12 + w] = value;
        expect_access(1'b1, 8'h10 * (e + 1) + w, value, 2'd0, value);
      end
    end
    for (e = 0; e < 5; e = e + 1) begin
      for (w = 0; w < 12; w = w + 1) begin
        expect_access(1'b0, 8'h10 * (e + 1) + w, 16'h0000, 2'd0, model_word[e * 12 + w] & word_mask(w));
      end
    end
    for (i = 0; i < 10; i = i + 1) begin
      value = $urandom;
      model_node[i] = value[5:0];
      expect_access(1'b1, 8'h80 + i, value, 2'd0, value);
      expect_access(1'b0, 8'h80 + i, 16'h0000, 2'd0, {10'd0, value[5:0]});
    end
    expect_access(1'b1, 8'h02, 16'hFFF5, 2'd0, 16'hFFF5);
    model_valid = 5'h15;
    expect_access(1'b0, 8'h02, 16'h0000, 2'd0, 16'h0015);
    check_outputs;

    // Refusals while an entry is valid or in use
    $display("refusals while valid or in use");
    for (e = 0; e < 5; e = e + 1) begin
      expect_access(1'b1, 8'h10 * (e + 1) + e, 16'h5A5A, model_valid[e] ? 2'd1 : 2'd0, 16'h5A5A);
      if (!model_valid[e]) begin
        model_word[e * 12 + e] = 16'h5A5A;
      end
    end
    expect_access(1'b1, 8'h02, 16'h0000, 2'd0, 16'h0000);
    model_valid = 5'd0;
    for (e = 0; e < 5; e = e + 1) begin
      @(negedge clk);
      in_use = 5'd1 << e;
      expect_access(1'b0, 8'h03, 16'h0000, 2'd0, {11'd0, in_use});
      expect_access(1'b1, 8'h10 * (e + 1) + 11, 16'h00C3, 2'd1, 16'h00C3);
      expect_access(1'b1, 8'h10 * (((e + 1) % 5) + 1) + 10, 16'h0155 + e, 2'd0, 16'h0155 + e);
      model_word[((e + 1) % 5) * 12 + 10] = 16'h0155 + e;
    end
    @(negedge clk);
    in_use = 5'd0;
    check_outputs;

    // Dropped beat counter
    $display("dropped beat counter");
    drop_beats(300, 3);
    expect_access(1'b0, 8'h04, 16'h0000, 2'd0, 16'd100);
    fork
      drop_beats(400, 1);
      begin
        ring_idle(10);
        expect_access(1'b1, 8'h04, 16'h7777, 2'd0, 16'h7777);
      end
    join
    expect_access(1'b0, 8'h04, 16'h0000, 2'd0, model_dropped);
    check(model_dropped > 16'd100 && model_dropped < 16'd400, "dropped count after a clear in traffic");
    drop_beats(65600, 1);
    expect_access(1'b0, 8'h04, 16'h0000, 2'd0, 16'hFFFF);
    expect_access(1'b1, 8'h04, 16'h0000, 2'd0, 16'h0000);
    expect_access(1'b0, 8'h04, 16'h0000, 2'd0, 16'h0000);

    // Forwarding
    $display("forwarding");
    for (i = 0; i < 16; i = i + 1) begin
      value = $urandom;
      case (i % 4)
        0: header = {KIND_WRITE, 4'd1 + i[3:0], value[9:0]};
        1: header = {KIND_READ, 4'd15, value[9:0]};
        2: header = {KIND_RESPONSE, value[3:0], value[9:0]};
        default: header = {2'd0, value[13:0]};
      endcase
      ring_send(header, ~value);
      next_message(data, previous, cycle);
      if (header[15:14] == KIND_WRITE || header[15:14] == KIND_READ) begin
        header[13:10] = header[13:10] - 4'd1;
      end
      check16(data, header, "forwarded header");
      check16(previous, ~value, "forwarded data");
      check(cycle == in_header_cycle + 1, "forwarded one cycle later");
    end

    // Extra words and a truncated request
    $display("framing");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {KIND_READ, 4'd2, 2'd0, 8'h33};
    @(negedge ring_clk);
    ring_in_data = 16'h4444;
    @(negedge ring_clk);
    ring_in_data = {KIND_READ, 4'd0, 2'd0, 8'h00};
    @(negedge ring_clk);
    ring_in_data = 16'h5555;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    next_message(header, data, cycle);
    check16(header, {KIND_READ, 4'd1, 2'd0, 8'h33}, "header before extra words");
    check16(data, 16'h4444, "data before extra words");
    expect_quiet(20);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {KIND_WRITE, 4'd0, 2'd0, 8'h02};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    expect_quiet(20);
    expect_access(1'b0, 8'h02, 16'h0000, 2'd0, 16'h0000);

    // Busy response while a request is held
    $display("busy response");
    ring_send({KIND_READ, 4'd0, 2'd0, 8'h00}, 16'h0000);
    ring_send({KIND_WRITE, 4'd0, 2'd0, 8'h02}, 16'h0003);
    next_message(header, data, cycle);
    check16(header, {KIND_RESPONSE, 4'd0, 2'd2, 8'h02}, "busy header");
    check16(data, 16'h0003, "busy data");
    check(cycle == in_header_cycle + 1, "busy response in place");
    next_message(header, data, cycle);
    check16(header, {KIND_RESPONSE, 4'd0, 2'd0, 8'h00}, "response after busy");
    check16(data, 16'hEC01, "read after busy");
    expect_access(1'b0, 8'h02, 16'h0000, 2'd0, 16'h0000);

    // Response sent into passing traffic
    $display("response into traffic");
    for (k = 0; k < 2; k = k + 1) begin
      ring_send({KIND_READ, 4'd0, 2'd0, 8'h00}, 16'h0000);
      sent = 0;
      responses = 0;
      latency_three = 0;
      seen = rx_read;
      for (i = 0; i < 24; i = i + 1) begin
        pass_header[i] = {KIND_WRITE, 4'd3, 2'd0, i[7:0]};
        pass_data[i] = 16'h7000 + i;
        ring_send(pass_header[i], pass_data[i]);
        pass_cycle[i] = in_header_cycle;
        if (k == 0) begin
          ring_idle(1);
        end
      end
      if (k == 0) begin
        // Send a single word while the node runs late
        accept_lone = 1'b1;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {KIND_READ, 4'd4, 2'd0, 8'h5A};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
      end
      ring_idle(12);
      if (k == 0) begin
        check(lone_count == 1, "single word passes a late node");
        check16(lone_header, {KIND_READ, 4'd3, 2'd0, 8'h5A}, "single word content");
        accept_lone = 1'b0;
      end
      while (rx_read != rx_count) begin
        next_message(header, data, cycle);
        if (header[15:14] == KIND_RESPONSE) begin
          check16(header, {KIND_RESPONSE, 4'd0, 2'd0, 8'h00}, "response among traffic");
          check16(data, 16'hEC01, "read among traffic");
          responses = responses + 1;
        end else begin
          check16(header, pass_header[sent] - 16'h0400, "passing header order");
          check16(data, pass_data[sent], "passing data order");
          if (cycle == pass_cycle[sent] + 3) begin
            latency_three = latency_three + 1;
          end else begin
            check(cycle == pass_cycle[sent] + 1, "passing latency one or three");
          end
          sent = sent + 1;
        end
      end
      check(responses == 1, "one response among traffic");
      check(sent == 24, "every passing message delivered");
      if (k == 0) begin
        check(latency_three > 0, "collision delays passing traffic");
      end else begin
        check(latency_three == 0, "full-rate traffic is never delayed");
      end
      ring_send({KIND_RESPONSE, 4'd5, 2'd1, 8'h99}, 16'h1111);
      next_message(header, data, cycle);
      check(cycle == in_header_cycle + 1, "latency back to one cycle");
    end

    // Requests back to back
    // Every request for the node gets exactly one response, busy or real,
    // including those taken right after a response has gone out. The last two
    // rounds slow the core clock to 7 ns, where ack falls several ring cycles
    // after req.
    $display("requests back to back");
    outcome_a = 0;
    nominal_period = clk_period;
    for (k = 0; k < 4; k = k + 1) begin
      clk_period = (k < 2) ? nominal_period : 7.0;
      for (i = 0; i < 30; i = i + 1) begin
        pass_cycle[i] = 0;
      end
      responses = 0;
      ring_send({KIND_READ, 4'd0, 2'd0, 8'h00}, 16'h0000);
      for (i = 0; i < 30; i = i + 1) begin
        address = 8'h10 * (i / 12 + 1) + i % 12;
        ring_send({KIND_READ, 4'd0, 2'd0, address}, 16'h9000 + i);
        ring_idle(1 + k % 2);
      end
      ring_idle(40);
      while (rx_read != rx_count) begin
        next_message(header, data, cycle);
        if (header == {KIND_RESPONSE, 4'd0, 2'd0, 8'h00}) begin
          check16(data, 16'hEC01, "first of the back to back requests");
          responses = responses + 1;
        end else begin
          seen = -1;
          for (i = 0; i < 30; i = i + 1) begin
            address = 8'h10 * (i / 12 + 1) + i % 12;
            if (header[7:0] == address) begin
              seen = i;
            end
          end
          if (seen < 0 || header[15:10] != {KIND_RESPONSE, 4'd0}) begin
            check16(header, 16'hFFFF, "response to a back to back request");
          end else begin
            pass_cycle[seen] = pass_cycle[seen] + 1;
            if (header[9:8] == 2'd2) begin
              check16(data, 16'h9000 + seen, "busy data of a back to back request");
            end else begin
              check16({14'd0, header[9:8]}, 16'd0, "status of a back to back request");
              check16(data, model_word[seen] & word_mask(seen % 12), "data of a back to back request");
              outcome_a = outcome_a + 1;
            end
          end
        end
      end
      check(responses == 1, "first request answered once");
      for (i = 0; i < 30; i = i + 1) begin
        check(pass_cycle[i] == 1, "each back to back request answered once");
      end
    end
    clk_period = nominal_period;
    $display("  %0d of 120 requests taken, the rest answered busy", outcome_a);
    check(outcome_a > 2, "back to back requests taken after a response");

    // Core reset alone during a transfer
    $display("core reset sweep");
    outcome_a = 0;
    outcome_b = 0;
    outcome_c = 0;
    for (i = 0; i < 48; i = i + 1) begin
      value = 16'h0001 + (i % 31);
      expect_access(1'b1, 8'h02, value, 2'd0, value);
      clear_access_counts;
      ring_send({KIND_READ, 4'd0, 2'd0, 8'h02}, 16'h0000);
      #(0.53 * i);
      rst_n = 1'b0;
      if (i == 5) begin
        ring_send({KIND_WRITE, 4'd2, 2'd0, 8'h10}, 16'h2222);
        next_message(header, data, cycle);
        check16(header, {KIND_WRITE, 4'd1, 2'd0, 8'h10}, "forwarding during core reset");
        check(cycle == in_header_cycle + 1, "ring latency during core reset");
        ring_send({KIND_WRITE, 4'd0, 2'd0, 8'h02}, 16'h0007);
        next_message(header, data, cycle);
        check16(header, {KIND_RESPONSE, 4'd0, 2'd2, 8'h02}, "busy during core reset");
      end else begin
        #8.0;
      end
      @(negedge clk);
      req_at_release = req;
      ack_at_release = ack;
      rst_n = 1'b1;
      if (req_at_release && !ack_at_release) begin
        outcome_c = outcome_c + 1;
        for (k = 1; k <= 4; k = k + 1) begin
          @(posedge clk);
          #0.05;
          check(acc_valid == (k == 4), "access in the first cycle after core reset");
        end
      end
      next_message(header, data, cycle);
      check16(header, {KIND_RESPONSE, 4'd0, 2'd0, 8'h02}, "response across core reset");
      if (data == value) begin
        outcome_a = outcome_a + 1;
        check(accesses_before == 1 && accesses_after == 0, "answer before reset given once");
      end else begin
        outcome_b = outcome_b + 1;
        check16(data, 16'h0000, "access after core reset sees reset value");
        check(accesses_after == 1, "one access after core reset");
      end
      expect_quiet(8);
      expect_access(1'b0, 8'h02, 16'h0000, 2'd0, 16'h0000);
    end
    $display("  %0d answered before the reset, %0d after it, %0d waiting at release", outcome_a, outcome_b, outcome_c);
    check(outcome_a > 0 && outcome_b > 0 && outcome_c > 0, "core reset sweep reaches every outcome");
    model_valid = 5'd0;
    for (i = 0; i < 10; i = i + 1) begin
      model_node[i] = 6'd0;
    end
    check_outputs;

    // Ring reset alone during a transfer
    $display("ring reset sweep");
    outcome_a = 0;
    outcome_b = 0;
    outcome_c = 0;
    for (i = 0; i < 48; i = i + 1) begin
      previous = 16'h0010 + (i % 16);
      value = 16'h0020 + (i % 16);
      expect_access(1'b1, 8'h85, previous, 2'd0, previous);
      expect_access(1'b1, 8'h02, 16'h000A, 2'd0, 16'h000A);
      node_writes = 0;
      seen = rx_count;
      ring_send({KIND_WRITE, 4'd0, 2'd0, 8'h85}, value);
      #(0.61 * i);
      ring_rst_n = 1'b0;
      ring_send({KIND_READ, 4'd0, 2'd0, 8'h00}, 16'h0000);
      responses = rx_count - seen;
      ring_idle(1);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      if (i % 2 == 0) begin
        // Send a header on the third edge after release
        ring_idle(1);
        ring_send({KIND_READ, 4'd0, 2'd0, 8'h00}, 16'h0000);
      end else begin
        // Send a header on the second edge, then a real one
        ring_send({KIND_READ, 4'd0, 2'd0, 8'h03}, 16'h0000);
        ring_send({KIND_READ, 4'd0, 2'd0, 8'h00}, 16'h0000);
      end
      rx_read = seen + responses;
      next_message(header, data, cycle);
      check16(header, {KIND_RESPONSE, 4'd0, 2'd0, 8'h00}, "first message after ring reset");
      check16(data, 16'hEC01, "read after ring reset");
      expect_quiet(8);
      if (responses != 0) begin
        outcome_a = outcome_a + 1;
      end else if (node_writes != 0) begin
        outcome_b = outcome_b + 1;
      end else begin
        outcome_c = outcome_c + 1;
      end
      check(node_writes <= 1, "at most one access for an abandoned message");
      if (responses != 0) begin
        check(node_writes == 1, "response before ring reset had its access");
      end
      expect_access(1'b0, 8'h85, 16'h0000, 2'd0, (node_writes == 0) ? previous : value);
      expect_access(1'b0, 8'h02, 16'h0000, 2'd0, 16'h000A);
    end
    $display("  %0d answered before the reset, %0d written and abandoned, %0d dropped", outcome_a, outcome_b, outcome_c);
    check(outcome_a > 0 && outcome_b > 0 && outcome_c > 0, "ring reset sweep reaches every outcome");
    model_valid = 5'h0A;
    model_node[5] = value[5:0];
    check_outputs;

    // Both resets together
    $display("both resets");
    for (i = 0; i < 12; i = i + 1) begin
      seen = rx_count;
      ring_send({KIND_WRITE, 4'd0, 2'd0, 8'h02}, 16'h0011);
      #(1.3 * i);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #16.1;
      if (i % 2 == 0) begin
        rst_n = 1'b1;
        ring_idle(1);
        ring_rst_n = 1'b1;
      end else begin
        ring_rst_n = 1'b1;
        ring_idle(1);
        rst_n = 1'b1;
      end
      ring_idle(3);
      rx_read = rx_count;
      expect_access(1'b0, 8'h02, 16'h0000, 2'd0, 16'h0000);
      expect_access(1'b0, 8'h85, 16'h0000, 2'd0, 16'h0000);
    end
    model_valid = 5'd0;
    model_node[5] = 6'd0;
    check_outputs;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

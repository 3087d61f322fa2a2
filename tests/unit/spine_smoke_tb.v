// Spine smoke test

`timescale 1ns / 1ps

module spine_smoke_tb;

  reg           clk = 1'b0;
  reg           ring_clk = 1'b0;
  reg           rst_n = 1'b0;
  reg           ring_rst_n = 1'b0;
  reg           north_cmd_valid = 1'b0;
  reg  [95:0]   north_cmd_data = 96'd0;
  reg           north_wr_valid = 1'b0;
  reg  [1023:0] north_wr_data = 1024'd0;
  reg           north_rd_ready = 1'b1;
  reg           north_query_valid = 1'b0;
  reg  [5:0]    north_query_tag = 6'd0;
  reg  [4:0]    north_query_line = 5'd0;
  reg           south_out_credit = 1'b0;
  reg           south_in_valid = 1'b0;
  reg  [1023:0] south_in_data = 1024'd0;
  reg  [63:0]   south_in_header = 64'd0;
  reg           south_peer_ready = 1'b0;
  reg           ring_in_valid = 1'b0;
  reg  [15:0]   ring_in_data = 16'd0;

  wire          north_cmd_ready;
  wire          north_wr_ready;
  wire          north_rd_valid;
  wire [1023:0] north_rd_data;
  wire [5:0]    north_rd_tag;
  wire [4:0]    north_rd_line;
  wire          north_query_ready;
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
  wire          south_in_credit;
  wire          south_link_ready;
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

  always #0.5 clk = ~clk;
  always #2 ring_clk = ~ring_clk;

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Page, fragments and reference values
  reg [1023:0] page [0:31];
  reg [1023:0] stored [0:9][0:3];
  reg [63:0]   requests [0:31];
  integer      request_count = 0;
  integer      south_beats = 0;
  integer      lines_seen = 0;
  reg [31:0]   line_mask = 32'd0;
  integer      done_count = 0;
  reg [5:0]    done_tags [0:15];
  reg [1:0]    done_status [0:15];
  integer      grants = 0;
  integer      last_survivor [0:3];
  integer      worst_latency = 0;
  integer      i;
  integer      j;
  integer      k;

  function [7:0] gf_mul(input [7:0] a, input [7:0] b);
    integer n;
    reg [7:0] x;
    reg [7:0] y;
    begin
      x = a;
      y = b;
      gf_mul = 8'd0;
      for (n = 0; n < 8; n = n + 1) begin
        if (y[0]) gf_mul = gf_mul ^ x;
        x = x[7] ? ((x << 1) ^ 8'h1D) : (x << 1);
        y = y >> 1;
      end
    end
  endfunction

  function [7:0] power2(input integer e);
    integer n;
    begin
      power2 = 8'd1;
      for (n = 0; n < e; n = n + 1) power2 = gf_mul(power2, 8'd2);
    end
  endfunction

  task check(input condition, input [8*48-1:0] what);
    begin
      if (!condition) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  // Ring master, driving and sampling at the falling edge
  task ring_access(input write, input [7:0] address, input [15:0] data, output [15:0] answer);
    integer wait_cycles;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {write ? 2'd1 : 2'd2, 4'd0, 2'd0, address};
      @(negedge ring_clk);
      ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      wait_cycles = 0;
      while (!(ring_out_valid && ring_out_data[15:14] == 2'd3) && wait_cycles < 200) begin
        @(negedge ring_clk);
        wait_cycles = wait_cycles + 1;
      end
      check(ring_out_data[9:8] == 2'd0, "ring access done");
      @(negedge ring_clk);
      answer = ring_out_data;
    end
  endtask

  reg [15:0] answer;

  task load_entry(input integer entry, input [191:0] image);
    integer w;
    begin
      for (w = 0; w < 12; w = w + 1) begin
        ring_access(1'b1, 8'h10 * (entry + 1) + w, image[16*(11-w) +: 16], answer);
      end
    end
  endtask

  // Commands, driven at the falling edge
  task command(input [3:0] opcode, input [5:0] tag, input [1:0] entry, input [31:0] number);
    begin
      @(negedge clk);
      north_cmd_valid = 1'b1;
      north_cmd_data = {opcode, tag, entry, 52'd0, number};
      while (!north_cmd_ready) @(negedge clk);
      @(negedge clk);
      north_cmd_valid = 1'b0;
    end
  endtask

  // Transport: a window of sixteen south output credits
  integer window = 0;

  always @(posedge clk) begin
    if (south_link_ready && window + (south_out_credit ? 1 : 0) - ((south_out_valid || south_out_header_valid) ? 1 : 0) < 16) begin
      south_out_credit <= 1'b1;
    end else begin
      south_out_credit <= 1'b0;
    end
    if (south_link_ready) begin
      window <= window + (south_out_credit ? 1 : 0) - ((south_out_valid || south_out_header_valid) ? 1 : 0);
    end
  end

  always @(posedge clk) begin
    if (south_out_valid) begin
      stored[south_out_frag][south_out_beat] <= south_out_data;
      south_beats <= south_beats + 1;
    end
    if (south_out_header_valid && south_out_header[63:62] == 2'd2) begin
      requests[request_count] <= south_out_header;
      request_count <= request_count + 1;
    end
    if (south_out_header_valid && south_out_header[63:62] == 2'd1) begin
      if (south_out_header[55:52] != south_out_frag || !south_out_valid || south_out_beat != 2'd0 || south_out_header[61:56] != 6'd10 + south_out_header[55:52]) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: fragment header %h", cycle, south_out_header);
      end
    end
  end

  // South input credits held by the transport
  integer reply_credits = 0;

  task reply(input [63:0] request, input [3:0] fragment, input [1:0] beat);
    begin
      while (reply_credits == 0) @(negedge clk);
      south_in_valid = 1'b1;
      south_in_header = {2'd3, 6'd0, fragment, request[51:37], beat, 3'd0, request[31:0]};
      south_in_data = stored[fragment][beat];
      reply_credits = reply_credits - 1;
      @(negedge clk);
      south_in_valid = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (south_in_credit) reply_credits = reply_credits + 1;
    if (south_in_valid) last_survivor[south_in_header[36:35]] = cycle;
  end

  // Control outputs known once the engine is out of reset
  reg out_of_reset = 1'b0;

  always @(posedge clk) begin
    if (out_of_reset && ^{north_cmd_ready, north_wr_ready, north_rd_valid, north_query_ready, north_grant_valid, north_done_valid, south_out_valid, south_out_header_valid, south_in_credit, south_link_ready} === 1'bx) begin
      errors = errors + 1;
      $display("FAIL cycle %0d: unknown control output", cycle);
    end
  end

  // North sink
  always @(posedge clk) begin
    if (north_rd_valid && north_rd_ready) begin
      if (north_rd_data !== page[north_rd_line]) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: tag %0d line %0d data", cycle, north_rd_tag, north_rd_line);
      end
      if (line_mask[north_rd_line]) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: line %0d twice", cycle, north_rd_line);
      end
      line_mask[north_rd_line] = 1'b1;
      lines_seen = lines_seen + 1;
      if (north_rd_tag == 6'd3 && north_rd_line < 5'd8 && cycle - last_survivor[north_rd_line[1:0]] > worst_latency) begin
        worst_latency = cycle - last_survivor[north_rd_line[1:0]];
      end
    end
    if (north_done_valid) begin
      done_tags[done_count] = north_done_tag;
      done_status[done_count] = north_done_status;
      done_count = done_count + 1;
      $display("cycle %0d: done tag %0d status %0d", cycle, north_done_tag, north_done_status);
    end
    if (north_grant_valid) begin
      grants = grants + 1;
      $display("cycle %0d: grant tag %0d line %0d", cycle, north_grant_tag, north_grant_line);
    end
  end

  task wait_done(input integer count);
    integer limit;
    begin
      limit = 0;
      while (done_count < count && limit < 2000) begin
        @(posedge clk);
        limit = limit + 1;
      end
      check(done_count >= count, "completion arrives");
    end
  endtask

  integer ready_edge;
  reg     tracing = 1'b0;
  reg [7:0] parity0;
  reg [7:0] parity1;

  initial begin
    for (i = 0; i < 32; i = i + 1) begin
      for (j = 0; j < 128; j = j + 1) begin
        page[i][8*j +: 8] = (i * 37 + j * 11 + 5) & 8'hFF;
      end
    end

    // Reset
    $display("reset");
    repeat (10) @(posedge clk);
    ring_rst_n = 1'b1;
    #0.2 rst_n = 1'b1;
    ready_edge = 0;
    while (!north_cmd_ready) begin
      @(posedge clk);
      #0.1;
      ready_edge = ready_edge + 1;
      check(!(south_link_ready && ready_edge < 6), "link ready after the sixth edge");
    end
    $display("north_cmd_ready rose after edge %0d", ready_edge);
    out_of_reset = 1'b1;
    check(ready_edge == 6, "ready after the sixth edge");
    south_peer_ready = 1'b1;

    // Coefficients and node map
    $display("ring: encode entry, pattern 0 (fragments 0 and 1 lost), node map");
    load_entry(0, {16'h0101, 16'h0101, 16'h0101, 16'h0101, 16'h0000, 16'h0201, 16'h0804, 16'h2010, 16'h8040, 16'h0000, 16'h00ff, 16'h0098});
    load_entry(1, {16'h0000, 16'h0602, 16'h1e0e, 16'h7e3e, 16'hf4f5, 16'h0000, 16'h0703, 16'h1f0f, 16'h7f3f, 16'hf4f4, 16'h03fc, 16'h0010});
    for (i = 0; i < 10; i = i + 1) ring_access(1'b1, 8'h80 + i, 16'd10 + i, answer);
    ring_access(1'b1, 8'h02, 16'h0003, answer);
    ring_access(1'b0, 8'h00, 16'h0000, answer);
    check(answer == 16'hEC01, "ID register");

    // Write one page
    $display("write: tag 1");
    tracing = 1'b1;
    command(4'd1, 6'd1, 2'd0, 32'h0000_1234);
    @(negedge clk);
    for (i = 0; i < 32; i = i + 1) begin
      north_wr_valid = 1'b1;
      north_wr_data = page[i];
      while (!north_wr_ready) @(negedge clk);
      @(negedge clk);
    end
    north_wr_valid = 1'b0;
    wait_done(1);
    check(done_tags[0] == 6'd1 && done_status[0] == 2'd0, "write done");
    check(south_beats == 40, "forty south beats");
    for (k = 0; k < 8; k = k + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        check(stored[k][j] == page[4*k+j], "data fragment beat");
      end
    end
    for (j = 0; j < 4; j = j + 1) begin
      for (i = 0; i < 128; i = i + 1) begin
        parity0 = 8'd0;
        parity1 = 8'd0;
        for (k = 0; k < 8; k = k + 1) begin
          parity0 = parity0 ^ page[4*k+j][8*i +: 8];
          parity1 = parity1 ^ gf_mul(power2(k), page[4*k+j][8*i +: 8]);
        end
        if (stored[8][j][8*i +: 8] != parity0 || stored[9][j][8*i +: 8] != parity1) begin
          errors = errors + 1;
          $display("FAIL parity beat %0d byte %0d", j, i);
          i = 128;
        end
      end
    end

    // Healthy read, with a query on a line not yet read
    $display("read: tag 2");
    command(4'd2, 6'd2, 2'd0, 32'h0000_1234);
    @(negedge clk);
    north_query_valid = 1'b1;
    north_query_tag = 6'd2;
    north_query_line = 5'd13;
    while (!north_query_ready) @(negedge clk);
    @(negedge clk);
    north_query_valid = 1'b0;
    repeat (20) @(posedge clk);
    check(request_count == 8, "eight requests");
    check(grants == 0, "query waits");
    for (k = 0; k < 8; k = k + 1) begin
      check(requests[k][55:52] == k && requests[k][61:56] == 10 + k && requests[k][41] == 1'b0, "request fields");
    end
    line_mask = 32'd0;
    @(negedge clk);
    for (k = 7; k >= 0; k = k - 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        reply(requests[k], k, j);
      end
    end
    reply(requests[3], 4'd3, 2'd1);
    wait_done(2);
    check(done_tags[1] == 6'd2 && done_status[1] == 2'd0, "read done");
    check(line_mask == 32'hFFFF_FFFF, "all lines read");
    check(grants == 1, "query granted");

    // Degraded read, survivors in fragment order
    $display("degraded read: tag 3, fragments 0 and 1 lost");
    command(4'd3, 6'd3, 2'd0, 32'h0000_1234);
    repeat (20) @(posedge clk);
    check(request_count == 16, "eight more requests");
    for (k = 0; k < 8; k = k + 1) begin
      check(requests[8+k][55:52] == k + 2 && requests[8+k][41] == 1'b1, "degraded request fields");
    end
    line_mask = 32'd0;
    @(negedge clk);
    for (k = 0; k < 8; k = k + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        reply(requests[8+k], k + 2, j);
      end
    end
    wait_done(3);
    check(done_tags[2] == 6'd3 && done_status[2] == 2'd0, "degraded read done");
    check(line_mask == 32'hFFFF_FFFF, "all lines rebuilt or passed");
    $display("FIGURE degraded_latency_cycles %0d", worst_latency);
    check(worst_latency <= 8, "degraded latency");

    // Refused and cancelled commands
    $display("refusal and cancel");
    command(4'd7, 6'd9, 2'd0, 32'd0);
    command(4'd4, 6'd9, 2'd0, 32'd0);
    wait_done(5);
    check(done_status[3] == 2'd3 && done_status[4] == 2'd2, "refused, nothing to cancel");

    repeat (20) @(posedge clk);
    if (errors == 0) begin
      $display("PASS spine smoke test");
    end else begin
      $display("FAIL spine smoke test, %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (tracing && $test$plusargs("trace")) begin
      $display("%0d wr v%b r%b | step %b line %0d | so v%b f%0d b%0d hv%b | cred %0d hv %b enc %b q %0d", cycle, north_wr_valid, north_wr_ready, dut.u_spine.step_valid, dut.u_spine.step_line, south_out_valid, south_out_frag, south_out_beat, south_out_header_valid, dut.u_spine.u_write_sequencer.credits, dut.u_spine.u_write_sequencer.head_valid, dut.u_spine.entry_valid, dut.u_spine.u_write_sequencer.queue_count);
    end
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $finish;
  end

endmodule

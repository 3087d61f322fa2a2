// South output stream

module rs_south_output (
  input  wire        clk,
  input  wire        reset,
  input  wire        step_pass,
  input  wire        step_parity,
  input  wire        step_wait,
  input  wire        row_release,
  input  wire [4:0]  step_line,
  input  wire [5:0]  step_tag,
  input  wire [3:0]  step_slot,
  input  wire [3:0]  head_generation,
  input  wire [31:0] head_page,
  input  wire [59:0] head_nodes,
  input  wire        request_valid,
  input  wire [63:0] request_header,
  output wire        request_alone_want,
  input  wire        request_alone_grant,
  output wire        emit,
  output reg         south_out_valid,
  output reg  [3:0]  south_out_frag,
  output reg  [1:0]  south_out_beat,
  output reg         south_out_header_valid,
  output reg  [63:0] south_out_header,
  output reg         write_done_valid,
  output reg  [5:0]  write_done_tag,
  output reg  [3:0]  write_done_slot
);

  // Beats in the slices: the pass beat leaves at edge 3 of its step, rows 0
  // and 1 of a parity step at edges 4 and 5. A row 1 without its credit
  // stays in the slices' output register until row_release.
  reg        pass_valid;
  reg        parity_valid;
  reg        parity_wait;
  reg  [4:0] pass_line;
  reg  [5:0] pass_tag;
  reg  [3:0] pass_slot;
  reg        row0_valid;
  reg        row0_wait;
  reg  [4:0] row0_line;
  reg  [5:0] row0_tag;
  reg  [3:0] row0_slot;
  reg        row1_valid;
  reg        row1_wait;
  reg  [4:0] row1_line;
  reg  [5:0] row1_tag;
  reg  [3:0] row1_slot;

  always @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
      parity_valid <= 1'b0;
      row0_valid <= 1'b0;
      row1_valid <= 1'b0;
    end else begin
      pass_valid <= step_pass;
      parity_valid <= step_parity;
      row0_valid <= parity_valid;
      row1_valid <= row0_valid;
    end
  end

  always @(posedge clk) begin
    parity_wait <= step_wait;
    row0_wait <= parity_wait;
    row1_wait <= row0_wait;
  end

  always @(posedge clk) begin
    pass_line <= step_line;
    pass_tag <= step_tag;
    pass_slot <= step_slot;
    row0_line <= pass_line;
    row0_tag <= pass_tag;
    row0_slot <= pass_slot;
    row1_line <= row0_line;
    row1_tag <= row0_tag;
    row1_slot <= row0_slot;
  end

  // Beat leaving in the next cycle
  // The write sequencer spaces its steps so that at most one beat leaves in a
  // cycle, and issues none while a row 1 waits, so the row 1 fields still
  // hold its line at the release.
  reg        data;
  wire       row1_leave;
  reg  [3:0] fragment;
  reg  [1:0] beat;
  reg  [5:0] tag;
  reg  [3:0] slot;
  reg  [5:0] node;
  wire       fragment_header;
  wire [63:0] header;
  integer    i;

  assign row1_leave = (row1_valid & ~row1_wait) | row_release;

  always @* begin
    data = pass_valid | row0_valid | row1_leave;
    if (row1_leave) begin
      fragment = 4'd9;
      beat = row1_line[1:0];
      tag = row1_tag;
      slot = row1_slot;
    end else if (row0_valid) begin
      fragment = 4'd8;
      beat = row0_line[1:0];
      tag = row0_tag;
      slot = row0_slot;
    end else begin
      fragment = {1'b0, pass_line[4:2]};
      beat = pass_line[1:0];
      tag = pass_tag;
      slot = pass_slot;
    end
  end

  always @* begin
    node = 6'd0;
    for (i = 0; i < 10; i = i + 1) begin
      node = node | (head_nodes[6*i +: 6] & {6{fragment == i[3:0]}});
    end
  end

  assign fragment_header = data & (beat == 2'd0);
  assign header = {2'd1, node, fragment, tag, slot, 1'b0, head_generation, 2'd0, 3'd0, head_page};

  // Requests ride in beats 1 to 3, or go alone in a cycle without data
  assign request_alone_want = request_valid & ~data;
  assign emit = request_valid & ((data & (beat != 2'd0)) | request_alone_grant);

  // Output registers
  always @(posedge clk) begin
    if (reset) begin
      south_out_valid <= 1'b0;
      south_out_header_valid <= 1'b0;
      write_done_valid <= 1'b0;
    end else begin
      south_out_valid <= data;
      south_out_header_valid <= fragment_header | emit;
      write_done_valid <= row1_leave & (row1_line == 5'd31);
    end
  end

  always @(posedge clk) begin
    south_out_frag <= data ? fragment : 4'd0;
    south_out_beat <= data ? beat : 2'd0;
    south_out_header <= fragment_header ? header : request_header;
    write_done_tag <= row1_tag;
    write_done_slot <= row1_slot;
  end

endmodule

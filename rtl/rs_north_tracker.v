// North queue mirror

module rs_north_tracker (
  input  wire        clk,
  input  wire        reset,
  input  wire [1:0]  rows_valid,
  input  wire [5:0]  rows_tag,
  input  wire [4:0]  row0_line,
  input  wire [4:0]  row1_line,
  input  wire        pass_valid,
  input  wire [5:0]  pass_tag,
  input  wire [4:0]  pass_line,
  input  wire [2047:0] tag_lines,
  input  wire        north_rd_ready,
  output reg         north_rd_valid,
  output reg  [5:0]  north_rd_tag,
  output reg  [4:0]  north_rd_line,
  output reg  [1:0]  north_room,
  output wire        pop,
  input  wire [63:0] tag_reading,
  input  wire        cancel_valid,
  input  wire [5:0]  cancel_tag,
  output wire        read_done_valid,
  output wire [5:0]  read_done_tag,
  input  wire [5:0]  query_tag,
  input  wire [4:0]  query_line,
  output wire        query_present,
  input  wire [5:0]  watch_tag,
  output reg         watch_present
);

  // Entries in flight: the pass beat lands two edges after issue, the rows three
  // Rows and a pass beat are never issued in the same cycle, so the first
  // stage holds one tag.
  reg        first_pass;
  reg  [1:0] first_rows;
  reg  [5:0] first_tag;
  reg  [4:0] first_pass_line;
  reg  [4:0] first_row0_line;
  reg  [4:0] first_row1_line;
  reg  [1:0] second_rows;
  reg  [5:0] second_tag;
  reg  [4:0] second_row0_line;
  reg  [4:0] second_row1_line;
  reg  [1:0] second_last;
  reg  [63:0] tag_full;
  wire        first_full;
  wire [2:0]  first_last;
  integer     i;

  always @(posedge clk) begin
    if (reset) begin
      first_pass <= 1'b0;
      first_rows <= 2'd0;
      second_rows <= 2'd0;
    end else begin
      first_pass <= pass_valid;
      first_rows <= rows_valid;
      second_rows <= first_rows;
    end
  end

  always @(posedge clk) begin
    first_tag <= (|rows_valid) ? rows_tag : pass_tag;
    first_pass_line <= pass_line;
    first_row0_line <= row0_line;
    first_row1_line <= row1_line;
    second_tag <= first_tag;
    second_row0_line <= first_row0_line;
    second_row1_line <= first_row1_line;
    second_last <= first_last[2:1];
  end

  // Mark the tag's last entry
  // The tag table holds the lines taken up to the previous cycle, so an entry
  // in the first stage is the tag's last when every line of the page is taken.
  // The last one loaded by the issue is row 1, row 0 or the pass beat.
  always @* begin
    for (i = 0; i < 64; i = i + 1) begin
      tag_full[i] = &tag_lines[32*i +: 32];
    end
  end

  assign first_full = tag_full[first_tag];
  assign first_last = {first_full & first_rows[1], first_full & first_rows[0] & ~first_rows[1], first_full & first_pass};

  // Queue entries: last flag, tag and line
  reg  [2:0]  read_pointer;
  reg  [2:0]  write_pointer;
  reg  [3:0]  count;
  reg  [95:0] entries;
  reg         head_last;
  wire [2:0]  row1_position;
  wire [2:0]  pass_position;
  wire [3:0]  count_next;
  wire [3:0]  count_grown;
  wire [11:0] row0_entry;
  wire [11:0] row1_entry;
  wire [11:0] pass_entry;
  wire [2:0]  next_pointer;
  wire [11:0] next_entry;
  reg  [11:0] head_next;

  assign pop = north_rd_ready & north_rd_valid;

  // Place row 0, row 1 and the pass beat behind the entries already held
  assign row0_entry = {second_last[0], second_tag, second_row0_line};
  assign row1_entry = {second_last[1], second_tag, second_row1_line};
  assign pass_entry = {first_last[0], first_tag, first_pass_line};
  assign row1_position = write_pointer + {2'd0, second_rows[0]};
  assign pass_position = row1_position + {2'd0, second_rows[1]};
  assign count_grown = count + {3'd0, second_rows[0]} + {3'd0, second_rows[1]} + {3'd0, first_pass};
  assign count_next = count_grown - {3'd0, pop};

  // Write each entry under its own decoded enable
  // A part select at a variable offset is written out by Yosys as a select
  // from a negative index, which Verilator shifts the wrong way.
  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (second_rows[0] & (write_pointer == i[2:0])) begin
        entries[12*i +: 12] <= row0_entry;
      end
      if (second_rows[1] & (row1_position == i[2:0])) begin
        entries[12*i +: 12] <= row1_entry;
      end
      if (first_pass & (pass_position == i[2:0])) begin
        entries[12*i +: 12] <= pass_entry;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      read_pointer <= read_pointer + {2'd0, pop};
      write_pointer <= pass_position + {2'd0, first_pass};
      count <= count_next;
    end
  end

  // Head registers, matching the slices' queue heads
  assign next_pointer = read_pointer + 3'd1;
  assign next_entry = entries[12*next_pointer +: 12];

  // Select late on the pop, which comes from the port
  always @* begin
    if (pop & (count > 4'd1)) begin
      head_next = next_entry;
    end else if (~pop & (count != 4'd0)) begin
      head_next = {head_last, north_rd_tag, north_rd_line};
    end else if (second_rows[0]) begin
      head_next = row0_entry;
    end else if (second_rows[1]) begin
      head_next = row1_entry;
    end else begin
      head_next = pass_entry;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      north_rd_valid <= 1'b0;
    end else begin
      north_rd_valid <= pop ? (count_grown != 4'd1) : (count_grown != 4'd0);
    end
  end

  always @(posedge clk) begin
    head_last <= head_next[11];
    north_rd_tag <= head_next[10:5];
    north_rd_line <= head_next[4:0];
  end

  // Free entries, counting those in flight
  reg  [3:0] credits;
  wire [3:0] credits_next;
  wire [3:0] credits_taken;
  wire [3:0] credits_returned;

  assign credits_taken = credits - {3'd0, rows_valid[0]} - {3'd0, rows_valid[1]} - {3'd0, pass_valid};
  assign credits_returned = credits_taken + 4'd1;
  assign credits_next = pop ? credits_returned : credits_taken;

  always @(posedge clk) begin
    if (reset) begin
      credits <= 4'd8;
      north_room <= 2'b00;
    end else begin
      credits <= credits_next;
      north_room <= pop ? {credits_returned >= 4'd2, credits_returned >= 4'd1} : {credits_taken >= 4'd2, credits_taken >= 4'd1};
    end
  end

  // Read finished when its last line leaves
  assign read_done_valid = pop & head_last & tag_reading[north_rd_tag] & ~(cancel_valid & (cancel_tag == north_rd_tag));
  assign read_done_tag = north_rd_tag;

  // Lines still held in the queue or in flight
  reg [7:0] held;
  reg [7:0] present;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      held[i] = ((i[2:0] - read_pointer) < count[2:0]) | (count == 4'd8);
      present[i] = held[i] & (entries[12*i +: 11] == {query_tag, query_line});
    end
  end

  assign query_present = (|present) | (first_pass & (first_tag == query_tag) & (first_pass_line == query_line)) | (first_rows[0] & (first_tag == query_tag) & (first_row0_line == query_line)) | (first_rows[1] & (first_tag == query_tag) & (first_row1_line == query_line)) | (second_rows[0] & (second_tag == query_tag) & (second_row0_line == query_line)) | (second_rows[1] & (second_tag == query_tag) & (second_row1_line == query_line));

  // Flag entries of the watched tag, queued or in flight
  reg [7:0] watched;
  wire      watch_flight;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      watched[i] = held[i] & (entries[12*i+5 +: 6] == watch_tag);
    end
  end

  assign watch_flight = ((first_pass | (|first_rows)) & (first_tag == watch_tag)) | ((|second_rows) & (second_tag == watch_tag));

  always @(posedge clk) begin
    watch_present <= (|watched) | watch_flight;
  end

endmodule

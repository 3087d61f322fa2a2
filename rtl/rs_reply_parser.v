// Reply header FIFO and look-up

module rs_reply_parser #(
  parameter SLOTS = 16
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                south_in_valid,
  // The node, epoch and page fields of a reply are not checked
  // verilator lint_off UNUSEDSIGNAL
  input  wire [63:0]         south_in_header,
  // verilator lint_on UNUSEDSIGNAL
  input  wire                link_ready,
  input  wire                peer_ready,
  output reg                 south_in_credit,
  output reg                 drop_pulse,
  input  wire                array_busy,
  input  wire [2:0]          north_room,
  input  wire [63:0]         tag_healthy,
  input  wire [255:0]        tag_generation,
  input  wire [2047:0]       tag_lines,
  input  wire                cancel_valid,
  input  wire [5:0]          cancel_tag,
  input  wire                share_request,
  input  wire [5:0]          share_tag,
  output wire [31:0]         shared_lines,
  input  wire [SLOTS-1:0]    slot_ready,
  input  wire [4*SLOTS-1:0]  slot_generation,
  input  wire [6*SLOTS-1:0]  slot_tag,
  input  wire [4*SLOTS-1:0]  slot_pattern,
  input  wire [40*SLOTS-1:0] slot_missing,
  input  wire [4*SLOTS-1:0]  slot_empty,
  input  wire [4*SLOTS-1:0]  slot_complete,
  input  wire [8*SLOTS-1:0]  slot_targets,
  input  wire [2*SLOTS-1:0]  slot_north,
  input  wire [639:0]        pattern_coef,
  output wire                reply_issue,
  output wire [2:0]          reply_entry,
  output wire [5:0]          reply_addr,
  output wire                reply_first,
  output reg  [7:0]          reply_coef0,
  output reg  [7:0]          reply_coef1,
  output wire                reply_step,
  output wire                reply_pass_north,
  output wire [1:0]          reply_north,
  output wire [5:0]          issue_tag,
  output wire [4:0]          issue_pass_line,
  output wire [4:0]          issue_row0_line,
  output wire [4:0]          issue_row1_line,
  output wire [2:0]          issue_last,
  output wire [1:0]          issue_need,
  output wire                take_valid,
  output wire [5:0]          take_tag,
  output wire [31:0]         take_lines,
  output wire                word_valid,
  output wire [3:0]          word_slot,
  output wire [1:0]          word_beat,
  output wire [9:0]          word_fragment,
  output wire                word_complete
);

  // Header FIFO, mirroring the slices' south input buffers
  reg  [2:0]   read_pointer;
  reg  [2:0]   write_pointer;
  reg  [3:0]   count;
  reg  [175:0] entries;
  wire [21:0]  in_fields;
  wire [21:0]  next_fields;
  wire [2:0]   next_pointer;
  wire         pop;
  wire         load_incoming;
  wire         load_next;
  integer      i;

  assign in_fields = {south_in_header[63:62] == 2'd3, south_in_header[41], south_in_header[51:46], south_in_header[45:42], south_in_header[40:37], south_in_header[55:52], south_in_header[36:35]};

  always @(posedge clk) begin
    if (south_in_valid) begin
      entries[22*write_pointer +: 22] <= in_fields;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      read_pointer <= read_pointer + {2'd0, pop};
      write_pointer <= write_pointer + {2'd0, south_in_valid};
      count <= count + {3'd0, south_in_valid} - {3'd0, pop};
    end
  end

  assign next_pointer = read_pointer + 3'd1;
  assign next_fields = entries[22*next_pointer +: 22];

  // Head register, decoded ahead
  // Both candidates are decoded before the select, so the late pop decision
  // only drives a two-way select into the head register.
  wire        in_kind_ok;
  wire        in_degraded;
  wire [5:0]  in_tag;
  wire [3:0]  in_slot;
  wire [SLOTS-1:0] in_slot_select;
  wire [3:0]  in_generation;
  wire [2:0]  in_fragment;
  wire [9:0]  in_fragment_select;
  wire        in_data;
  wire [1:0]  in_beat;
  wire [3:0]  in_beat_select;
  wire [4*SLOTS-1:0] in_word_select;

  wire        next_kind_ok;
  wire        next_degraded;
  wire [5:0]  next_tag;
  wire [3:0]  next_slot;
  wire [SLOTS-1:0] next_slot_select;
  wire [3:0]  next_generation;
  wire [2:0]  next_fragment;
  wire [9:0]  next_fragment_select;
  wire        next_data;
  wire [1:0]  next_beat;
  wire [3:0]  next_beat_select;
  wire [4*SLOTS-1:0] next_word_select;

  rs_reply_decode #(
    .SLOTS (SLOTS)
  ) u_in_decode (
    .fields          (in_fields),
    .kind_ok         (in_kind_ok),
    .degraded        (in_degraded),
    .tag             (in_tag),
    .slot            (in_slot),
    .slot_select     (in_slot_select),
    .generation      (in_generation),
    .data_fragment   (in_fragment),
    .fragment_select (in_fragment_select),
    .data            (in_data),
    .beat            (in_beat),
    .beat_select     (in_beat_select),
    .word_select     (in_word_select)
  );

  rs_reply_decode #(
    .SLOTS (SLOTS)
  ) u_next_decode (
    .fields          (next_fields),
    .kind_ok         (next_kind_ok),
    .degraded        (next_degraded),
    .tag             (next_tag),
    .slot            (next_slot),
    .slot_select     (next_slot_select),
    .generation      (next_generation),
    .data_fragment   (next_fragment),
    .fragment_select (next_fragment_select),
    .data            (next_data),
    .beat            (next_beat),
    .beat_select     (next_beat_select),
    .word_select     (next_word_select)
  );

  reg         head_valid;
  reg         head_kind_ok;
  reg         head_degraded;
  reg  [5:0]  head_tag;
  reg  [3:0]  head_slot;
  reg  [SLOTS-1:0] head_slot_select;
  reg  [3:0]  head_generation;
  reg  [2:0]  head_fragment;
  reg  [9:0]  head_fragment_select;
  reg         head_data;
  reg  [1:0]  head_beat;
  reg  [3:0]  head_beat_select;
  reg  [4*SLOTS-1:0] head_word_select;
  reg  [9:0]  head_coef_select;
  reg  [3:0]  head_pattern;
  reg  [3:0]  in_pattern;
  reg  [3:0]  next_pattern;

  // Pattern of the reply's slot, for the coefficient select
  // A slot that is allocated again meanwhile is not ready, so its replies
  // are dropped and the coefficients do not matter.
  always @* begin
    in_pattern = 4'd0;
    next_pattern = 4'd0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      in_pattern = in_pattern | (slot_pattern[4*i +: 4] & {4{in_slot_select[i]}});
      next_pattern = next_pattern | (slot_pattern[4*i +: 4] & {4{next_slot_select[i]}});
    end
  end

  assign load_incoming = (count == 4'd0) | ((count == 4'd1) & pop);
  assign load_next = pop & ~load_incoming;

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count > {3'd0, pop}) | south_in_valid;
    end
  end

  always @(posedge clk) begin
    if (load_incoming) begin
      head_kind_ok <= in_kind_ok;
      head_degraded <= in_degraded;
      head_tag <= in_tag;
      head_slot <= in_slot;
      head_slot_select <= in_slot_select;
      head_generation <= in_generation;
      head_fragment <= in_fragment;
      head_fragment_select <= in_fragment_select;
      head_data <= in_data;
      head_beat <= in_beat;
      head_beat_select <= in_beat_select;
      head_word_select <= in_word_select;
      head_coef_select <= in_fragment_select;
      head_pattern <= in_pattern;
    end else if (load_next) begin
      head_kind_ok <= next_kind_ok;
      head_degraded <= next_degraded;
      head_tag <= next_tag;
      head_slot <= next_slot;
      head_slot_select <= next_slot_select;
      head_generation <= next_generation;
      head_fragment <= next_fragment;
      head_fragment_select <= next_fragment_select;
      head_data <= next_data;
      head_beat <= next_beat;
      head_beat_select <= next_beat_select;
      head_word_select <= next_word_select;
      head_coef_select <= next_fragment_select;
      head_pattern <= next_pattern;
    end
  end

  // Degraded look-up: slot, generation, pattern and arrival mask
  wire [SLOTS-1:0] slot_select;
  reg              slot_is_ready;
  reg  [3:0]       slot_gen;
  reg  [5:0]       slot_owner;
  reg  [3:0]       slot_words;
  reg  [9:0]       missing;
  reg              first;
  reg  [1:0]       north_rows;
  reg  [7:0]       targets;
  reg  [31:0]      fragment_coef;
  integer          beat;
  integer          pattern;

  assign slot_select = head_slot_select;

  always @* begin
    slot_is_ready = 1'b0;
    slot_gen = 4'd0;
    north_rows = 2'd0;
    targets = 8'd0;
    slot_owner = 6'd0;
    slot_words = 4'd0;
    missing = 10'd0;
    first = 1'b0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_is_ready = slot_is_ready | (slot_select[i] & slot_ready[i]);
      slot_gen = slot_gen | (slot_generation[4*i +: 4] & {4{slot_select[i]}});
      north_rows = north_rows | (slot_north[2*i +: 2] & {2{slot_select[i]}});
      targets = targets | (slot_targets[8*i +: 8] & {8{slot_select[i]}});
      slot_owner = slot_owner | (slot_tag[6*i +: 6] & {6{slot_select[i]}});
      slot_words = slot_words | (slot_complete[4*i +: 4] & {4{slot_select[i]}});
      for (beat = 0; beat < 4; beat = beat + 1) begin
        missing = missing | (slot_missing[40*i+10*beat +: 10] & {10{head_word_select[4*i+beat]}});
        first = first | (slot_empty[4*i+beat] & head_word_select[4*i+beat]);
      end
    end
  end

  // Coefficients P(0, f) and P(1, f) of each pattern, then the slot's pattern
  always @* begin
    for (pattern = 0; pattern < 4; pattern = pattern + 1) begin
      fragment_coef[8*pattern +: 8] = 8'd0;
      for (i = 0; i < 10; i = i + 1) begin
        fragment_coef[8*pattern +: 8] = fragment_coef[8*pattern +: 8] | (pattern_coef[((pattern*2)*10+i)*8 +: 8] & {8{head_coef_select[i]}});
      end
    end
  end

  reg [31:0] fragment_coef1;

  always @* begin
    for (pattern = 0; pattern < 4; pattern = pattern + 1) begin
      fragment_coef1[8*pattern +: 8] = 8'd0;
      for (i = 0; i < 10; i = i + 1) begin
        fragment_coef1[8*pattern +: 8] = fragment_coef1[8*pattern +: 8] | (pattern_coef[((pattern*2+1)*10+i)*8 +: 8] & {8{head_coef_select[i]}});
      end
    end
  end

  always @* begin
    reply_coef0 = 8'd0;
    reply_coef1 = 8'd0;
    for (pattern = 0; pattern < 4; pattern = pattern + 1) begin
      reply_coef0 = reply_coef0 | (fragment_coef[8*pattern +: 8] & {8{head_pattern[pattern]}});
      reply_coef1 = reply_coef1 | (fragment_coef1[8*pattern +: 8] & {8{head_pattern[pattern]}});
    end
  end

  wire       degraded_ok;
  wire       word_done;
  wire [1:0] degraded_rows;
  wire       slot_last;

  assign degraded_ok = head_kind_ok & slot_is_ready & (slot_gen == head_generation) & (|(missing & head_fragment_select));
  assign word_done = (missing & ~head_fragment_select) == 10'd0;
  assign degraded_rows = word_done ? north_rows : 2'd0;
  assign slot_last = word_done & ((slot_words | head_beat_select) == 4'hF);

  // Healthy look-up: tag state, generation and lines already taken
  // A healthy beat is checked at the head and issued from a stage register in
  // the next cycle, so that the look-up of the 2048 line bits stays off the
  // step command wires. Healthy reads have no latency limit. The scoreboard
  // borrows the line look-up for a new query on a tag being read, and the
  // head waits for that cycle.
  wire [63:0] head_tag_select;
  wire [63:0] row_tag_select;
  reg  [31:0] head_line_select;
  reg  [31:0] stage_line_select;

  reg         stage_valid;
  reg         stage_ok;
  reg  [5:0]  stage_tag;
  reg  [4:0]  stage_line;
  reg         stage_last;
  reg  [2:0]  stage_entry;
  wire        stage_issue;
  wire        stage_drop;
  wire        stage_free;

  rs_one_hot u_tag_decode (
    .enable (1'b1),
    .index  (head_tag),
    .select (head_tag_select)
  );

  rs_one_hot u_row_decode (
    .enable (1'b1),
    .index  (share_request ? share_tag : head_tag),
    .select (row_tag_select)
  );

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      head_line_select[i] = head_data & ({head_fragment, head_beat} == i[4:0]);
      stage_line_select[i] = stage_valid & stage_ok & (stage_tag == head_tag) & (stage_line == i[4:0]);
    end
  end

  reg        tag_is_read;
  reg [3:0]  tag_gen;
  reg [31:0] tag_taken;

  always @* begin
    tag_is_read = 1'b0;
    tag_gen = 4'd0;
    tag_taken = 32'd0;
    for (i = 0; i < 64; i = i + 1) begin
      tag_is_read = tag_is_read | (head_tag_select[i] & tag_healthy[i]);
      tag_gen = tag_gen | (tag_generation[4*i +: 4] & {4{head_tag_select[i]}});
      tag_taken = tag_taken | (tag_lines[32*i +: 32] & {32{row_tag_select[i]}});
    end
  end

  wire [31:0] healthy_taken;
  wire        healthy_ok;
  wire        healthy_last;

  assign shared_lines = tag_taken;
  assign healthy_taken = tag_taken | stage_line_select;
  assign healthy_ok = head_kind_ok & tag_is_read & (tag_gen == head_generation) & head_data & ~(|(healthy_taken & head_line_select)) & ~(cancel_valid & (cancel_tag == head_tag));
  assign healthy_last = (healthy_taken | head_line_select) == 32'hFFFF_FFFF;

  // Stage for healthy beats
  wire healthy_move;

  assign stage_issue = stage_valid & stage_ok & ~array_busy & north_room[0];
  assign stage_drop = stage_valid & ~stage_ok;
  assign stage_free = ~stage_valid | stage_issue | stage_drop;
  assign healthy_move = head_valid & ~head_degraded & stage_free & ~share_request;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (healthy_move) begin
      stage_valid <= 1'b1;
    end else if (stage_issue | stage_drop) begin
      stage_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (healthy_move) begin
      stage_ok <= healthy_ok;
      stage_tag <= head_tag;
      stage_line <= {head_fragment, head_beat};
      stage_last <= healthy_last;
      stage_entry <= read_pointer;
    end else if (cancel_valid & (cancel_tag == stage_tag) & ~stage_issue) begin
      stage_ok <= 1'b0;
    end
  end

  // Issue or drop a degraded head
  // A healthy beat in the stage is older and leaves first, because buffer
  // entries must be freed in the order the slices fill them. Room is asked for
  // both rows of the pattern even when the word is not yet complete, so that
  // the late completion test does not reach the issue.
  wire       degraded_issue;
  wire       degraded_drop;
  wire       stage_waits;
  reg        room;

  always @* begin
    case ({head_data, north_rows})
      3'b000: room = 1'b1;
      3'b001, 3'b010, 3'b100: room = north_room[0];
      3'b011, 3'b101, 3'b110: room = north_room[1];
      default: room = north_room[2];
    endcase
  end

  assign stage_waits = stage_valid & ~stage_issue & ~stage_drop;
  assign degraded_issue = head_valid & head_degraded & degraded_ok & room & ~array_busy & ~stage_issue & ~stage_waits;
  assign degraded_drop = head_valid & head_degraded & ~degraded_ok & ~stage_drop & ~stage_waits;
  assign pop = degraded_issue | degraded_drop | healthy_move;

  // Step fields
  wire [1:0] rows;

  assign rows = stage_issue ? 2'd0 : degraded_rows;
  assign reply_issue = stage_issue | degraded_issue;
  assign reply_entry = stage_issue ? stage_entry : read_pointer;
  assign reply_addr = {head_slot, head_beat};
  assign reply_first = first;
  assign reply_step = ~stage_issue;
  assign reply_pass_north = stage_issue | head_data;
  assign reply_north = rows;

  // North queue entries of the step
  // The tag's last entry is the last one that the finishing step loads: row 1,
  // row 0 or the pass beat, in that order of preference.
  wire pass;
  wire finishing;

  assign pass = reply_pass_north;
  assign finishing = stage_issue ? stage_last : slot_last;
  assign issue_tag = stage_issue ? stage_tag : slot_owner;
  assign issue_pass_line = stage_issue ? stage_line : {head_fragment, head_beat};
  assign issue_row0_line = {targets[2:0], head_beat};
  assign issue_row1_line = {targets[6:4], head_beat};
  assign issue_last = {finishing & rows[1], finishing & rows[0] & ~rows[1], finishing & pass & ~(|rows)};
  assign issue_need = {1'b0, pass} + {1'b0, rows[0]} + {1'b0, rows[1]};

  // Lines taken for the tag
  reg [31:0] lines_set;

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      lines_set[i] = (pass & (issue_pass_line == i[4:0])) | (rows[0] & (issue_row0_line == i[4:0])) | (rows[1] & (issue_row1_line == i[4:0]));
    end
  end

  assign take_valid = reply_issue;
  assign take_tag = issue_tag;
  assign take_lines = lines_set;

  // Arrival mask update
  assign word_valid = degraded_issue;
  assign word_slot = head_slot;
  assign word_beat = head_beat;
  assign word_fragment = head_fragment_select;
  assign word_complete = word_done;

  // Credits for the transport, returned once the beat has been read or dropped
  reg  [3:0] owed;
  wire       grant;
  wire [1:0] returned;

  assign grant = (owed != 4'd0) & link_ready & peer_ready;
  assign returned = {1'b0, stage_issue | stage_drop} + {1'b0, degraded_issue | degraded_drop};

  always @(posedge clk) begin
    if (reset) begin
      owed <= 4'd8;
      south_in_credit <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      owed <= owed - {3'd0, grant} + {2'd0, returned};
      south_in_credit <= grant;
      drop_pulse <= stage_drop | degraded_drop;
    end
  end

endmodule

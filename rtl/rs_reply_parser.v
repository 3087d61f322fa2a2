// Reply headers, array lane and pass lane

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
  output wire                array_request,
  input  wire [1:0]          north_room,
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
  input  wire [8*SLOTS-1:0]  slot_targets,
  input  wire [2*SLOTS-1:0]  slot_north,
  input  wire [639:0]        pattern_coef,
  output wire                survivor_issue,
  output wire [2:0]          survivor_entry,
  output wire [5:0]          survivor_addr,
  output wire                survivor_first,
  output reg  [7:0]          survivor_coef0,
  output reg  [7:0]          survivor_coef1,
  output wire [1:0]          survivor_rows,
  output wire [5:0]          survivor_tag,
  output wire [4:0]          survivor_row0_line,
  output wire [4:0]          survivor_row1_line,
  output wire                pass_issue,
  output wire [2:0]          pass_entry,
  output wire [5:0]          pass_tag,
  output wire [4:0]          pass_line,
  output wire                take_valid,
  output wire [5:0]          take_tag,
  output wire [31:0]         take_lines,
  output wire                word_valid,
  output wire [3:0]          word_slot,
  output wire [1:0]          word_beat,
  output wire [9:0]          word_fragment,
  output wire                word_complete
);

  integer i;

  // Header fields of the buffer entries, mirroring the slices' south input
  // buffers: valid kind, degraded, tag, slot, generation, fragment and beat
  reg  [2:0]   write_pointer;
  reg  [2:0]   free_pointer;
  reg  [3:0]   held;
  reg  [175:0] entries;
  wire [21:0]  in_fields;
  wire         arrive;
  wire         free_now;

  // Take reply beats only while the link is up
  // The spine leaves reset one edge before south_link_ready rises, and a beat
  // in that cycle belongs to the reset.
  assign arrive = south_in_valid & link_ready;

  assign in_fields = {south_in_header[63:62] == 2'd3, south_in_header[41], south_in_header[51:46], south_in_header[45:42], south_in_header[40:37], south_in_header[55:52], south_in_header[36:35]};

  // Write each entry under its own decoded enable
  // A part select at a variable offset is written out by Yosys as a select
  // from a negative index, which Verilator shifts the wrong way. The free
  // entry at the write pointer takes the pins in every cycle, so that
  // south_in_valid does not fan out to every field flop.
  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (~held[3] & (write_pointer == i[2:0])) begin
        entries[22*i +: 22] <= in_fields;
      end
    end
  end

  // Lane progress per entry
  // A healthy reply is done with the array lane on arrival, and a degraded one
  // once its step is issued or it is dropped. An entry is done with the pass
  // lane once its pass beat is issued or not wanted. pass_wanted marks a data
  // survivor whose step has been issued and whose pass beat has not.
  reg  [2:0]  array_pointer;
  reg  [7:0]  array_done;
  reg  [7:0]  pass_done;
  reg  [7:0]  pass_wanted;
  reg  [47:0] pass_tags;
  wire        array_advance;
  wire        want_pass;
  wire [5:0]  want_tag;
  wire        stage_finish;
  wire [2:0]  stage_finish_entry;
  wire        skip_finish;
  wire [2:0]  skip_finish_entry;

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (arrive & (write_pointer == i[2:0])) begin
        array_done[i] <= ~in_fields[20];
        pass_done[i] <= 1'b0;
      end else begin
        if (array_advance & (array_pointer == i[2:0])) begin
          array_done[i] <= 1'b1;
        end
        if ((stage_finish & (stage_finish_entry == i[2:0])) | (skip_finish & (skip_finish_entry == i[2:0]))) begin
          pass_done[i] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (arrive & (write_pointer == i[2:0])) begin
        pass_wanted[i] <= 1'b0;
      end else if (want_pass & (array_pointer == i[2:0])) begin
        pass_wanted[i] <= ~(cancel_valid & (cancel_tag == want_tag));
      end else if (cancel_valid & (cancel_tag == pass_tags[6*i +: 6])) begin
        pass_wanted[i] <= 1'b0;
      end
    end
  end

  // Keep the arrival out of the tag writes
  // The array head never holds the entry at the write pointer while a reply
  // can arrive, so the two writes cannot meet. Leaving arrive out takes
  // south_in_valid off 48 flops, whose enables were 6.9 ps short at placement.
  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (want_pass & (array_pointer == i[2:0])) begin
        pass_tags[6*i +: 6] <= want_tag;
      end
    end
  end

  // Free entries in arrival order
  // The oldest entry is freed in the cycle its last lane finishes it, so that
  // its credit goes back without waiting for the flags.
  wire array_free_ready;
  wire pass_free_ready;

  assign array_free_ready = array_done[free_pointer] | (array_advance & (array_pointer == free_pointer));
  assign pass_free_ready = pass_done[free_pointer] | (stage_finish & (stage_finish_entry == free_pointer)) | (skip_finish & (skip_finish_entry == free_pointer));
  assign free_now = (held != 4'd0) & array_free_ready & pass_free_ready;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      free_pointer <= 3'd0;
      held <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, arrive};
      free_pointer <= free_pointer + {2'd0, free_now};
      held <= held + {3'd0, arrive} - {3'd0, free_now};
    end
  end

  // Array lane head
  // The head holds the oldest degraded reply that the array lane has not
  // finished. Healthy replies need no step and are finished on arrival. A
  // header arriving at an empty lane is captured raw from the pins and
  // decoded in the next cycle, so no decode sits between the pins and a
  // register.
  reg         array_valid;
  reg  [21:0] array_head;
  reg  [7:0]  held_entries;
  reg  [7:0]  array_waiting;
  reg  [7:0]  waiting_by_age;
  reg         waiting_found;
  reg  [2:0]  waiting_age;
  wire [2:0]  waiting_entry;
  wire        array_stays;
  wire        array_from_entries;
  wire        array_from_pins;

  // Find the oldest entry still waiting for the array, besides the head
  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      held_entries[i] = ((i[2:0] - free_pointer) < held[2:0]) | held[3];
      array_waiting[i] = held_entries[i] & ~array_done[i] & ~(array_valid & (array_pointer == i[2:0]));
    end
    for (i = 0; i < 8; i = i + 1) begin
      waiting_by_age[i] = array_waiting[i[2:0] + free_pointer];
    end
    waiting_found = |waiting_by_age;
    waiting_age = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (waiting_by_age[i]) begin
        waiting_age = i[2:0];
      end
    end
  end

  // A free head takes the pins in every cycle that no entry waits, and is
  // valid only when a degraded reply arrived, so that south_in_valid reaches
  // array_valid alone and not the enables of the head's 120 flops, as on the
  // pass lane. Every use of the head is qualified by array_valid.
  assign waiting_entry = free_pointer + waiting_age;
  assign array_stays = array_valid & ~array_advance;
  assign array_from_entries = ~array_stays & waiting_found;
  assign array_from_pins = ~array_stays & ~waiting_found;

  always @(posedge clk) begin
    if (reset) begin
      array_valid <= 1'b0;
    end else begin
      array_valid <= array_stays | array_from_entries | (array_from_pins & arrive & in_fields[20]);
    end
  end

  // Decode the head's word and fragment on its way in
  // The slot look-up below starts from these one-hot registers, because a
  // decode after the head register left the issue 50 ps short at placement.
  wire [21:0]        waiting_fields;
  wire [4*SLOTS-1:0] waiting_word_select;
  wire [9:0]         waiting_fragment_select;
  wire [4*SLOTS-1:0] pin_word_select;
  wire [9:0]         pin_fragment_select;
  reg  [4*SLOTS-1:0] array_word_select;
  reg  [9:0]         array_fragment_select;
  reg  [15:0]        waiting_pattern_choices;
  reg  [15:0]        pin_pattern_choices;
  reg  [15:0]        array_pattern_choices;
  wire [3:0]         array_pattern_select;

  assign waiting_fields = entries[22*waiting_entry +: 22];

  // verilator lint_off PINCONNECTEMPTY
  rs_reply_decode #(
    .SLOTS (SLOTS)
  ) u_waiting_decode (
    .fields          (waiting_fields),
    .kind_ok         (),
    .degraded        (),
    .tag             (),
    .slot            (),
    .slot_select     (),
    .generation      (),
    .data_fragment   (),
    .fragment_select (waiting_fragment_select),
    .data            (),
    .beat            (),
    .beat_select     (),
    .word_select     (waiting_word_select)
  );

  rs_reply_decode #(
    .SLOTS (SLOTS)
  ) u_pin_decode (
    .fields          (in_fields),
    .kind_ok         (),
    .degraded        (),
    .tag             (),
    .slot            (),
    .slot_select     (),
    .generation      (),
    .data_fragment   (),
    .fragment_select (pin_fragment_select),
    .data            (),
    .beat            (),
    .beat_select     (),
    .word_select     (pin_word_select)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Narrow the slot's pattern to four choices on the way in
  // The low slot bits pick one slot of each group of four here, and the high
  // bits pick among the four after the head register. The pin path has only
  // the south input's spare time for two levels of the select, and the
  // coefficients behind the register have room for the other two. A slot
  // allocated again between this look-up and the issue has a new generation,
  // so the head is dropped and the stale pattern is not used.
  integer group;

  always @* begin
    for (group = 0; group < 4; group = group + 1) begin
      waiting_pattern_choices[4*group +: 4] = slot_pattern[4*(4*group + waiting_fields[11:10]) +: 4];
      pin_pattern_choices[4*group +: 4] = slot_pattern[4*(4*group + in_fields[11:10]) +: 4];
    end
  end

  always @(posedge clk) begin
    if (array_from_entries) begin
      array_pointer <= waiting_entry;
      array_head <= waiting_fields;
      array_word_select <= waiting_word_select;
      array_fragment_select <= waiting_fragment_select;
      array_pattern_choices <= waiting_pattern_choices;
    end else if (array_from_pins) begin
      array_pointer <= write_pointer;
      array_head <= in_fields;
      array_word_select <= pin_word_select;
      array_fragment_select <= pin_fragment_select;
      array_pattern_choices <= pin_pattern_choices;
    end
  end

  // Decode the array head
  wire             head_kind_ok;
  wire [3:0]       head_slot;
  reg  [SLOTS-1:0] head_slot_select;
  wire [3:0]       head_generation;
  wire [9:0]       head_fragment_select;
  wire             head_data;
  wire [1:0]       head_beat;
  wire [4*SLOTS-1:0] head_word_select;

  // verilator lint_off PINCONNECTEMPTY
  rs_reply_decode #(
    .SLOTS (SLOTS)
  ) u_array_decode (
    .fields          (array_head),
    .kind_ok         (head_kind_ok),
    .degraded        (),
    .tag             (),
    .slot            (head_slot),
    .slot_select     (),
    .generation      (head_generation),
    .data_fragment   (),
    .fragment_select (),
    .data            (head_data),
    .beat            (head_beat),
    .beat_select     (),
    .word_select     ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // One-hot selects from their registers
  assign head_word_select = array_word_select;
  assign head_fragment_select = array_fragment_select;

  always @* begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      head_slot_select[i] = |array_word_select[4*i +: 4];
    end
  end

  // Degraded look-up: slot, generation, pattern and arrival mask
  reg        slot_is_ready;
  reg  [3:0] slot_gen;
  reg  [5:0] slot_owner;
  reg  [9:0] missing;
  reg        first;
  reg  [1:0] north_rows;
  reg  [7:0] targets;
  integer    beat;
  integer    pattern;

  always @* begin
    slot_is_ready = 1'b0;
    slot_gen = 4'd0;
    north_rows = 2'd0;
    targets = 8'd0;
    slot_owner = 6'd0;
    missing = 10'd0;
    first = 1'b0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_is_ready = slot_is_ready | (head_slot_select[i] & slot_ready[i]);
      slot_gen = slot_gen | (slot_generation[4*i +: 4] & {4{head_slot_select[i]}});
      north_rows = north_rows | (slot_north[2*i +: 2] & {2{head_slot_select[i]}});
      targets = targets | (slot_targets[8*i +: 8] & {8{head_slot_select[i]}});
      slot_owner = slot_owner | (slot_tag[6*i +: 6] & {6{head_slot_select[i]}});
      for (beat = 0; beat < 4; beat = beat + 1) begin
        missing = missing | (slot_missing[40*i+10*beat +: 10] & {10{head_word_select[4*i+beat]}});
        first = first | (slot_empty[4*i+beat] & head_word_select[4*i+beat]);
      end
    end
  end

  // Coefficients P(0, f) and P(1, f) of each pattern, then the slot's pattern
  assign array_pattern_select = array_pattern_choices[4*array_head[13:12] +: 4];

  reg [31:0] fragment_coef0;
  reg [31:0] fragment_coef1;

  always @* begin
    for (pattern = 0; pattern < 4; pattern = pattern + 1) begin
      fragment_coef0[8*pattern +: 8] = 8'd0;
      fragment_coef1[8*pattern +: 8] = 8'd0;
      for (i = 0; i < 10; i = i + 1) begin
        fragment_coef0[8*pattern +: 8] = fragment_coef0[8*pattern +: 8] | (pattern_coef[((pattern*2)*10+i)*8 +: 8] & {8{head_fragment_select[i]}});
        fragment_coef1[8*pattern +: 8] = fragment_coef1[8*pattern +: 8] | (pattern_coef[((pattern*2+1)*10+i)*8 +: 8] & {8{head_fragment_select[i]}});
      end
    end
  end

  always @* begin
    survivor_coef0 = 8'd0;
    survivor_coef1 = 8'd0;
    for (pattern = 0; pattern < 4; pattern = pattern + 1) begin
      survivor_coef0 = survivor_coef0 | (fragment_coef0[8*pattern +: 8] & {8{array_pattern_select[pattern]}});
      survivor_coef1 = survivor_coef1 | (fragment_coef1[8*pattern +: 8] & {8{array_pattern_select[pattern]}});
    end
  end

  // Issue or drop the array head
  // Room is asked for both rows of the pattern even when the word is not yet
  // complete, so that the late completion test does not reach the issue.
  wire       degraded_ok;
  wire       word_done;
  wire       degraded_issue;
  wire       degraded_drop;
  wire       rows_load;
  reg        room;

  assign degraded_ok = head_kind_ok & slot_is_ready & (slot_gen == head_generation) & (|(missing & head_fragment_select));
  assign word_done = (missing & ~head_fragment_select) == 10'd0;

  always @* begin
    case (north_rows)
      2'b00: room = 1'b1;
      2'b11: room = north_room[1];
      default: room = north_room[0];
    endcase
  end

  assign degraded_issue = array_valid & degraded_ok & room & ~array_busy;
  assign degraded_drop = array_valid & ~degraded_ok;
  assign array_advance = degraded_issue | degraded_drop;

  assign survivor_rows = degraded_issue & word_done ? north_rows : 2'd0;
  assign rows_load = |survivor_rows;

  assign survivor_issue = degraded_issue;
  assign survivor_entry = array_pointer;
  assign survivor_addr = {head_slot, head_beat};
  assign survivor_first = first;
  assign survivor_tag = slot_owner;
  assign survivor_row0_line = {targets[2:0], head_beat};
  assign survivor_row1_line = {targets[6:4], head_beat};

  // Ask the write sequencer for an array cycle
  // A survivor that is the oldest entry and waits for the array stops every
  // reply behind it once the buffer is full. The request is taken from
  // registers alone, so it stays off the look-up, and is not made while the
  // north queue lacks room for two rows, so that a stalled north port does
  // not cost write cycles.
  assign array_request = array_valid & array_busy & north_room[1] & (held == 4'd8) & (array_pointer == free_pointer);

  // A data survivor goes north on the pass lane once its step is issued
  assign want_pass = degraded_issue & head_data;
  assign want_tag = slot_owner;

  // Arrival mask update
  assign word_valid = degraded_issue;
  assign word_slot = head_slot;
  assign word_beat = head_beat;
  assign word_fragment = head_fragment_select;
  assign word_complete = word_done;

  // Pass lane head
  // The head holds the oldest entry that the pass lane has not finished. A
  // healthy reply is checked here against its tag and moved to the stage. A
  // degraded reply waits until the array lane has finished it, and then moves
  // to the stage if its pass beat is wanted or is skipped.
  reg  [2:0]  pass_pointer;
  reg  [3:0]  pass_count;
  reg         pass_valid;
  // The slot field is not needed on the pass lane
  // verilator lint_off UNUSEDSIGNAL
  reg  [21:0] pass_head;
  // verilator lint_on UNUSEDSIGNAL
  wire        pass_advance;
  wire        pass_from_pins;
  wire        pass_from_entries;
  wire [2:0]  pass_next_pointer;

  assign pass_next_pointer = pass_pointer + 3'd1;
  assign pass_from_pins = (pass_count == 4'd0) | ((pass_count == 4'd1) & pass_advance);
  assign pass_from_entries = pass_advance & ~pass_from_pins;

  always @(posedge clk) begin
    if (reset) begin
      pass_pointer <= 3'd0;
      pass_count <= 4'd0;
      pass_valid <= 1'b0;
    end else begin
      pass_pointer <= pass_pointer + {2'd0, pass_advance};
      pass_count <= pass_count + {3'd0, arrive} - {3'd0, pass_advance};
      pass_valid <= (pass_count > {3'd0, pass_advance}) | arrive;
    end
  end

  always @(posedge clk) begin
    if (pass_from_pins) begin
      pass_head <= in_fields;
    end else if (pass_from_entries) begin
      pass_head <= entries[22*pass_next_pointer +: 22];
    end
  end

  wire        pass_kind_ok;
  wire        pass_degraded;
  wire [5:0]  pass_head_tag;
  wire [3:0]  pass_generation;
  wire [2:0]  pass_fragment;
  wire        pass_data;
  wire [1:0]  pass_beat;
  wire [4:0]  pass_head_line;

  assign pass_kind_ok = pass_head[21];
  assign pass_degraded = pass_head[20];
  assign pass_head_tag = pass_head[19:14];
  assign pass_generation = pass_head[9:6];
  assign pass_fragment = pass_head[4:2];
  assign pass_data = ~pass_head[5];
  assign pass_beat = pass_head[1:0];
  assign pass_head_line = {pass_fragment, pass_beat};

  // Healthy look-up: tag state, generation and lines already taken
  // A healthy beat is checked at the head and issued from the stage in the
  // next cycle, so that the look-up of the 2048 line bits stays off the step
  // command wires. The scoreboard borrows the line look-up for a new query
  // on a tag being read, and the head waits for that cycle. The looked-up
  // tag state, generation and row go into the stage with the beat and are
  // tested there, because the tests after the 64-way selects left stage_ok
  // with 4 ps at placement.
  wire [63:0] head_tag_select;
  wire [63:0] row_head_select;
  wire [63:0] row_share_select;
  wire [63:0] row_tag_select;

  reg         stage_valid;
  reg         stage_ok;
  reg         stage_counted;
  reg         stage_read;
  reg  [3:0]  stage_tag_generation;
  reg  [3:0]  stage_generation;
  reg  [31:0] stage_row;
  reg         stage_repeat;
  wire        stage_refused;
  wire        stage_good;
  reg  [5:0]  stage_tag;
  reg  [4:0]  stage_line;
  reg  [2:0]  stage_entry;
  wire        stage_issue;
  wire        stage_drop;
  wire        stage_free;

  rs_one_hot u_tag_decode (
    .enable (1'b1),
    .index  (pass_head_tag),
    .select (head_tag_select)
  );

  // Select the row of the head or of the scoreboard's query
  // Each tag has its own decoder with share_request on the enable, so that
  // share_request drives eight decode gates and no multiplexer sits ahead of
  // the 64-way select.
  rs_one_hot u_row_head_decode (
    .enable (~share_request),
    .index  (pass_head_tag),
    .select (row_head_select)
  );

  rs_one_hot u_row_share_decode (
    .enable (share_request),
    .index  (share_tag),
    .select (row_share_select)
  );

  assign row_tag_select = row_head_select | row_share_select;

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

  wire healthy_ok;
  wire healthy_repeat;

  assign shared_lines = tag_taken;
  assign healthy_ok = pass_kind_ok & pass_data & ~(cancel_valid & (cancel_tag == pass_head_tag));

  // Same line as the beat in the stage, which leaves before the head
  assign healthy_repeat = stage_valid & stage_good & (stage_tag == pass_head_tag) & (stage_line == pass_head_line);

  // Tag and line tests on the stage's own look-up
  // Only a healthy beat carries a look-up.
  assign stage_refused = stage_counted & (~stage_read | (stage_tag_generation != stage_generation) | stage_row[stage_line] | stage_repeat);
  assign stage_good = stage_ok & ~stage_refused;

  // Degraded reply at the pass head
  wire        pass_ready;
  wire        pass_wanted_head;
  wire [5:0]  pass_wanted_tag;
  wire        healthy_move;
  wire        survivor_move;
  wire        survivor_skip;

  // Take the array lane's decision in its own cycle when both heads hold the
  // same entry, so that a parity survivor is freed with its step and a data
  // survivor's pass beat follows its step by one cycle.
  wire same_entry;
  wire same_want;

  assign same_entry = array_advance & (array_pointer == pass_pointer);
  assign same_want = want_pass & (array_pointer == pass_pointer) & ~(cancel_valid & (cancel_tag == want_tag));
  assign pass_ready = array_done[pass_pointer] | same_entry;
  assign pass_wanted_head = pass_wanted[pass_pointer] | same_want;
  assign pass_wanted_tag = same_entry ? want_tag : pass_tags[6*pass_pointer +: 6];

  assign healthy_move = pass_valid & ~pass_degraded & stage_free & ~share_request;
  assign survivor_move = pass_valid & pass_degraded & pass_ready & pass_wanted_head & stage_free;
  assign survivor_skip = pass_valid & pass_degraded & pass_ready & ~pass_wanted_head;
  assign pass_advance = healthy_move | survivor_move | survivor_skip;

  // Pass stage
  // No pass beat is issued in a cycle whose step loads rows, so that the
  // rows enter the north queue ahead of every pass beat issued after them.
  // A stage drop waits one cycle when the array lane drops in the same cycle,
  // so that the dropped-beat pulse counts one beat a cycle.
  assign stage_issue = stage_valid & stage_good & north_room[0] & ~rows_load;
  assign stage_drop = stage_valid & ~stage_good & ~(stage_counted & degraded_drop);
  assign stage_free = ~stage_valid | stage_issue | stage_drop;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (healthy_move | survivor_move) begin
      stage_valid <= 1'b1;
    end else if (stage_issue | stage_drop) begin
      stage_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (healthy_move) begin
      stage_ok <= healthy_ok;
      stage_counted <= 1'b1;
      stage_read <= tag_is_read;
      stage_tag_generation <= tag_gen;
      stage_generation <= pass_generation;
      stage_row <= tag_taken;
      stage_repeat <= healthy_repeat;
      stage_tag <= pass_head_tag;
      stage_line <= pass_head_line;
      stage_entry <= pass_pointer;
    end else if (survivor_move) begin
      stage_ok <= ~(cancel_valid & (cancel_tag == pass_wanted_tag));
      stage_counted <= 1'b0;
      stage_tag <= pass_wanted_tag;
      stage_line <= pass_head_line;
      stage_entry <= pass_pointer;
    end else if (cancel_valid & (cancel_tag == stage_tag) & ~stage_issue) begin
      stage_ok <= 1'b0;
    end
  end

  assign stage_finish = stage_issue | stage_drop;
  assign stage_finish_entry = stage_entry;
  assign skip_finish = survivor_skip;
  assign skip_finish_entry = pass_pointer;

  assign pass_issue = stage_issue;
  assign pass_entry = stage_entry;
  assign pass_tag = stage_tag;
  assign pass_line = stage_line;

  // Lines taken for the tag
  // Rows and a pass beat are never issued in the same cycle.
  reg [31:0] row_lines;
  reg [31:0] stage_lines;

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      row_lines[i] = (survivor_rows[0] & (survivor_row0_line == i[4:0])) | (survivor_rows[1] & (survivor_row1_line == i[4:0]));
      stage_lines[i] = stage_line == i[4:0];
    end
  end

  assign take_valid = rows_load | stage_issue;
  assign take_tag = rows_load ? slot_owner : stage_tag;
  assign take_lines = rows_load ? row_lines : stage_lines;

  // Credits for the transport, returned as entries are freed
  reg  [3:0] owed;
  wire       grant;

  assign grant = ((owed != 4'd0) | free_now) & link_ready & peer_ready;

  always @(posedge clk) begin
    if (reset) begin
      owed <= 4'd8;
      south_in_credit <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      owed <= owed - {3'd0, grant} + {3'd0, free_now};
      south_in_credit <= grant;
      drop_pulse <= degraded_drop | (stage_drop & stage_counted);
    end
  end

endmodule

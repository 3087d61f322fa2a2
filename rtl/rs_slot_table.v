// Slot table

module rs_slot_table #(
  parameter SLOTS = 16
) (
  input  wire              clk,
  input  wire              reset,
  input  wire              test_mode,
  input  wire [4:0]        entry_valid,
  input  wire [39:0]       pattern_survivors,
  input  wire [31:0]       pattern_targets,
  input  wire [7:0]        pattern_north,
  input  wire              alloc_valid,
  input  wire [3:0]        alloc_slot,
  input  wire [1:0]        alloc_kind,
  input  wire [5:0]        alloc_tag,
  input  wire [1:0]        alloc_pattern,
  input  wire              word_valid,
  input  wire [3:0]        word_slot,
  input  wire [1:0]        word_beat,
  input  wire [9:0]        word_fragment,
  input  wire              word_complete,
  input  wire              write_done_valid,
  input  wire [3:0]        write_done_slot,
  input  wire              cancel_valid,
  input  wire [3:0]        cancel_slot,
  input  wire              aside_set_valid,
  input  wire [3:0]        aside_set_slot,
  input  wire              aside_clear_valid,
  input  wire [3:0]        aside_clear_slot,
  output wire [SLOTS-1:0]  free,
  output wire [SLOTS-1:0]  held,
  output reg               any_free,
  output reg  [SLOTS-1:0]  next_grant,
  output reg  [3:0]        next_slot,
  output reg  [3:0]        next_generation,
  output wire [SLOTS-1:0]  degraded,
  output wire [SLOTS-1:0]  ready,
  output wire [SLOTS-1:0]  aside,
  output wire [4*SLOTS-1:0]  generation,
  output wire [6*SLOTS-1:0]  tag,
  output wire [4*SLOTS-1:0]  pattern,
  output wire [8*SLOTS-1:0]  targets,
  output wire [2*SLOTS-1:0]  north,
  output wire [40*SLOTS-1:0] missing,
  output wire [4*SLOTS-1:0]  empty,
  output wire [4:0]        in_use
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] WRITE = 2'd1;
  localparam [1:0] DEGRADED = 2'd2;
  localparam [1:0] KIND_READ = 2'd2;
  localparam [1:0] KIND_DEGRADED = 2'd3;

  wire [5*SLOTS-1:0] uses;
  wire [SLOTS-1:0]   open_slots;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      localparam [3:0] INDEX = slot;

      reg  [1:0]  state;
      reg         entry_held;
      reg         set_aside;
      reg  [3:0]  slot_generation;
      reg  [5:0]  owner;
      reg  [1:0]  slot_pattern;
      wire [39:0] waiting;
      wire [3:0]  untouched;
      wire        hold_start;
      wire [9:0]  survivors;
      reg  [3:0]  words;
      wire        alloc;
      wire        word;
      wire [3:0]  word_beat_select;
      wire [3:0]  words_next;
      wire        release_slot;
      wire        release_other;
      wire [4:0]  entry_select;

      assign alloc = alloc_valid & (alloc_kind != KIND_READ) & (alloc_slot == INDEX);
      assign word = word_valid & (word_slot == INDEX);
      assign word_beat_select = 4'd1 << word_beat;
      assign words_next = words | (word_complete ? word_beat_select : 4'd0);
      assign release_other = (write_done_valid & (write_done_slot == INDEX)) | (cancel_valid & (cancel_slot == INDEX));
      assign release_slot = (word & (words_next == 4'hF)) | release_other;

      // Coefficient entry of the slot: 0 for a write, the pattern's otherwise
      assign entry_select = (state == DEGRADED) ? (5'd2 << slot_pattern) : 5'd1;

      // State
      // The generation advances on allocation, so requests and fragment
      // headers carry a value that no earlier use of the slot sent.
      always @(posedge clk) begin
        if (reset) begin
          state <= FREE;
          slot_generation <= 4'd0;
        end else if (alloc) begin
          state <= (alloc_kind == KIND_DEGRADED) ? DEGRADED : WRITE;
          slot_generation <= slot_generation + 4'd1;
        end else if (release_slot) begin
          state <= FREE;
        end
      end

      always @(posedge clk) begin
        if (alloc) begin
          owner <= alloc_tag;
          slot_pattern <= alloc_pattern;
        end
      end

      // Hold the coefficient entry once it is valid
      // The last word of a reply cannot release a slot that is taking its
      // entry, because the reply parser issues a word only to a ready slot,
      // which holds its entry already. The word term is left out of the
      // release here, so that the late step issue stays off the word_missing
      // inputs.
      assign hold_start = (state != FREE) & ~entry_held & (|(entry_select & entry_valid)) & ~(reset | alloc | release_other);
      assign survivors = pattern_survivors[10*slot_pattern +: 10];

      // Copy the targets of the slot's pattern
      // The copy follows the pattern table until the slot holds its entry and
      // is frozen from then on, which keeps the pattern select out of the
      // reply look-up.
      reg [7:0] slot_targets;
      reg [1:0] slot_north;

      always @(posedge clk) begin
        if (~entry_held) begin
          slot_targets <= pattern_targets[8*slot_pattern +: 8];
          slot_north <= pattern_north[2*slot_pattern +: 2];
        end
      end

      assign targets[8*slot +: 8] = slot_targets;
      assign north[2*slot +: 2] = slot_north;

      always @(posedge clk) begin
        if (reset | alloc | release_slot) begin
          entry_held <= 1'b0;
        end else if (state != FREE) begin
          entry_held <= entry_held | (|(entry_select & entry_valid));
        end
      end

      // Degraded read waiting for its pattern after leaving the order queue
      always @(posedge clk) begin
        if (reset | alloc | release_slot) begin
          set_aside <= 1'b0;
        end else if (aside_set_valid & (aside_set_slot == INDEX)) begin
          set_aside <= 1'b1;
        end else if (aside_clear_valid & (aside_clear_slot == INDEX)) begin
          set_aside <= 1'b0;
        end
      end

      // Survivors still missing from each word, one clock gate per word
      // The set is loaded with the pattern's survivors when the slot takes
      // its entry, so the reply look-up tests one bit instead of comparing
      // the arrival mask with the pattern.
      genvar beat;
      for (beat = 0; beat < 4; beat = beat + 1) begin : g_beat
        wire       word_clk;
        reg  [9:0] word_missing;
        reg        word_empty;

        cell_clock_gate u_gate (
          .clk       (clk),
          .enable    (reset | alloc | hold_start | (word & word_beat_select[beat])),
          .test_mode (test_mode),
          .gated_clk (word_clk)
        );

        always @(posedge word_clk) begin
          if (reset | alloc) begin
            word_missing <= 10'd0;
            word_empty <= 1'b1;
          end else if (hold_start) begin
            word_missing <= survivors;
            word_empty <= 1'b1;
          end else begin
            word_missing <= word_missing & ~word_fragment;
            word_empty <= 1'b0;
          end
        end

        assign waiting[10*beat +: 10] = word_missing;
        assign untouched[beat] = word_empty;
      end

      always @(posedge clk) begin
        if (reset | alloc) begin
          words <= 4'd0;
        end else if (word) begin
          words <= words_next;
        end
      end

      assign free[slot] = state == FREE;
      assign held[slot] = entry_held;
      assign open_slots[slot] = reset | (state == FREE);
      assign degraded[slot] = state == DEGRADED;
      assign ready[slot] = (state == DEGRADED) & entry_held;
      assign aside[slot] = set_aside;
      assign generation[4*slot +: 4] = slot_generation;
      assign tag[6*slot +: 6] = owner;
      assign pattern[4*slot +: 4] = 4'd1 << slot_pattern;
      assign missing[40*slot +: 40] = waiting;
      assign empty[4*slot +: 4] = untouched;
      assign uses[5*slot +: 5] = entry_held ? entry_select : 5'd0;
    end
  endgenerate

  // Slot for the next allocation, chosen a cycle ahead
  // Slots are taken in turn, starting above the last one allocated, so that a
  // slot is used again as late as possible and a stale reply is unlikely to
  // meet the same generation. Picks are made with and without the slot
  // offered in this cycle, so that the late allocation decision only selects
  // between them. A slot released in this cycle is offered one cycle later.
  reg  [3:0]       last_slot;
  reg  [SLOTS-1:0] above_last;
  wire [SLOTS-1:0] keep_slots;
  wire [SLOTS-1:0] skip_slots;
  wire [SLOTS-1:0] keep_above_grant;
  wire [SLOTS-1:0] keep_any_grant;
  wire [SLOTS-1:0] skip_above_grant;
  wire [SLOTS-1:0] skip_any_grant;
  wire [SLOTS-1:0] keep_grant;
  wire [SLOTS-1:0] skip_grant;
  wire [SLOTS-1:0] free_grant;
  wire             allocating;
  reg  [3:0]       free_index;
  reg  [3:0]       free_generation;
  integer          i;

  assign allocating = alloc_valid & (alloc_kind != KIND_READ);
  assign keep_slots = open_slots;
  assign skip_slots = open_slots & ~next_grant;

  always @* begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      above_last[i] = i[3:0] > last_slot;
    end
  end

  rs_lowest_one #(
    .WIDTH (SLOTS)
  ) u_keep_above_pick (
    .request (keep_slots & above_last),
    .grant   (keep_above_grant)
  );

  rs_lowest_one #(
    .WIDTH (SLOTS)
  ) u_keep_any_pick (
    .request (keep_slots),
    .grant   (keep_any_grant)
  );

  rs_lowest_one #(
    .WIDTH (SLOTS)
  ) u_skip_above_pick (
    .request (skip_slots & above_last),
    .grant   (skip_above_grant)
  );

  rs_lowest_one #(
    .WIDTH (SLOTS)
  ) u_skip_any_pick (
    .request (skip_slots),
    .grant   (skip_any_grant)
  );

  assign keep_grant = (|keep_above_grant) ? keep_above_grant : keep_any_grant;
  assign skip_grant = (|skip_above_grant) ? skip_above_grant : skip_any_grant;
  assign free_grant = allocating ? skip_grant : keep_grant;

  always @(posedge clk) begin
    if (reset) begin
      last_slot <= 4'd15;
    end else if (allocating) begin
      last_slot <= next_slot;
    end
  end

  // Select the picked slot's next generation
  // Each slot's increment comes ahead of the select, because the pick is the
  // longest path of the spine.
  always @* begin
    free_index = 4'd0;
    free_generation = 4'd0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      free_index = free_index | (free_grant[i] ? i[3:0] : 4'd0);
      free_generation = free_generation | ((generation[4*i +: 4] + 4'd1) & {4{free_grant[i]}});
    end
  end

  always @(posedge clk) begin
    any_free <= allocating ? (|(open_slots & ~next_grant)) : (|open_slots);
    next_grant <= free_grant;
    next_slot <= free_index;
    next_generation <= free_generation;
  end

  // Entries in use
  genvar entry;
  generate
    for (entry = 0; entry < 5; entry = entry + 1) begin : g_entry
      wire [SLOTS-1:0] slot_uses;
      genvar index;
      for (index = 0; index < SLOTS; index = index + 1) begin : g_index
        assign slot_uses[index] = uses[5*index+entry];
      end
      assign in_use[entry] = |slot_uses;
    end
  endgenerate

endmodule

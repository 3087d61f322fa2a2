// Command port, decode and slot allocation

module rs_command #(
  parameter SLOTS = 16
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               north_cmd_valid,
  // Reserved bits of the command word are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  wire [95:0]        north_cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  output reg                north_cmd_ready,
  output wire               command_taken,
  input  wire [63:0]        tag_active,
  input  wire [63:0]        tag_reading,
  input  wire [255:0]       tag_generation,
  input  wire [63:0]        done_pending,
  input  wire [SLOTS-1:0]   slot_free,
  input  wire               slot_any_free,
  input  wire [SLOTS-1:0]   slot_next_grant,
  input  wire [3:0]         slot_next,
  input  wire [3:0]         slot_next_generation,
  input  wire [SLOTS-1:0]   slot_degraded,
  input  wire [6*SLOTS-1:0] slot_tag,
  input  wire [1:0]         order_room,
  output reg  [5:0]         cancel_held_tag,
  input  wire               cancel_held_present,
  output wire               accept_valid,
  output wire [1:0]         accept_kind,
  output wire [5:0]         accept_tag,
  output wire [3:0]         accept_slot,
  output wire [1:0]         accept_pattern,
  output wire [31:0]        accept_page,
  output reg  [3:0]         accept_generation,
  output reg  [3:0]         accept_tag_generation,
  output wire               refuse_valid,
  output wire [5:0]         refuse_tag,
  output wire [1:0]         refuse_status,
  output wire               cancel_valid,
  output wire [5:0]         cancel_tag,
  output wire               cancel_slot_valid,
  output reg  [3:0]         cancel_slot,
  output wire               pending_read_valid,
  output wire [5:0]         pending_read_tag,
  output wire               cancel_done_valid,
  output wire [5:0]         cancel_done_tag
);

  localparam [3:0] OP_WRITE = 4'd1;
  localparam [3:0] OP_READ = 4'd2;
  localparam [3:0] OP_DEGRADED = 4'd3;
  localparam [3:0] OP_CANCEL = 4'd4;

  wire [3:0]       in_opcode;
  wire [5:0]       in_tag;
  wire             take_in;
  reg  [63:0]      busy;
  wire             in_busy;
  wire             in_known;
  wire             in_refused;

  reg              buffer_valid;
  reg  [3:0]       buffer_opcode;
  reg  [5:0]       buffer_tag;
  reg  [1:0]       buffer_pattern;
  reg  [31:0]      buffer_page;
  reg              buffer_refused;
  reg  [3:0]       buffer_generation;

  wire             is_write;
  wire             is_read;
  wire             is_degraded;
  wire             is_cancel;
  wire             needs_slot;
  wire             slot_ok;
  wire             stuck;
  wire             go;
  wire             cancel_hit;
  wire             cancel_start;
  wire [SLOTS-1:0] alloc_grant;
  wire [3:0]       alloc_slot;
  reg  [SLOTS-1:0] cancel_match;

  reg              cancel_active;
  reg              cancel_settled;
  wire             cancel_finish;
  wire             cancel_active_next;

  wire             candidate_valid;
  wire [3:0]       candidate_opcode;
  wire             candidate_refused;
  wire             slot_available_next;
  wire             room_next;
  wire             candidate_stuck;
  integer          i;

  // Port stage
  assign in_opcode = north_cmd_data[95:92];
  assign in_tag = north_cmd_data[91:86];
  assign take_in = north_cmd_valid & north_cmd_ready;
  assign command_taken = take_in;

  // Busy tags, including the one the buffer makes busy in this cycle
  always @* begin
    for (i = 0; i < 64; i = i + 1) begin
      busy[i] = tag_active[i] | done_pending[i] | (cancel_active & (cancel_held_tag == i[5:0]));
    end
  end

  assign in_busy = busy[in_tag] | (accept_valid & (buffer_tag == in_tag));
  assign in_known = (in_opcode == OP_WRITE) | (in_opcode == OP_READ) | (in_opcode == OP_DEGRADED);
  assign in_refused = ~(in_known | (in_opcode == OP_CANCEL)) | (in_known & in_busy);

  // Command buffer
  always @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (take_in) begin
      buffer_valid <= 1'b1;
    end else if (go) begin
      buffer_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take_in) begin
      buffer_opcode <= in_opcode;
      buffer_tag <= in_tag;
      buffer_pattern <= north_cmd_data[85:84];
      buffer_page <= north_cmd_data[31:0];
      buffer_refused <= in_refused;
      buffer_generation <= tag_generation[4*in_tag +: 4];
    end
  end

  // Next generation of the buffered tag
  // The generation is read at the port, as the command enters the buffer.
  // A tag's generation changes only when a command with that tag is
  // accepted, and only the buffer's command is accepted, so the value can
  // change after the read only at the edge that takes this command in, when
  // the command ahead of it is accepted. A command behind one with its own
  // tag is refused (in_busy), and a refused command's generation is not used.
  always @* begin
    accept_tag_generation = buffer_generation + 4'd1;
  end

  // Decode
  assign is_write = buffer_opcode == OP_WRITE;
  assign is_read = buffer_opcode == OP_READ;
  assign is_degraded = buffer_opcode == OP_DEGRADED;
  assign is_cancel = buffer_opcode == OP_CANCEL;
  assign needs_slot = is_write | is_degraded;
  assign slot_ok = slot_any_free;

  assign stuck = buffer_valid & ~buffer_refused & ((is_cancel & cancel_active) | (needs_slot & ~(slot_ok & order_room[0])) | (is_read & ~order_room[0]));
  assign go = buffer_valid & ~stuck;

  // A read whose last line leaves in the cycle of its cancel is reported as
  // cancelled; the north tracker holds back its completion.
  assign cancel_hit = tag_reading[buffer_tag];
  assign cancel_start = go & is_cancel & cancel_hit;

  // Allocate the slot chosen by the slot table
  assign alloc_grant = slot_next_grant;
  assign alloc_slot = slot_next;

  // Accepted commands
  assign accept_valid = go & ~buffer_refused & (is_write | is_read | is_degraded);
  assign accept_kind = buffer_opcode[1:0];
  assign accept_tag = buffer_tag;
  assign accept_slot = alloc_slot;
  assign accept_pattern = buffer_pattern;
  assign accept_page = buffer_page;

  always @* begin
    if (is_read) begin
      accept_generation = accept_tag_generation;
    end else begin
      accept_generation = slot_next_generation;
    end
  end

  // Read taken at the port and not yet in the tag table
  assign pending_read_valid = buffer_valid & ~buffer_refused & buffer_opcode[1] & ~buffer_opcode[2];
  assign pending_read_tag = buffer_tag;

  // Refusals and cancels with nothing to cancel
  assign refuse_valid = go & (buffer_refused | (is_cancel & ~cancel_hit));
  assign refuse_tag = buffer_tag;
  assign refuse_status = buffer_refused ? 2'd3 : 2'd2;

  // Cancel a read
  always @* begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      cancel_match[i] = slot_degraded[i] & (slot_tag[6*i +: 6] == buffer_tag);
    end
  end

  always @* begin
    cancel_slot = 4'd0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      cancel_slot = cancel_slot | (cancel_match[i] ? i[3:0] : 4'd0);
    end
  end

  assign cancel_valid = cancel_start;
  assign cancel_tag = buffer_tag;
  assign cancel_slot_valid = cancel_start & (|cancel_match);

  // Wait for the beats of the tag already bound north
  // A cancelled tag issues no step after the cycle of its cancel. The north
  // tracker flags the tag's entries one cycle late, so the first flag is
  // taken in the second cycle after the cancel starts, when it covers a step
  // issued in the cycle of the cancel.
  assign cancel_finish = cancel_settled & ~cancel_held_present;

  always @(posedge clk) begin
    if (reset) begin
      cancel_active <= 1'b0;
      cancel_settled <= 1'b0;
    end else begin
      cancel_active <= cancel_active_next;
      cancel_settled <= cancel_active & ~cancel_finish;
    end
  end

  always @(posedge clk) begin
    if (cancel_start) begin
      cancel_held_tag <= buffer_tag;
    end
  end

  assign cancel_done_valid = cancel_finish;
  assign cancel_done_tag = cancel_held_tag;
  assign cancel_active_next = (cancel_active & ~cancel_finish) | cancel_start;

  // Ready for the next cycle
  // The command held in the buffer next cycle must be certain to move on. Slots
  // and queue entries freed in this cycle are not counted, which can cost one
  // cycle of ready but never lets a second command in behind a waiting one.
  assign candidate_valid = take_in | stuck;
  assign candidate_opcode = take_in ? in_opcode : buffer_opcode;
  assign candidate_refused = take_in ? in_refused : buffer_refused;
  assign slot_available_next = |(slot_free & ~((accept_valid & needs_slot) ? alloc_grant : {SLOTS{1'b0}}));
  assign room_next = accept_valid ? order_room[1] : order_room[0];

  assign candidate_stuck = candidate_valid & ~candidate_refused & (((candidate_opcode == OP_CANCEL) & cancel_active_next) | (((candidate_opcode == OP_WRITE) | (candidate_opcode == OP_DEGRADED)) & ~(slot_available_next & room_next)) | ((candidate_opcode == OP_READ) & ~room_next));

  always @(posedge clk) begin
    if (reset) begin
      north_cmd_ready <= 1'b0;
    end else begin
      north_cmd_ready <= ~candidate_stuck;
    end
  end

endmodule

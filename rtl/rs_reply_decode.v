// Reply header decode

module rs_reply_decode #(
  parameter SLOTS = 16
) (
  input  wire [21:0] fields,
  output wire        kind_ok,
  output wire        degraded,
  output wire [5:0]  tag,
  output wire [3:0]  slot,
  output reg  [SLOTS-1:0] slot_select,
  output wire [3:0]  generation,
  output wire [2:0]  data_fragment,
  output reg  [9:0]  fragment_select,
  output wire        data,
  output wire [1:0]  beat,
  output reg  [3:0]  beat_select,
  output reg  [4*SLOTS-1:0] word_select
);

  wire [3:0] fragment;
  integer    i;

  assign kind_ok = fields[21];
  assign degraded = fields[20];
  assign tag = fields[19:14];
  assign slot = fields[13:10];
  assign generation = fields[9:6];
  assign fragment = fields[5:2];
  assign data_fragment = fragment[2:0];
  assign beat = fields[1:0];
  assign data = ~fragment[3];

  // One-hot selects
  always @* begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_select[i] = slot == i[3:0];
    end
    for (i = 0; i < 10; i = i + 1) begin
      fragment_select[i] = fragment == i[3:0];
    end
    for (i = 0; i < 4; i = i + 1) begin
      beat_select[i] = beat == i[1:0];
    end
    for (i = 0; i < 4 * SLOTS; i = i + 1) begin
      word_select[i] = (slot == i[5:2]) & (beat == i[1:0]);
    end
  end

endmodule

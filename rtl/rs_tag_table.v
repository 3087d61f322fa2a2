// Tag table

module rs_tag_table (
  input  wire          clk,
  input  wire          reset,
  input  wire          test_mode,
  input  wire          accept_valid,
  input  wire [5:0]    accept_tag,
  input  wire [1:0]    accept_kind,
  input  wire [3:0]    accept_generation,
  input  wire          take_valid,
  input  wire [5:0]    take_tag,
  input  wire [31:0]   take_lines,
  input  wire          read_done_valid,
  input  wire [5:0]    read_done_tag,
  input  wire          write_done_valid,
  input  wire [5:0]    write_done_tag,
  input  wire          cancel_valid,
  input  wire [5:0]    cancel_tag,
  output wire [63:0]   active,
  output wire [63:0]   reading,
  output wire [63:0]   healthy,
  output wire [255:0]  generation,
  output wire [2047:0] lines
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] READ = 2'd2;

  wire [63:0] accept_select;
  wire [63:0] take_select;
  wire [63:0] read_done_select;
  wire [63:0] write_done_select;
  wire [63:0] cancel_select;

  // Decode the updates
  rs_one_hot u_accept_decode (
    .enable (accept_valid),
    .index  (accept_tag),
    .select (accept_select)
  );

  rs_one_hot u_take_decode (
    .enable (take_valid),
    .index  (take_tag),
    .select (take_select)
  );

  rs_one_hot u_read_done_decode (
    .enable (read_done_valid),
    .index  (read_done_tag),
    .select (read_done_select)
  );

  rs_one_hot u_write_done_decode (
    .enable (write_done_valid),
    .index  (write_done_tag),
    .select (write_done_select)
  );

  rs_one_hot u_cancel_decode (
    .enable (cancel_valid),
    .index  (cancel_tag),
    .select (cancel_select)
  );

  genvar tag;
  generate
    for (tag = 0; tag < 64; tag = tag + 1) begin : g_tag
      reg  [1:0]  state;
      reg  [3:0]  tag_generation;
      reg  [31:0] taken;
      wire        lines_clk;
      wire        accept;
      wire        finish;
      wire        take;

      assign accept = accept_select[tag];
      assign take = take_select[tag];
      assign finish = read_done_select[tag] | write_done_select[tag] | cancel_select[tag];

      // State and generation
      // The command port hands over the next generation when a command is
      // accepted, so the requests of a read carry a value that the previous
      // read of the tag did not use.
      always @(posedge clk) begin
        if (reset) begin
          state <= IDLE;
          tag_generation <= 4'd0;
        end else if (accept) begin
          state <= accept_kind;
          tag_generation <= accept_generation;
        end else if (finish) begin
          state <= IDLE;
        end
      end

      // Lines taken for the north queue, clock gated per tag
      cell_clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | accept | take),
        .test_mode (test_mode),
        .gated_clk (lines_clk)
      );

      always @(posedge lines_clk) begin
        taken <= (taken | take_lines) & {32{~(reset | accept)}};
      end

      assign active[tag] = state != IDLE;
      assign reading[tag] = state[1];
      assign healthy[tag] = state == READ;
      assign generation[4*tag +: 4] = tag_generation;
      assign lines[32*tag +: 32] = taken;
    end
  endgenerate

endmodule

// Page and node map per tag

module rs_tag_store (
  input  wire        clk,
  input  wire        test_mode,
  input  wire [59:0] node_map,
  input  wire        command_taken,
  input  wire        write_valid,
  input  wire [5:0]  write_tag,
  input  wire [31:0] write_page,
  input  wire        first_request,
  input  wire [7:0]  first_request_rows,
  input  wire [63:0] first_select,
  input  wire [63:0] second_select,
  output wire        second_grant,
  output reg  [31:0] read_page,
  output reg  [59:0] read_nodes
);

  // Sample the node map at the port
  // The command may wait in the command buffer for a slot while the ring
  // writes the map, so the row takes this sample, not the map at acceptance.
  reg [59:0] map_taken;

  always @(posedge clk) begin
    if (command_taken) begin
      map_taken <= node_map;
    end
  end

  // Rows: node map and page, one clock gate each
  wire [63:0]   read_select;
  wire [63:0]   read_select_n;
  wire [91:0]   read_bit;
  wire [63:0]   write_select;
  wire [5887:0] rows;

  rs_one_hot u_write_decode (
    .enable (write_valid),
    .index  (write_tag),
    .select (write_select)
  );

  genvar tag;
  generate
    for (tag = 0; tag < 64; tag = tag + 1) begin : g_row
      wire       row_clk;
      reg [91:0] row;

      cell_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_select[tag]),
        .test_mode (test_mode),
        .gated_clk (row_clk)
      );

      always @(posedge row_clk) begin
        row <= {map_taken, write_page};
      end

      assign rows[92*tag +: 92] = row;
    end
  endgenerate

  // Read port, shared by the write sequencer and the request queue
  // Each port holds its tag one-hot in a register, so that each row's select
  // is one gate from a flop, and the read is an OR over the rows of select
  // and row. It is built from cell wrappers over three levels: three rows to
  // an OR-AND cell, which takes the flops' inverted outputs and the inverted
  // selects and gives the inverted OR of its three rows, then AND gates of
  // four or five of those, then the NAND of five. The cells are instantiated
  // because the area mapping turned the OR over the rows into chains of
  // two-input gates.
  // first_request_rows holds copies of first_request, one for each eight rows
  genvar row_index;
  generate
    for (row_index = 0; row_index < 64; row_index = row_index + 1) begin : g_select
      assign read_select[row_index] = first_request_rows[row_index / 8] ? first_select[row_index] : second_select[row_index];
    end
  endgenerate
  assign read_select_n = ~read_select;
  assign second_grant = ~first_request;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 92; bit_index = bit_index + 1) begin : g_bit
      wire [63:0] column_n;
      wire [21:0] group_n;
      wire [4:0]  part_n;

      for (tag = 0; tag < 64; tag = tag + 1) begin : g_column
        assign column_n[tag] = ~rows[92*tag + bit_index];
      end

      // Rows 0 to 59 in threes, rows 60 to 63 in twos
      for (tag = 0; tag < 20; tag = tag + 1) begin : g_group
        cell_or_and3 u_or_and (
          .a (read_select_n[3*tag +: 3]),
          .b (column_n[3*tag +: 3]),
          .y (group_n[tag])
        );
      end

      for (tag = 20; tag < 22; tag = tag + 1) begin : g_pair
        cell_or_and2 u_or_and (
          .a (read_select_n[2*tag + 20 +: 2]),
          .b (column_n[2*tag + 20 +: 2]),
          .y (group_n[tag])
        );
      end

      cell_and5 u_part0 (
        .a (group_n[4:0]),
        .y (part_n[0])
      );

      cell_and5 u_part1 (
        .a (group_n[9:5]),
        .y (part_n[1])
      );

      cell_and4 u_part2 (
        .a (group_n[13:10]),
        .y (part_n[2])
      );

      cell_and4 u_part3 (
        .a (group_n[17:14]),
        .y (part_n[3])
      );

      cell_and4 u_part4 (
        .a (group_n[21:18]),
        .y (part_n[4])
      );

      assign read_bit[bit_index] = ~&part_n;
    end
  endgenerate

  always @* begin
    {read_nodes, read_page} = read_bit;
  end

endmodule

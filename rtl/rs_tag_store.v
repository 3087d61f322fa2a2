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
  input  wire [5:0]  first_tag,
  input  wire [5:0]  second_tag,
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
  wire [5:0]    read_tag;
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
  // An indexed select maps to a balanced multiplexer tree, where the AND-OR
  // form over the decoded tag was mapped as a chain of wide AND gates.
  assign read_tag = first_request ? first_tag : second_tag;
  assign second_grant = ~first_request;

  always @* begin
    {read_nodes, read_page} = rows[92*read_tag +: 92];
  end

endmodule

// Tag decoder

module rs_one_hot (
  input  wire        enable,
  input  wire [5:0]  index,
  output wire [63:0] select
);

  // Decode each half to eight lines, then combine
  wire [7:0] low;
  wire [7:0] high;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_half
      localparam [2:0] VALUE = i;
      assign low[i] = index[2:0] == VALUE;
      assign high[i] = enable & (index[5:3] == VALUE);
    end
    for (i = 0; i < 64; i = i + 1) begin : g_line
      assign select[i] = high[i/8] & low[i%8];
    end
  endgenerate

endmodule

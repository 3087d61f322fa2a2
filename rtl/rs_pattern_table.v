// Erasure pattern copies

module rs_pattern_table (
  input  wire        clk,
  input  wire [39:0] survivors,
  input  wire [31:0] targets,
  output reg  [39:0] pattern_survivors,
  output reg  [31:0] pattern_targets,
  output reg  [7:0]  pattern_north
);

  // Register the pattern fields
  // A slot holds its entry only from the cycle after the entry is valid, and
  // the entry cannot change while it is valid or held, so a copy one cycle
  // late is always current when a slot uses it.
  genvar pattern;
  generate
    for (pattern = 0; pattern < 4; pattern = pattern + 1) begin : g_pattern
      wire [3:0] target0;
      wire [3:0] target1;

      assign target0 = targets[8*pattern +: 4];
      assign target1 = targets[8*pattern+4 +: 4];

      always @(posedge clk) begin
        pattern_survivors[10*pattern +: 10] <= survivors[10*pattern +: 10];
        pattern_targets[8*pattern +: 8] <= {target1, target0};
        pattern_north[2*pattern] <= target0 < 4'd8;
        pattern_north[2*pattern+1] <= target1 < 4'd8;
      end
    end
  endgenerate

endmodule

// GF(2^8) multiplier

module rs_gf_mul (
  input  wire [63:0] powers,
  input  wire [7:0]  multiplicand,
  output wire [7:0]  product
);

  wire [63:0] term;

  // Keep the powers selected by the multiplicand bits
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_term
      assign term[8*i +: 8] = powers[8*i +: 8] & {8{multiplicand[i]}};
    end
  endgenerate

  // Add the terms
  assign product = term[7:0] ^ term[15:8] ^ term[23:16] ^ term[31:24]
                 ^ term[39:32] ^ term[47:40] ^ term[55:48] ^ term[63:56];

endmodule

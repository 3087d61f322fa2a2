// GF(2^8) multiplier

module rs_gf_mul (
  input  wire [7:0] multiplier,
  input  wire [7:0] multiplicand,
  output wire [7:0] product
);

  wire [63:0] power;
  wire [63:0] term;

  // Form multiplier times x^i, reduced by 0x11D
  assign power[7:0] = multiplier;

  genvar i;
  generate
    for (i = 1; i < 8; i = i + 1) begin : g_power
      assign power[8*i +: 8] = {power[8*i-2 -: 7], 1'b0} ^ ({8{power[8*i-1]}} & 8'h1d);
    end
  endgenerate

  // Keep the powers selected by the multiplicand bits
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_term
      assign term[8*i +: 8] = power[8*i +: 8] & {8{multiplicand[i]}};
    end
  endgenerate

  // Add the terms
  assign product = term[7:0] ^ term[15:8] ^ term[23:16] ^ term[31:24]
                 ^ term[39:32] ^ term[47:40] ^ term[55:48] ^ term[63:56];

endmodule

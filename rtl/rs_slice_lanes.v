// Multiply and accumulate array

module rs_slice_lanes (
  input  wire         clk,
  input  wire         test_mode,
  input  wire [7:0]   coefficient0,
  input  wire [7:0]   coefficient1,
  input  wire [255:0] source,
  input  wire         product_enable,
  input  wire [511:0] read_data,
  input  wire         use_read,
  input  wire         use_forward,
  input  wire         forward_enable,
  output wire [511:0] result
);

  wire [63:0]  powers0;
  wire [63:0]  powers1;
  wire [511:0] product_next;
  wire [511:0] product;
  wire [511:0] forward;
  wire [511:0] accumulator;

  // Form each coefficient times x^i, reduced by 0x11D, once for all 32
  // lanes, so that the late source beat meets only an AND and an XOR tree.
  assign powers0[7:0] = coefficient0;
  assign powers1[7:0] = coefficient1;

  genvar i;
  generate
    for (i = 1; i < 8; i = i + 1) begin : g_power
      assign powers0[8*i +: 8] = {powers0[8*i-2 -: 7], 1'b0} ^ ({8{powers0[8*i-1]}} & 8'h1d);
      assign powers1[8*i +: 8] = {powers1[8*i-2 -: 7], 1'b0} ^ ({8{powers1[8*i-1]}} & 8'h1d);
    end
  endgenerate

  // Multiply each byte lane by both row coefficients
  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      rs_gf_mul u_row0 (
        .powers       (powers0),
        .multiplicand (source[8*lane +: 8]),
        .product      (product_next[8*lane +: 8])
      );

      rs_gf_mul u_row1 (
        .powers       (powers1),
        .multiplicand (source[8*lane +: 8]),
        .product      (product_next[256 + 8*lane +: 8])
      );
    end
  endgenerate

  // Product register
  rs_gated_register #(
    .WIDTH (512)
  ) u_product (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (product_enable),
    .data_in   (product_next),
    .data_out  (product)
  );

  // Choose the stripe word, the forwarded result or zero
  assign accumulator = ({512{use_read}} & read_data) | ({512{use_forward}} & forward);

  assign result = accumulator ^ product;

  // Forward register
  rs_gated_register #(
    .WIDTH (512)
  ) u_forward (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (forward_enable),
    .data_in   (result),
    .data_out  (forward)
  );

endmodule

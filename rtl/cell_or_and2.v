// AND of two two-input ORs

module cell_or_and2 (
  input  wire [1:0] a,
  input  wire [1:0] b,
  output wire       y
);

  OA22x2_ASAP7_75t_R u_cell (
    .A1 (a[0]),
    .A2 (b[0]),
    .B1 (a[1]),
    .B2 (b[1]),
    .Y  (y)
  );

endmodule

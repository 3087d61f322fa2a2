// AND of three two-input ORs

module cell_or_and3 (
  input  wire [2:0] a,
  input  wire [2:0] b,
  output wire       y
);

  OA222x2_ASAP7_75t_R u_cell (
    .A1 (a[0]),
    .A2 (b[0]),
    .B1 (a[1]),
    .B2 (b[1]),
    .C1 (a[2]),
    .C2 (b[2]),
    .Y  (y)
  );

endmodule

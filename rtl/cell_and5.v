// Five-input AND

module cell_and5 (
  input  wire [4:0] a,
  output wire       y
);

  AND5x1_ASAP7_75t_R u_cell (
    .A (a[0]),
    .B (a[1]),
    .C (a[2]),
    .D (a[3]),
    .E (a[4]),
    .Y (y)
  );

endmodule

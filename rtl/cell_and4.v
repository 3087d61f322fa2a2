// Four-input AND

module cell_and4 (
  input  wire [3:0] a,
  output wire       y
);

  AND4x1_ASAP7_75t_R u_cell (
    .A (a[0]),
    .B (a[1]),
    .C (a[2]),
    .D (a[3]),
    .Y (y)
  );

endmodule

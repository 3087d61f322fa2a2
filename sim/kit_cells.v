// Behavioural models of the kit's logic cells that the RTL instantiates
// For the simulators that do not read the kit: the four-state reset check
// and the unit benches. The sign-off tool reads its own models.

module OA222x2_ASAP7_75t_R (A1, A2, B1, B2, C1, C2, Y);
  input A1, A2, B1, B2, C1, C2;
  output Y;
  assign Y = (A1 | A2) & (B1 | B2) & (C1 | C2);
endmodule

module OA22x2_ASAP7_75t_R (A1, A2, B1, B2, Y);
  input A1, A2, B1, B2;
  output Y;
  assign Y = (A1 | A2) & (B1 | B2);
endmodule

module AND4x1_ASAP7_75t_R (A, B, C, D, Y);
  input A, B, C, D;
  output Y;
  assign Y = A & B & C & D;
endmodule

module AND5x1_ASAP7_75t_R (A, B, C, D, E, Y);
  input A, B, C, D, E;
  output Y;
  assign Y = A & B & C & D & E;
endmodule

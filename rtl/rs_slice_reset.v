// Slice reset register

// Synthesis keeps every copy as a block of its own, so that the copies for
// the four slices are not merged into one register.
(* keep_hierarchy *)
module rs_slice_reset (
  input  wire clk,
  input  wire reset,
  input  wire hold,
  output wire slice_reset
);

  reg held_reset;

  always @(posedge clk) begin
    held_reset <= reset;
  end

  assign slice_reset = held_reset | hold;

endmodule

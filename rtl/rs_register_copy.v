// Copy of a register with synchronous reset

// Synthesis keeps every copy as a block of its own, so that copies of one
// register are not merged into one flop.
(* keep_hierarchy *)
module rs_register_copy (
  input  wire clk,
  input  wire reset,
  input  wire d,
  output reg  q
);

  always @(posedge clk) begin
    if (reset) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule

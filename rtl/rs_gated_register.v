// Clock-gated register bank

module rs_gated_register #(
  parameter WIDTH = 256
) (
  input  wire             clk,
  input  wire             test_mode,
  input  wire             enable,
  input  wire [WIDTH-1:0] data_in,
  output reg  [WIDTH-1:0] data_out
);

  wire gated_clk;

  cell_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule

// Reset synchronizers

module rs_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire ring_clk,
  input  wire ring_rst_n,
  output reg  core_reset,
  output wire core_hold,
  output wire ring_reset,
  output wire ring_reset_core
);

  wire core_released;
  wire ring_released;
  wire ring_released_core;

  // Core domain
  cell_sync u_core_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .data    (1'b1),
    .sync    (core_released)
  );

  always @(posedge clk) begin
    core_reset <= ~core_released;
  end

  // Hold the spine and the slices from the first edge after rst_n falls,
  // because core_reset reaches them only one and two edges later
  assign core_hold = ~core_released;

  // Ring domain
  // The ring reset is taken straight from the synchronizer, without a
  // register, so that the node runs from the third ring_clk edge after release.
  cell_sync u_ring_sync (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .data    (1'b1),
    .sync    (ring_released)
  );

  assign ring_reset = ~ring_released;

  // Ring reset seen by the core side of the crossing
  cell_sync u_ring_core_sync (
    .clk     (clk),
    .clear_n (ring_rst_n),
    .data    (1'b1),
    .sync    (ring_released_core)
  );

  assign ring_reset_core = ~ring_released_core;

endmodule

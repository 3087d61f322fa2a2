// Lowest set bit

module rs_lowest_one #(
  parameter WIDTH = 8
) (
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] grant
);

  // Prefix OR of the lower bits, built as a tree of seven doubling stages
  wire [8*WIDTH-1:0] below;

  assign below[WIDTH-1:0] = {request[WIDTH-2:0], 1'b0};

  genvar stage;
  genvar position;
  generate
    for (stage = 1; stage < 8; stage = stage + 1) begin : g_stage
      for (position = 0; position < WIDTH; position = position + 1) begin : g_position
        if (position >= (1 << (stage - 1))) begin : g_join
          assign below[stage*WIDTH+position] = below[(stage-1)*WIDTH+position] | below[(stage-1)*WIDTH+position-(1<<(stage-1))];
        end else begin : g_pass
          assign below[stage*WIDTH+position] = below[(stage-1)*WIDTH+position];
        end
      end
    end
  endgenerate

  assign grant = request & ~below[8*WIDTH-1:7*WIDTH];

endmodule

// Two-flop synchronizer

module cell_sync (
  input  wire clk,
  input  wire clear_n,
  input  wire data,
  output wire sync
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= data;
      second_stage <= first_stage;
    end
  end

  assign sync = second_stage;

endmodule

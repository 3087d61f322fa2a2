// Coding slice

module rs_slice (
  input  wire         clk,
  input  wire         reset,
  // Scan chains are inserted by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]   scan_out,
  input  wire         north_wr_valid,
  input  wire [255:0] north_wr_data,
  input  wire         north_rd_ready,
  output wire [255:0] north_rd_data,
  input  wire         south_in_valid,
  input  wire [255:0] south_in_data,
  output wire [255:0] south_out_data,
  input  wire         cmd_step,
  input  wire         cmd_src,
  input  wire [2:0]   cmd_entry,
  input  wire [5:0]   cmd_addr,
  input  wire         cmd_first,
  input  wire [7:0]   cmd_coef0,
  input  wire [7:0]   cmd_coef1,
  input  wire [1:0]   cmd_north,
  input  wire         cmd_south,
  input  wire         cmd_pass_north,
  input  wire [2:0]   cmd_pass_entry,
  input  wire         cmd_pass_south
);

  reg          write_input_valid;
  wire [255:0] write_input_data;
  wire [255:0] write_stage_data;
  wire [255:0] buffer_data;
  wire [255:0] pass_data;

  reg          command_reset;
  reg          loaded_step;
  reg  [1:0]   loaded_north;
  reg          loaded_south;
  reg          loaded_pass_north;
  reg          loaded_pass_south;
  wire         command_step;
  reg          command_source;
  reg  [2:0]   command_entry;
  reg  [5:0]   command_address;
  reg          command_first;
  reg  [7:0]   command_coefficient0;
  reg  [7:0]   command_coefficient1;
  wire [1:0]   command_north;
  wire         command_south;
  wire         command_pass_north;
  reg  [2:0]   command_pass_entry;
  wire         command_pass_south;

  wire [255:0] source_beat;
  wire         read_enable;
  wire         forward_hit;
  wire [511:0] read_data;
  wire [511:0] result;

  reg          writeback_step;
  reg  [5:0]   writeback_address;
  reg          writeback_use_read;
  reg          writeback_use_forward;
  reg  [1:0]   writeback_north;
  reg          writeback_south;

  reg          hold_valid;
  wire [255:0] hold_data;
  wire         south_load;
  wire [255:0] south_next;

  // Capture the write beat
  always @(posedge clk) begin
    if (reset) begin
      write_input_valid <= 1'b0;
    end else begin
      write_input_valid <= north_wr_valid;
    end
  end

  rs_gated_register #(
    .WIDTH (256)
  ) u_write_input (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (north_wr_valid),
    .data_in   (north_wr_data),
    .data_out  (write_input_data)
  );

  // Move the write beat to the write stage
  rs_gated_register #(
    .WIDTH (256)
  ) u_write_stage (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (write_input_valid),
    .data_in   (write_input_data),
    .data_out  (write_stage_data)
  );

  // South input buffer
  rs_south_buffer u_south_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .write_valid (south_in_valid),
    .write_data  (south_in_data),
    .read_enable (command_source),
    .read_entry  (command_entry),
    .read_data   (buffer_data),
    .pass_enable (command_pass_north),
    .pass_entry  (command_pass_entry),
    .pass_data   (pass_data)
  );

  // Load the command register
  always @(posedge clk) begin
    command_source <= cmd_src;
    command_entry <= cmd_entry;
    command_address <= cmd_addr;
    command_first <= cmd_first;
    command_coefficient0 <= cmd_coef0;
    command_coefficient1 <= cmd_coef1;
    command_pass_entry <= cmd_pass_entry;
  end

  // Clear the steps that were loaded in reset
  // The reset is registered beside the steps and cleared behind them, so that
  // no reset gate sits on the command's short input path.
  always @(posedge clk) begin
    command_reset <= reset;
    loaded_step <= cmd_step;
    loaded_north <= cmd_north;
    loaded_south <= cmd_south;
    loaded_pass_north <= cmd_pass_north;
    loaded_pass_south <= cmd_pass_south;
  end

  assign command_step = loaded_step & ~command_reset;
  assign command_north = loaded_north & {2{~command_reset}};
  assign command_south = loaded_south & ~command_reset;
  assign command_pass_north = loaded_pass_north & ~command_reset;
  assign command_pass_south = loaded_pass_south & ~command_reset;

  // Select the source beat
  assign source_beat = buffer_data | ({256{~command_source}} & write_stage_data);

  // Skip the read for a first contribution
  assign read_enable = command_step & ~command_first;

  // Compare with the step in write-back, whose word is written as this one is read
  assign forward_hit = writeback_step & (writeback_address == command_address);

  // Load the write-back stage
  always @(posedge clk) begin
    writeback_address <= command_address;
    writeback_use_read <= ~command_first & ~forward_hit;
    writeback_use_forward <= ~command_first & forward_hit;
  end

  always @(posedge clk) begin
    if (reset) begin
      writeback_step <= 1'b0;
      writeback_north <= 2'b00;
      writeback_south <= 1'b0;
    end else begin
      writeback_step <= command_step;
      writeback_north <= command_north;
      writeback_south <= command_south;
    end
  end

  // Multiply and accumulate
  rs_slice_lanes u_lanes (
    .clk            (clk),
    .test_mode      (test_mode),
    .coefficient0   (command_coefficient0),
    .coefficient1   (command_coefficient1),
    .source         (source_beat),
    .product_enable (command_step),
    .read_data      (read_data),
    .use_read       (writeback_use_read),
    .use_forward    (writeback_use_forward),
    .forward_enable (writeback_step),
    .result         (result)
  );

  // Stripe buffer
  stripe_ram u_stripe_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (command_address),
    .read_data     (read_data),
    .write_enable  (writeback_step),
    .write_address (writeback_address),
    .write_data    (result)
  );

  // North queue
  rs_north_queue u_north_queue (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .pop_request (north_rd_ready),
    .row_valid   (writeback_north),
    .row_data    (result),
    .pass_valid  (command_pass_north),
    .pass_data   (pass_data),
    .head        (north_rd_data)
  );

  // Hold row 1 for the cycle after row 0
  always @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= writeback_south;
    end
  end

  rs_gated_register #(
    .WIDTH (256)
  ) u_hold (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (writeback_south),
    .data_in   (result[511:256]),
    .data_out  (hold_data)
  );

  // Load the south output from the pass beat, row 0 or the hold register
  assign south_load = command_pass_south | writeback_south | hold_valid;

  assign south_next = ({256{command_pass_south}} & source_beat)
                    | ({256{writeback_south}} & result[255:0])
                    | ({256{hold_valid}} & hold_data);

  rs_gated_register #(
    .WIDTH (256)
  ) u_south_output (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (south_load),
    .data_in   (south_next),
    .data_out  (south_out_data)
  );

  // Tie off the scan outputs until scan insertion
  assign scan_out = 2'b00;

endmodule

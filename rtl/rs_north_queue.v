// North queue

module rs_north_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_mode,
  input  wire         pop_request,
  input  wire [1:0]   row_valid,
  input  wire [511:0] row_data,
  input  wire         pass_valid,
  input  wire [255:0] pass_data,
  output wire [255:0] head
);

  reg  [3:0]    count;
  wire          pop;
  wire [3:0]    base;
  wire [3:0]    row1_position;
  wire [3:0]    pass_position;
  wire [3:0]    count_next;
  wire [2047:0] entry_data;

  // Pop the head only when the queue holds an entry
  assign pop = pop_request & (count != 4'd0);

  // Place row 0, row 1 and the pass beat behind the entries that stay
  assign base = count - {3'd0, pop};
  assign row1_position = base + {3'd0, row_valid[0]};
  assign pass_position = row1_position + {3'd0, row_valid[1]};
  assign count_next = pass_position + {3'd0, pass_valid};

  always @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
    end else begin
      count <= count_next;
    end
  end

  // Entries, shifting toward the head on a pop
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      localparam [3:0] POSITION = i;

      wire         take_shift;
      wire         take_row0;
      wire         take_row1;
      wire         take_pass;
      wire [255:0] shift_data;
      wire [255:0] next_data;

      if (i < 7) begin : g_shift
        assign take_shift = pop & (base > POSITION);
        assign shift_data = entry_data[256*(i+1) +: 256];
      end else begin : g_last
        assign take_shift = 1'b0;
        assign shift_data = 256'd0;
      end

      assign take_row0 = row_valid[0] & (base == POSITION);
      assign take_row1 = row_valid[1] & (row1_position == POSITION);
      assign take_pass = pass_valid & (pass_position == POSITION);

      assign next_data = ({256{take_shift}} & shift_data)
                       | ({256{take_row0}} & row_data[255:0])
                       | ({256{take_row1}} & row_data[511:256])
                       | ({256{take_pass}} & pass_data);

      rs_gated_register #(
        .WIDTH (256)
      ) u_entry (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (take_shift | take_row0 | take_row1 | take_pass),
        .data_in   (next_data),
        .data_out  (entry_data[256*i +: 256])
      );
    end
  endgenerate

  // Drive the pins from entry 0
  assign head = entry_data[255:0];

endmodule

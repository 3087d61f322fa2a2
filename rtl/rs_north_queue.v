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
  reg           empty;
  reg           body_valid;
  reg  [2:0]    tail_slot;
  wire [2:0]    read_slot;
  wire [1:0]    arrivals;
  wire [3:0]    stay_count;
  wire [3:0]    pop_count;
  wire [2:0]    row1_slot;
  wire [2:0]    pass_slot;
  wire [1791:0] body_data;
  wire [1791:0] body_selected;
  wire [255:0]  body_head;
  wire          first_row0;
  wire          first_row1;
  wire          first_pass;
  wire          stay_row0;
  wire          stay_row1;
  wire          stay_pass;

  // Keep both branches of every register that the pop steers as nets of
  // their own, so that synthesis leaves the pop as the last select in front
  // of the flops and the clock gate.
  (* keep *) wire [5:0]   stay_state;
  (* keep *) wire [5:0]   pop_state;
  (* keep *) wire         stay_enable;
  (* keep *) wire         pop_enable;
  (* keep *) wire [255:0] stay_data;
  (* keep *) wire [255:0] pop_data;

  // The head holds position 0 and drives the pins. Positions 1 to 7 sit in a
  // ring of seven body slots, position p at p - 1 slots past the read slot,
  // so a pop moves only the head and the count. Arrivals take the slots from
  // tail_slot on with or without a pop, which keeps the pop out of the body.
  assign arrivals = {1'b0, row_valid[0]} + {1'b0, row_valid[1]} + {1'b0, pass_valid};
  assign stay_count = count + {2'd0, arrivals};
  assign pop_count = empty ? {2'd0, arrivals} : count - 4'd1 + {2'd0, arrivals};

  // Choose the count and its flags with the pop last. The flags repeat what
  // the count says on purpose, so that synthesis cannot fold the ignored pop
  // of an empty queue into the read ready ahead of the head's fanout.
  assign stay_state = {stay_count, stay_count == 4'd0, stay_count > 4'd1};
  assign pop_state = {pop_count, pop_count == 4'd0, pop_count > 4'd1};

  always @(posedge clk) begin
    if (reset) begin
      {count, empty, body_valid} <= 6'b0000_1_0;
    end else if (pop_request) begin
      {count, empty, body_valid} <= pop_state;
    end else begin
      {count, empty, body_valid} <= stay_state;
    end
  end

  // Advance the tail past the arrivals; a pop does not move it
  always @(posedge clk) begin
    if (reset) begin
      tail_slot <= 3'd6;
    end else begin
      tail_slot <= ring_add(tail_slot, {1'b0, arrivals});
    end
  end

  assign row1_slot = ring_add(tail_slot, {2'd0, row_valid[0]});
  assign pass_slot = ring_add(row1_slot, {2'd0, row_valid[1]});

  // Find the read slot, count - 1 slots behind the tail
  assign read_slot = ring_back(tail_slot, count);

  // Body slots
  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : g_body
      localparam [2:0] SLOT = i;

      wire take_row0;
      wire take_row1;
      wire take_pass;

      assign take_row0 = row_valid[0] & (tail_slot == SLOT);
      assign take_row1 = row_valid[1] & (row1_slot == SLOT);
      assign take_pass = pass_valid & (pass_slot == SLOT);

      rs_gated_register #(
        .WIDTH (256)
      ) u_slot (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (take_row0 | take_row1 | take_pass),
        .data_in   (({256{take_row0}} & row_data[255:0])
                  | ({256{take_row1}} & row_data[511:256])
                  | ({256{take_pass}} & pass_data)),
        .data_out  (body_data[256*i +: 256])
      );

      assign body_selected[256*i +: 256] = body_data[256*i +: 256] & {256{read_slot == SLOT}};
    end
  endgenerate

  // Read the body slot behind the head
  assign body_head = body_selected[255:0] | body_selected[511:256] | body_selected[767:512]
                   | body_selected[1023:768] | body_selected[1279:1024] | body_selected[1535:1280]
                   | body_selected[1791:1536];

  // Take the first arrival into the head without a pop when the queue is
  // empty, or on a pop that leaves the body empty
  assign first_row0 = row_valid[0];
  assign first_row1 = ~row_valid[0] & row_valid[1];
  assign first_pass = ~row_valid[0] & ~row_valid[1] & pass_valid;

  assign stay_row0 = empty & first_row0;
  assign stay_row1 = empty & first_row1;
  assign stay_pass = empty & first_pass;

  assign stay_enable = stay_row0 | stay_row1 | stay_pass;
  assign stay_data = ({256{stay_row0}} & row_data[255:0])
                   | ({256{stay_row1}} & row_data[511:256])
                   | ({256{stay_pass}} & pass_data);

  assign pop_enable = body_valid | (arrivals != 2'd0);
  assign pop_data = ({256{body_valid}} & body_head)
                  | ({256{~body_valid & first_row0}} & row_data[255:0])
                  | ({256{~body_valid & first_row1}} & row_data[511:256])
                  | ({256{~body_valid & first_pass}} & pass_data);

  // Head
  rs_gated_register #(
    .WIDTH (256)
  ) u_head (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (pop_request ? pop_enable : stay_enable),
    .data_in   (pop_request ? pop_data : stay_data),
    .data_out  (head)
  );

  // Add modulo seven
  function automatic [2:0] ring_add(input [2:0] slot, input [2:0] step);
    reg [3:0] sum;
    begin
      sum = {1'b0, slot} + {1'b0, step};
      ring_add = (sum > 4'd6) ? sum[2:0] - 3'd7 : sum[2:0];
    end
  endfunction

  // Step back modulo seven
  function automatic [2:0] ring_back(input [2:0] slot, input [3:0] entries);
    reg [4:0] offset;
    begin
      offset = {2'd0, slot} + 5'd8 - {1'b0, entries};
      if (offset > 5'd13) begin
        offset = offset - 5'd14;
      end else if (offset > 5'd6) begin
        offset = offset - 5'd7;
      end
      ring_back = offset[2:0];
    end
  endfunction

endmodule

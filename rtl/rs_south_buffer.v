// South input buffer

module rs_south_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_mode,
  input  wire         write_valid,
  input  wire [255:0] write_data,
  input  wire         read_enable,
  input  wire [2:0]   read_entry,
  output wire [255:0] read_data,
  input  wire         pass_enable,
  input  wire [2:0]   pass_entry,
  output wire [255:0] pass_data
);

  reg           input_valid;
  reg  [255:0]  input_data;
  reg  [7:0]    write_pointer;
  wire [2047:0] selected;
  wire [2047:0] pass_selected;

  // Capture every beat in the input register
  // The entries' gate enables then come from registers only, because an
  // enable from the pins would have to arrive ahead of the gate's early clock.
  always @(posedge clk) begin
    input_valid <= write_valid & ~reset;
    input_data <= write_data;
  end

  // Advance the one-hot write pointer on every captured beat
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd1;
    end else if (input_valid) begin
      write_pointer <= {write_pointer[6:0], write_pointer[7]};
    end
  end

  // Entries
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      localparam [2:0] ENTRY = i;

      wire         write_hit;
      wire         read_hit;
      wire         pass_hit;
      wire [255:0] stored;

      assign write_hit = input_valid & write_pointer[i];
      assign read_hit = read_enable & (read_entry == ENTRY);
      assign pass_hit = pass_enable & (pass_entry == ENTRY);

      rs_gated_register #(
        .WIDTH (256)
      ) u_entry (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (write_hit),
        .data_in   (input_data),
        .data_out  (stored)
      );

      assign selected[256*i +: 256] = stored & {256{read_hit}};
      assign pass_selected[256*i +: 256] = stored & {256{pass_hit}};
    end
  endgenerate

  // Merge the selected entries, one for the array and one for the pass beat
  assign read_data = selected[255:0] | selected[511:256] | selected[767:512] | selected[1023:768]
                   | selected[1279:1024] | selected[1535:1280] | selected[1791:1536] | selected[2047:1792];

  assign pass_data = pass_selected[255:0] | pass_selected[511:256] | pass_selected[767:512] | pass_selected[1023:768]
                   | pass_selected[1279:1024] | pass_selected[1535:1280] | pass_selected[1791:1536] | pass_selected[2047:1792];

endmodule

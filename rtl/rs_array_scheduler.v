// Step command to the slices

module rs_array_scheduler (
  input  wire       write_valid,
  input  wire       write_pass,
  input  wire       write_parity,
  input  wire [4:0] write_line,
  input  wire [3:0] write_slot,
  input  wire [7:0] write_coef0,
  input  wire [7:0] write_coef1,
  input  wire       survivor_issue,
  input  wire [2:0] survivor_entry,
  input  wire [5:0] survivor_addr,
  input  wire       survivor_first,
  input  wire [7:0] survivor_coef0,
  input  wire [7:0] survivor_coef1,
  input  wire [1:0] survivor_rows,
  input  wire       pass_issue,
  input  wire [2:0] pass_entry,
  output wire       cmd_step,
  output wire       cmd_src,
  output wire [2:0] cmd_entry,
  output wire [5:0] cmd_addr,
  output wire       cmd_first,
  output wire [7:0] cmd_coef0,
  output wire [7:0] cmd_coef1,
  output wire [1:0] cmd_north,
  output wire       cmd_south,
  output wire       cmd_pass_north,
  output wire [2:0] cmd_pass_entry,
  output wire       cmd_pass_south
);

  // Array lane
  // A write step (a beat taken in the previous cycle, or a parity flush)
  // always has the array; the reply parser issues a survivor only when it
  // does not. The data fields select on
  // the write alone so that the late issue decision reaches only the control
  // bits.
  assign cmd_step = write_valid | survivor_issue;
  assign cmd_src = ~write_valid;
  assign cmd_entry = survivor_entry;
  assign cmd_addr = write_valid ? {write_slot, write_line[1:0]} : survivor_addr;
  assign cmd_first = write_valid ? (write_line[4:2] == 3'd0) : survivor_first;
  assign cmd_coef0 = write_valid ? write_coef0 : survivor_coef0;
  assign cmd_coef1 = write_valid ? write_coef1 : survivor_coef1;
  assign cmd_north = survivor_rows;
  assign cmd_south = write_parity;

  // Pass lane
  assign cmd_pass_north = pass_issue;
  assign cmd_pass_entry = pass_entry;
  assign cmd_pass_south = write_pass;

endmodule

// Step command to the slices

module rs_array_scheduler (
  input  wire       write_valid,
  input  wire [4:0] write_line,
  input  wire [3:0] write_slot,
  input  wire [7:0] write_coef0,
  input  wire [7:0] write_coef1,
  input  wire       reply_issue,
  input  wire [2:0] reply_entry,
  input  wire [5:0] reply_addr,
  input  wire       reply_first,
  input  wire [7:0] reply_coef0,
  input  wire [7:0] reply_coef1,
  input  wire       reply_step,
  input  wire       reply_pass_north,
  input  wire [1:0] reply_north,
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
  output wire       cmd_pass_south
);

  // A write beat taken in the previous cycle always has the array; the reply
  // parser issues only when it does not. The data fields select on the write
  // alone so that the late issue decision reaches only the control bits.
  assign cmd_step = write_valid | (reply_issue & reply_step);
  assign cmd_src = ~write_valid;
  assign cmd_entry = reply_entry;
  assign cmd_addr = write_valid ? {write_slot, write_line[1:0]} : reply_addr;
  assign cmd_first = write_valid ? (write_line[4:2] == 3'd0) : reply_first;
  assign cmd_coef0 = write_valid ? write_coef0 : reply_coef0;
  assign cmd_coef1 = write_valid ? write_coef1 : reply_coef1;
  assign cmd_north = reply_issue ? reply_north : 2'd0;
  assign cmd_south = write_valid & (write_line[4:2] == 3'd7);
  assign cmd_pass_north = reply_issue & reply_pass_north;
  assign cmd_pass_south = write_valid;

endmodule

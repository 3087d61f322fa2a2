// Stripe buffer

module stripe_ram (
  input  wire         clk,
  input  wire         read_enable,
  input  wire [5:0]   read_address,
  output wire [511:0] read_data,
  input  wire         write_enable,
  input  wire [5:0]   write_address,
  input  wire [511:0] write_data
);

  // Row 0 in macros 0 to 3, row 1 in macros 4 to 7, eight lanes each
  fakeregfile_64x64 u_macro0 (
    .rdata_out (read_data[63:0]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data[63:0]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_macro1 (
    .rdata_out (read_data[127:64]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data[127:64]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_macro2 (
    .rdata_out (read_data[191:128]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data[191:128]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_macro3 (
    .rdata_out (read_data[255:192]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data[255:192]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_macro4 (
    .rdata_out (read_data[319:256]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data[319:256]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_macro5 (
    .rdata_out (read_data[383:320]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data[383:320]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_macro6 (
    .rdata_out (read_data[447:384]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data[447:384]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_macro7 (
    .rdata_out (read_data[511:448]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data[511:448]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule

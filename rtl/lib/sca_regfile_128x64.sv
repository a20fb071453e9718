// Wrapper of the 128x64 1R1W register-file macro on a single clock.
module sca_regfile_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Test mode keeps shift and capture away from the array
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable & ~test_mode),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable & ~test_mode),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule

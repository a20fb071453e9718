// Single-port 256x32 SRAM on the fakeram7_256x32 macro.
module sca_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_enable;

  // Test mode keeps the macro idle so that shift and capture never write it
  assign macro_enable = enable & ~test_mode;

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule

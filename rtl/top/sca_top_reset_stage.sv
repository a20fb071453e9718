// One register stage of the core reset pipeline.
module sca_top_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule

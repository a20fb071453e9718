// Plain register station of the pass-through bus.
module sca_top_pass_station (
  input  logic         clk,
  input  logic [256:0] data_in,
  output logic [256:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule

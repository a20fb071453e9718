// Grant broadcast register of one column, feeding its two slices.
module sca_top_grant_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  grant_valid_in,
  input  logic [63:0] grant_data_in,
  input  logic        grant_sync_in,
  output logic [1:0]  grant_valid_out,
  output logic [63:0] grant_data_out,
  output logic        grant_sync_out
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_out <= '0;
      grant_sync_out <= 1'b0;
    end else begin
      grant_valid_out <= grant_valid_in;
      grant_sync_out <= grant_sync_in;
    end
  end

  sca_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((|grant_valid_in) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    grant_data_out <= grant_data_in;
  end

endmodule

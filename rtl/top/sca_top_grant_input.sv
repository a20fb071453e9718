// West input register of the MAP grant interface, with map_ready.
module sca_top_grant_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,       // synchronizer output, ahead of the pipeline
  input  logic        scan_en,
  input  logic        map_valid,
  input  logic [63:0] map_data,
  input  logic        map_sync,
  output logic        map_ready,
  output logic [7:0]  grant_valid,      // one bit per port
  output logic [63:0] grant_data,
  output logic        grant_sync,
  output logic        grant_accepted
);

  logic       accept;
  logic [7:0] port_select;
  logic       data_clk;

  // READY
  // It falls straight from the synchronizer, so it is low before the pipeline
  // resets any slice, and it rises only once the last pipeline stage is high.
  always_ff @(posedge clk) begin
    map_ready <= sync_rst_n & rst_n;
  end

  // PORT DECODE
  assign accept = map_valid & map_ready;

  assign port_select = 8'h01 << map_data[52:50];

  // VALID AND SYNC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_sync <= 1'b0;
    end else begin
      grant_valid <= accept ? port_select : 8'h00;
      grant_sync <= map_sync & map_ready;
    end
  end

  assign grant_accepted = |grant_valid;

  // GRANT WORD
  sca_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (map_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    grant_data <= map_data;
  end

endmodule

// Register station for the sample and symbol buses of one column's two ports.
module sca_top_station (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       smp_valid_in,
  input  logic [1:0][31:0] smp_data_in,
  input  logic [1:0]       sym_valid_in,
  input  logic [1:0][31:0] sym_data_in,
  input  logic [1:0][13:0] sym_sid_in,
  input  logic [1:0]       sym_first_in,
  input  logic [1:0]       sym_last_in,
  input  logic [1:0][3:0]  sym_order_in,
  output logic [1:0]       smp_valid_out,
  output logic [1:0][31:0] smp_data_out,
  output logic [1:0]       sym_valid_out,
  output logic [1:0][31:0] sym_data_out,
  output logic [1:0][13:0] sym_sid_out,
  output logic [1:0]       sym_first_out,
  output logic [1:0]       sym_last_out,
  output logic [1:0][3:0]  sym_order_out
);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_out <= '0;
      sym_valid_out <= '0;
    end else begin
      smp_valid_out <= smp_valid_in;
      sym_valid_out <= sym_valid_in;
    end
  end

  // DATA, LOADED WITH ITS VALID
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic        sample_clk;
    logic        symbol_clk;
    logic [31:0] sample_q;
    logic [31:0] symbol_q;
    logic [13:0] sid_q;
    logic        first_q;
    logic        last_q;
    logic [3:0]  order_q;

    sca_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (smp_valid_in[port] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    sca_clock_gate u_symbol_gate (
      .clk         (clk),
      .enable      (sym_valid_in[port] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (symbol_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_q <= smp_data_in[port];
    end

    always_ff @(posedge symbol_clk) begin
      symbol_q <= sym_data_in[port];
      sid_q <= sym_sid_in[port];
      first_q <= sym_first_in[port];
      last_q <= sym_last_in[port];
      order_q <= sym_order_in[port];
    end

    assign smp_data_out[port] = sample_q;
    assign sym_data_out[port] = symbol_q;
    assign sym_sid_out[port] = sid_q;
    assign sym_first_out[port] = first_q;
    assign sym_last_out[port] = last_q;
    assign sym_order_out[port] = order_q;
  end

endmodule

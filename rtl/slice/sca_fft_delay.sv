// Feedback delay line of an FFT stage in flip-flops, moving only on advance.
module sca_fft_delay #(
  parameter int DELAY = 4,
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [WIDTH-1:0] push,
  output logic [WIDTH-1:0] pop
);

  logic [WIDTH-1:0] line [DELAY];
  logic             line_clk;

  sca_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= push;
    for (int slot = 1; slot < DELAY; slot++) begin
      line[slot] <= line[slot-1];
    end
  end

  assign pop = line[DELAY-1];

endmodule

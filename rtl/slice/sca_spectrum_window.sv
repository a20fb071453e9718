// Hann window on the incoming frame samples, two cycles.
module sca_spectrum_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic [14:0] out_real,
  output logic [14:0] out_imag
);

  // COEFFICIENT
  // The register holds the coefficient of the next sample to arrive.
  logic [7:0]  position;
  logic [7:0]  next_position;
  logic [6:0]  index;
  logic [26:0] entry;
  logic [26:0] coefficient;
  logic        coefficient_clk;

  assign next_position = position + {7'd0, in_valid};
  assign index = next_position[7] ? ~next_position[6:0] : next_position[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= next_position;
    end
  end

  sca_spectrum_window_rom u_table (
    .index (index),
    .value (entry)
  );

  sca_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient <= entry;
  end

  // MULTIPLIERS
  sca_fft_product #(
    .PRODUCTS  (1),
    .X_WIDTH   (16),
    .DIGITS    (9),
    .WIDTH     (32),
    .SHIFT     (17),
    .OUT_WIDTH (15)
  ) u_real (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .x         (in_sample[31:16]),
    .digits    (coefficient),
    .out_valid (out_valid),
    .result    (out_real)
  );

  sca_fft_product #(
    .PRODUCTS  (1),
    .X_WIDTH   (16),
    .DIGITS    (9),
    .WIDTH     (32),
    .SHIFT     (17),
    .OUT_WIDTH (15)
  ) u_imag (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .x         (in_sample[15:0]),
    .digits    (coefficient),
    // verilator lint_off PINCONNECTEMPTY
    .out_valid (),  // same timing as the real part
    // verilator lint_on PINCONNECTEMPTY
    .result    (out_imag)
  );

endmodule

// Pipelined sum of Booth-coded products with a rounding constant, two cycles.
module sca_fft_product #(
  parameter int PRODUCTS = 1,
  parameter int X_WIDTH = 16,
  parameter int DIGITS = 8,
  parameter int WIDTH = 32,
  parameter int SHIFT = 15,
  parameter int OUT_WIDTH = 16,
  parameter int KEEP = 2,
  parameter bit ROUND = 1'b1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 in_valid,
  input  logic [PRODUCTS-1:0][X_WIDTH-1:0]     x,
  input  logic [PRODUCTS-1:0][3*DIGITS-1:0]    digits,  // {negative, two, one} per digit
  output logic                                 out_valid,
  output logic [OUT_WIDTH-1:0]                 result
);

  localparam int ROWS = PRODUCTS * (DIGITS + 1) + 1;

  // Sign bits of the rows are inverted, so one constant takes all their weights
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] value;
    value = '0;
    value[SHIFT-1] = ROUND;
    for (int product = 0; product < PRODUCTS; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (X_WIDTH + 2 * digit < WIDTH) begin
          value = value - (WIDTH'(1) << (X_WIDTH + 2 * digit));
        end
      end
    end
    return value;
  endfunction

  // PARTIAL PRODUCTS
  logic [ROWS-1:0][WIDTH-1:0] rows;

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [X_WIDTH-1:0] multiplicand;
    logic [WIDTH-1:0]   corrections;

    assign multiplicand = x[product];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]         code;
      logic [X_WIDTH:0]   multiple;
      logic [X_WIDTH:0]   signed_multiple;
      logic [WIDTH-1:0]   placed;

      assign code = digits[product][3*digit +: 3];
      assign multiple = ({(X_WIDTH+1){code[1]}} & {multiplicand, 1'b0})
                      | ({(X_WIDTH+1){code[0]}} & {multiplicand[X_WIDTH-1], multiplicand});
      assign signed_multiple = multiple ^ {(X_WIDTH+1){code[2]}};
      assign placed = WIDTH'({~signed_multiple[X_WIDTH], signed_multiple[X_WIDTH-1:0]}) << (2 * digit);
      assign rows[product * DIGITS + digit] = placed;
    end

    always_comb begin
      corrections = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        corrections[2 * digit] = digits[product][3 * digit + 2];
      end
    end

    assign rows[PRODUCTS * DIGITS + product] = corrections;
  end

  assign rows[ROWS-1] = offset();

  // REDUCTION
  logic [KEEP-1:0][WIDTH-1:0] reduced;
  logic [KEEP-1:0][WIDTH-1:0] stored;
  logic                       stored_valid;
  logic                       stored_clk;

  sca_fft_csa #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH),
    .KEEP  (KEEP)
  ) u_tree (
    .rows   (rows),
    .result (reduced)
  );

  sca_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored <= reduced;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stored_valid <= in_valid;
      out_valid <= stored_valid;
    end
  end

  // FINAL ADDITION
  logic [1:0][WIDTH-1:0] pair;
  logic                  result_clk;

  // The bits below SHIFT only feed carries
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0]      total;
  // verilator lint_on UNUSEDSIGNAL

  sca_fft_csa #(
    .ROWS  (KEEP),
    .WIDTH (WIDTH),
    .KEEP  (2)
  ) u_last (
    .rows   (stored),
    .result (pair)
  );

  sca_fft_adder #(.WIDTH(WIDTH)) u_adder (
    .a     (pair[0]),
    .b     (pair[1]),
    .carry (1'b0),
    .sum   (total)
  );

  sca_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stored_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= total[SHIFT +: OUT_WIDTH];
  end

endmodule

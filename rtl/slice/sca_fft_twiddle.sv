// Twiddle multiplier after a pair of FFT stages, with its quarter-wave table.
module sca_fft_twiddle #(
  parameter int BLOCK = 256,
  parameter int WIDTH = 17,
  parameter int OUT_WIDTH = 18
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [WIDTH-1:0]     in_real,
  input  logic [WIDTH-1:0]     in_imag,
  output logic                 out_valid,
  output logic [OUT_WIDTH-1:0] out_real,
  output logic [OUT_WIDTH-1:0] out_imag
);

  localparam int POSITION_BITS = $clog2(BLOCK);
  localparam int QUARTER_BITS = POSITION_BITS - 2;

  // EXPONENT
  // Position t = 64j + n (for a block of 256) takes W^(n * k) with k the
  // bit-reversed j. The exponent of the next sample but one is kept ready so
  // the table sits alone in front of the twiddle register.
  function automatic logic [POSITION_BITS-1:0] exponent_of(logic [POSITION_BITS-1:0] position);
    logic [POSITION_BITS-1:0] n;
    logic [1:0]               k;
    n = POSITION_BITS'(position[QUARTER_BITS-1:0]);
    k = {position[QUARTER_BITS], position[QUARTER_BITS+1]};
    case (k)
      2'd0: return '0;
      2'd1: return n;
      2'd2: return n << 1;
      default: return n + (n << 1);
    endcase
  endfunction

  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] exponent_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      exponent_ahead <= '0;
    end else if (in_valid) begin
      position <= position + 1'b1;
      exponent_ahead <= exponent_of(position + POSITION_BITS'(2));
    end
  end

  // TABLE
  logic [1:0]              quadrant;
  logic [47:0]             entry;
  logic [23:0]             cosine;
  logic [23:0]             sine;
  logic [23:0]             negated_cosine;
  logic [23:0]             negated_sine;
  logic [23:0]             next_real;
  logic [23:0]             next_imag;

  assign quadrant = exponent_ahead[POSITION_BITS-1 -: 2];

  if (BLOCK == 256) begin : g_table_256
    sca_fft_twiddle_rom_256 u_table (
      .index (exponent_ahead[QUARTER_BITS-1:0]),
      .value (entry)
    );
  end else if (BLOCK == 64) begin : g_table_64
    sca_fft_twiddle_rom_64 u_table (
      .index (exponent_ahead[QUARTER_BITS-1:0]),
      .value (entry)
    );
  end else begin : g_table_16
    sca_fft_twiddle_rom_16 u_table (
      .index (exponent_ahead[QUARTER_BITS-1:0]),
      .value (entry)
    );
  end

  // A Booth digit is negated by its sign bit alone
  assign cosine = entry[23:0];
  assign sine = entry[47:24];
  assign negated_cosine = cosine ^ {8{3'b100}};
  assign negated_sine = sine ^ {8{3'b100}};

  always_comb begin
    case (quadrant)
      2'd0: begin
        next_real = cosine;
        next_imag = negated_sine;
      end
      2'd1: begin
        next_real = negated_sine;
        next_imag = negated_cosine;
      end
      default: begin
        next_real = negated_cosine;
        next_imag = sine;
      end
    endcase
  end

  logic [23:0] twiddle_real;
  logic [23:0] twiddle_imag;
  logic        twiddle_clk;

  sca_clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    twiddle_real <= next_real;
    twiddle_imag <= next_imag;
  end

  // MULTIPLIERS
  sca_fft_product #(
    .PRODUCTS  (2),
    .X_WIDTH   (WIDTH),
    .DIGITS    (8),
    .WIDTH     (OUT_WIDTH + 15),
    .SHIFT     (15),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_real (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .x         ({in_imag, in_real}),
    .digits    ({twiddle_imag ^ {8{3'b100}}, twiddle_real}),
    .out_valid (out_valid),
    .result    (out_real)
  );

  sca_fft_product #(
    .PRODUCTS  (2),
    .X_WIDTH   (WIDTH),
    .DIGITS    (8),
    .WIDTH     (OUT_WIDTH + 15),
    .SHIFT     (15),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_imag (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .x         ({in_imag, in_real}),
    .digits    ({twiddle_real, twiddle_imag}),
    // verilator lint_off PINCONNECTEMPTY
    .out_valid (),  // same timing as the real part
    // verilator lint_on PINCONNECTEMPTY
    .result    (out_imag)
  );

endmodule

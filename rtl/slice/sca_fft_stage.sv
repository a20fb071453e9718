// Radix-2 single-path delay feedback butterfly that drains its held differences on its own.
module sca_fft_stage #(
  parameter int WIDTH = 16,
  parameter int DELAY = 4,
  parameter bit ROTATE = 1'b0,
  parameter int STORAGE = 0  // 0 flip-flops, 1 two samples a macro word, 2 one sample a macro word
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               test_mode,  // used by the macro delays only
  // verilator lint_on UNUSEDSIGNAL
  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_real,
  input  logic [WIDTH-1:0]   in_imag,
  output logic               out_valid,
  output logic [WIDTH:0]     out_real,
  output logic [WIDTH:0]     out_imag
);

  localparam int HALF = $clog2(DELAY);
  localparam int COUNT_BITS = HALF + (ROTATE ? 2 : 1);
  localparam int POSITION_BITS = (HALF > 0) ? HALF : 1;

  // CONTROL
  // After the second half of a period the line holds DELAY differences. One
  // leaves on every cycle of the next first half until none is left, whether
  // an input comes or not, so a frame is flushed without waiting for the next
  // one. The line stores inputs only, so the next frame stays aligned.
  logic [COUNT_BITS-1:0] count;
  logic [HALF:0]         pending;
  logic                  second_half;
  logic                  period_end;
  logic                  rotate;
  logic                  pop;
  logic                  combine;
  logic                  take;

  assign second_half = count[HALF];
  assign period_end = (count[HALF:0] == '1);
  assign pop = ~second_half & (pending != '0);
  assign combine = second_half & in_valid;
  assign take = pop | combine;

  // The rotation select is a register of its own because it drives every operand mux
  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pending <= '0;
      rotate <= 1'b0;
    end else begin
      if (in_valid) begin
        count <= count_next;
        rotate <= ROTATE & count_next[COUNT_BITS-1] & count_next[HALF];
      end
      if (combine & period_end) begin
        pending <= (HALF+1)'(DELAY);
      end else if (pop) begin
        pending <= pending - 1'b1;
      end
    end
  end

  // BUTTERFLY
  // The -j rotation swaps the input parts and puts its negation into the
  // operand and carry of the imaginary adders, so no select follows them.
  logic [WIDTH:0] held_real;
  logic [WIDTH:0] held_imag;
  logic [WIDTH:0] input_real;
  logic [WIDTH:0] input_imag;
  logic [WIDTH:0] operand_real;
  logic [WIDTH:0] sum_operand_imag;
  logic [WIDTH:0] difference_operand_imag;
  logic [WIDTH:0] sum_real;
  logic [WIDTH:0] sum_imag;
  logic [WIDTH:0] difference_real;
  logic [WIDTH:0] difference_imag;
  logic [WIDTH:0] push_real;
  logic [WIDTH:0] push_imag;

  assign input_real = {in_real[WIDTH-1], in_real};
  assign input_imag = {in_imag[WIDTH-1], in_imag};
  assign operand_real = rotate ? input_imag : input_real;
  assign sum_operand_imag = rotate ? ~input_real : input_imag;
  assign difference_operand_imag = rotate ? input_real : ~input_imag;

  sca_fft_adder #(.WIDTH(WIDTH + 1)) u_sum_real (
    .a     (held_real),
    .b     (operand_real),
    .carry (1'b0),
    .sum   (sum_real)
  );

  sca_fft_adder #(.WIDTH(WIDTH + 1)) u_difference_real (
    .a     (held_real),
    .b     (~operand_real),
    .carry (1'b1),
    .sum   (difference_real)
  );

  sca_fft_adder #(.WIDTH(WIDTH + 1)) u_sum_imag (
    .a     (held_imag),
    .b     (sum_operand_imag),
    .carry (rotate),
    .sum   (sum_imag)
  );

  sca_fft_adder #(.WIDTH(WIDTH + 1)) u_difference_imag (
    .a     (held_imag),
    .b     (difference_operand_imag),
    .carry (~rotate),
    .sum   (difference_imag)
  );

  assign push_real = second_half ? difference_real : input_real;
  assign push_imag = second_half ? difference_imag : input_imag;

  // DELAY LINE
  if (STORAGE == 1) begin : g_pair
    sca_fft_delay_pair u_delay (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .store     (in_valid),
      .take      (take),
      .push      ({push_imag, push_real}),
      .pop       ({held_imag, held_real})
    );
  end else if (STORAGE == 2) begin : g_word
    sca_fft_delay_word #(
      .WIDTH (2 * WIDTH + 2)
    ) u_delay (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .store     (in_valid),
      .take      (take),
      .push      ({push_imag, push_real}),
      .pop       ({held_imag, held_real})
    );
  end else begin : g_flops
    sca_fft_delay #(
      .DELAY (DELAY),
      .WIDTH (2 * WIDTH + 2)
    ) u_delay (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .store    (in_valid),
      .take     (take),
      .position (count[POSITION_BITS-1:0]),
      .push     ({push_imag, push_real}),
      .pop      ({held_imag, held_real})
    );
  end

  // OUTPUT
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop | combine;
    end
  end

  sca_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop | combine | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_real <= combine ? sum_real : held_real;
    out_imag <= combine ? sum_imag : held_imag;
  end

endmodule

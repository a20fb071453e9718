// Unit testbench of one sca_fft_stage with inputs paused at every point of a period.
`timescale 1ns / 1ps

module tb_fft_stage;

  parameter int WIDTH = 15;
  parameter int DELAY = 128;
  parameter bit ROTATE = 1'b0;
  parameter int STORAGE = 1;

  localparam int PERIOD = 2 * DELAY;
  localparam int EXPECTED_MAX = 1 << 20;
  localparam int RANDOM_INPUTS = ((16 * PERIOD > 4096) ? 16 * PERIOD : 4096) + 8;

  // DUT
  reg              clk;
  reg              rst_n;
  reg              in_valid;
  reg  [WIDTH-1:0] in_real;
  reg  [WIDTH-1:0] in_imag;
  wire             out_valid;
  wire [WIDTH:0]   out_real;
  wire [WIDTH:0]   out_imag;

  sca_fft_stage #(
    .WIDTH   (WIDTH),
    .DELAY   (DELAY),
    .ROTATE  (ROTATE),
    .STORAGE (STORAGE)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_real   (in_real),
    .in_imag   (in_imag),
    .out_valid (out_valid),
    .out_real  (out_real),
    .out_imag  (out_imag)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  integer errors;
  integer cycle;
  integer seed;

  task automatic fail(input [1023:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("ERROR at cycle %0d: %0s", cycle, message);
    end
  endtask

  // REFERENCE
  // The sums of a period follow its second-half inputs, and its differences
  // follow its last input, so the stage's output stream is fixed by the
  // inputs alone, whatever their timing.
  reg signed [WIDTH:0] first_real [0:DELAY-1];
  reg signed [WIDTH:0] first_imag [0:DELAY-1];
  reg signed [WIDTH:0] second_real [0:DELAY-1];
  reg signed [WIDTH:0] second_imag [0:DELAY-1];
  reg [2*WIDTH+1:0]    expected [0:EXPECTED_MAX-1];
  integer              last_input_cycle [0:EXPECTED_MAX/PERIOD];
  integer              inputs;
  integer              written;

  task automatic reference(input [WIDTH-1:0] sample_real, input [WIDTH-1:0] sample_imag);
    integer position;
    integer slot;
    reg signed [WIDTH:0] operand_real;
    reg signed [WIDTH:0] operand_imag;
    reg signed [WIDTH:0] value_real;
    reg signed [WIDTH:0] value_imag;
    begin
      position = inputs % PERIOD;
      slot = position % DELAY;
      value_real = $signed({sample_real[WIDTH-1], sample_real});
      value_imag = $signed({sample_imag[WIDTH-1], sample_imag});
      if (position < DELAY) begin
        first_real[slot] = value_real;
        first_imag[slot] = value_imag;
      end else begin
        // Rotation by -j in the last quarter of every 4 DELAY inputs
        if (ROTATE && (inputs % (2 * PERIOD)) >= 3 * DELAY) begin
          operand_real = value_imag;
          operand_imag = -value_real;
        end else begin
          operand_real = value_real;
          operand_imag = value_imag;
        end
        second_real[slot] = operand_real;
        second_imag[slot] = operand_imag;
        expected[written] = {first_imag[slot] + operand_imag, first_real[slot] + operand_real};
        written = written + 1;
      end
      if (position == PERIOD - 1) begin
        last_input_cycle[inputs / PERIOD] = cycle;
        for (slot = 0; slot < DELAY; slot = slot + 1) begin
          expected[written] = {first_imag[slot] - second_imag[slot], first_real[slot] - second_real[slot]};
          written = written + 1;
        end
      end
      inputs = inputs + 1;
    end
  endtask

  // CHECKS
  // Each input goes to the reference at the edge that takes it. The last difference of a period must leave DELAY + 1 cycles after the
  // period's last input at the latest, as without a pause.
  integer outputs;
  integer drain_max;
  integer period;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && in_valid) reference(in_real, in_imag);
    if (rst_n && out_valid) begin
      if (outputs >= written) begin
        fail("output with no input to explain it");
      end else if ({out_imag, out_real} !== expected[outputs]) begin
        $display("  output %0d is %h, expected %h", outputs, {out_imag, out_real}, expected[outputs]);
        fail("output differs from the reference");
      end
      if (outputs % PERIOD == PERIOD - 1) begin
        period = outputs / PERIOD;
        if (cycle - last_input_cycle[period] > drain_max) drain_max = cycle - last_input_cycle[period];
        if (cycle - last_input_cycle[period] > DELAY + 1) begin
          $display("  period %0d: last difference %0d cycles after the last input", period,
                   cycle - last_input_cycle[period]);
          fail("differences held while the inputs paused");
        end
      end
      outputs = outputs + 1;
    end
  end

  // STIMULUS
  task automatic send;
    reg [WIDTH-1:0] sample_real;
    reg [WIDTH-1:0] sample_imag;
    begin
      sample_real = $random(seed);
      sample_imag = $random(seed);
      in_valid <= 1'b1;
      in_real <= sample_real;
      in_imag <= sample_imag;
      @(posedge clk);
      in_valid <= 1'b0;
      in_real <= {WIDTH{1'bx}};
      in_imag <= {WIDTH{1'bx}};
    end
  endtask

  task automatic idle(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) @(posedge clk);
    end
  endtask

  integer pause;
  integer sample;
  integer gap_percent;

  initial begin
    errors = 0;
    cycle = 0;
    inputs = 0;
    written = 0;
    outputs = 0;
    drain_max = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_real = '0;
    in_imag = '0;
    idle(5);
    rst_n <= 1'b1;
    idle(3);

    // One period without a pause, then a pause after every count of inputs
    for (pause = -1; pause < PERIOD; pause = pause + 1) begin
      for (sample = 0; sample < PERIOD; sample = sample + 1) begin
        if (sample == pause) idle(DELAY + 3);
        send;
      end
    end

    // Random gaps of random length, several in one half
    for (sample = 0; sample < RANDOM_INPUTS; sample = sample + 1) begin
      gap_percent = ((sample / PERIOD) % 8) * 10;
      if ((($random(seed) & 32'h7fff_ffff) % 100) < gap_percent) begin
        idle(($random(seed) & 32'h7fff_ffff) % (DELAY + 2));
      end
      send;
    end
    idle(DELAY + 5);

    if (outputs != written) fail("outputs missing at the end");
    $display("DELAY %0d STORAGE %0d ROTATE %0d: %0d inputs, %0d outputs checked, last difference at most %0d cycles after its period",
             DELAY, STORAGE, ROTATE, inputs, outputs, drain_max);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule

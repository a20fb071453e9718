// Carry-save adder tree that reduces a stack of rows to a few rows of equal sum.
module sca_fft_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int KEEP = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [KEEP-1:0][WIDTH-1:0] result
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > KEEP) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Every level keeps ROWS slots, and those past its row count stay unused
  logic [ROWS-1:0][WIDTH-1:0] stack [LEVELS+1];

  assign stack[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int PASSED = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      // The carry out of the top bit is dropped because the sum is taken modulo 2^WIDTH
      // verilator lint_off UNUSEDSIGNAL
      logic [WIDTH-1:0] majority;
      // verilator lint_on UNUSEDSIGNAL

      assign a = stack[level][3*group];
      assign b = stack[level][3*group+1];
      assign c = stack[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign stack[level+1][2*group] = a ^ b ^ c;
      assign stack[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 0; row < PASSED; row++) begin : g_pass
      assign stack[level+1][2*GROUPS+row] = stack[level][3*GROUPS+row];
    end

    for (genvar row = 2 * GROUPS + PASSED; row < ROWS; row++) begin : g_unused
      assign stack[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < KEEP; row++) begin : g_result
    if (row < rows_after(LEVELS)) begin : g_row
      assign result[row] = stack[LEVELS][row];
    end else begin : g_zero
      assign result[row] = '0;
    end
  end

endmodule

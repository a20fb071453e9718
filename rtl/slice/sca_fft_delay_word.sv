// 64-sample feedback delay in a 64x64 register file, one sample a word.
module sca_fft_delay_word #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             advance,
  input  logic [WIDTH-1:0] push,
  output logic [WIDTH-1:0] pop
);

  logic [5:0] index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (advance) begin
      index <= index + 6'd1;
    end
  end

  // READ
  // Word n + 2 is fetched at advance n into the bank of its parity. The
  // write of word n follows one cycle later, so the two never meet.
  logic [5:0]       read_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]      read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic             fetch_pending;
  logic             fetch_odd;
  logic [WIDTH-1:0] bank_even;
  logic [WIDTH-1:0] bank_odd;
  logic             even_clk;
  logic             odd_clk;

  assign read_address = index + 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_odd <= 1'b0;
    end else begin
      fetch_pending <= advance;
      fetch_odd <= index[0];
    end
  end

  sca_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((fetch_pending & ~fetch_odd) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  sca_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((fetch_pending & fetch_odd) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    bank_even <= read_data[WIDTH-1:0];
  end

  always_ff @(posedge odd_clk) begin
    bank_odd <= read_data[WIDTH-1:0];
  end

  assign pop = index[0] ? bank_odd : bank_even;

  // WRITE
  logic             write_enable;
  logic [5:0]       write_address;
  logic [WIDTH-1:0] write_data;
  logic             write_clk;

  sca_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= push;
    write_address <= index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= advance;
    end
  end

  sca_regfile_64x64 u_memory (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (advance),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({{(64-WIDTH){1'b0}}, write_data})
  );

endmodule

// 64-sample feedback delay in a 64x64 register file, one sample a word.
module sca_fft_delay_word #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             store,  // an input is written at write_index
  input  logic             take,   // the sample at read_index leaves
  input  logic [WIDTH-1:0] push,
  output logic [WIDTH-1:0] pop
);

  // The read index runs ahead of the write index while differences drain in
  // a first half, and is back on it when the second half begins.
  logic [5:0] write_index;
  logic [5:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (store) begin
        write_index <= write_index + 6'd1;
      end
      if (take) begin
        read_index <= read_index + 6'd1;
      end
    end
  end

  // READ
  // Word n + 2 is fetched at take n into the bank of its parity. The write
  // of word n follows one cycle after its store, and the read index never
  // trails the write index, so the two never meet. Words 0 and 1 are fetched
  // at stores 62 and 63 instead of at takes 62 and 63: a drain ahead of the
  // inputs can reach those takes before the next lap's words are written.
  logic             wrap_fetch;
  logic             read_enable;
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

  assign wrap_fetch = store & (write_index[5:1] == 5'd31);
  assign read_enable = (take & (read_index[5:1] != 5'd31)) | wrap_fetch;
  assign read_address = wrap_fetch ? {5'd0, write_index[0]} : read_index + 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_odd <= 1'b0;
    end else begin
      fetch_pending <= read_enable;
      fetch_odd <= read_address[0];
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

  assign pop = read_index[0] ? bank_odd : bank_even;

  // WRITE
  logic             write_enable;
  logic [5:0]       write_address;
  logic [WIDTH-1:0] write_data;
  logic             write_clk;

  sca_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= push;
    write_address <= write_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= store;
    end
  end

  sca_regfile_64x64 u_memory (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({{(64-WIDTH){1'b0}}, write_data})
  );

endmodule

// 128-sample feedback delay in a 64x64 register file, two samples a word.
module sca_fft_delay_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        advance,
  input  logic [31:0] push,
  output logic [31:0] pop
);

  logic [6:0] index;
  logic       even_advance;
  logic       odd_advance;

  assign even_advance = advance & ~index[0];
  assign odd_advance = advance & index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (advance) begin
      index <= index + 7'd1;
    end
  end

  // READ
  // Word w + 1 is fetched while the even sample of word w is taken, so a read
  // never meets the write of the same word.
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        fetch_pending;
  logic [63:0] fetched;
  logic [31:0] upper;
  logic        fetched_clk;
  logic        upper_clk;

  assign read_enable = even_advance;
  assign read_address = index[6:1] + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= read_enable;
    end
  end

  sca_clock_gate u_fetched_gate (
    .clk         (clk),
    .enable      (fetch_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched <= read_data;
  end

  sca_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (even_advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper <= fetched[63:32];
  end

  assign pop = index[0] ? upper : fetched[31:0];

  // WRITE
  logic        write_enable;
  logic [5:0]  write_address;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic        low_clk;
  logic        high_clk;

  sca_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (even_advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  sca_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (odd_advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= push;
  end

  always_ff @(posedge high_clk) begin
    write_high <= push;
    write_address <= index[6:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= odd_advance;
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
    .write_data    ({write_high, write_low})
  );

endmodule

// 128-sample feedback delay in a 64x64 register file, two samples a word.
module sca_fft_delay_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        store,  // an input is written at write_index
  input  logic        take,   // the sample at read_index leaves
  input  logic [31:0] push,
  output logic [31:0] pop
);

  // The read index runs ahead of the write index while differences drain in
  // a first half, and is back on it when the second half begins.
  logic [6:0] write_index;
  logic [6:0] read_index;
  logic       even_store;
  logic       odd_store;
  logic       even_take;

  assign even_store = store & ~write_index[0];
  assign odd_store = store & write_index[0];
  assign even_take = take & ~read_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (store) begin
        write_index <= write_index + 7'd1;
      end
      if (take) begin
        read_index <= read_index + 7'd1;
      end
    end
  end

  // READ
  // Word w + 1 is fetched while the even sample of word w is taken, so a read
  // never meets the write of the same word. Word 0 is fetched at store 126
  // instead of at the take of sample 126: a drain ahead of the inputs can
  // reach that take before the next lap's word 0 is written.
  logic        wrap_fetch;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        fetch_pending;
  logic [63:0] fetched;
  logic [31:0] upper;
  logic        fetched_clk;
  logic        upper_clk;

  assign wrap_fetch = store & (write_index == 7'd126);
  assign read_enable = (even_take & (read_index[6:1] != 6'd63)) | wrap_fetch;
  assign read_address = wrap_fetch ? 6'd0 : read_index[6:1] + 6'd1;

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
    .enable      (even_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper <= fetched[63:32];
  end

  assign pop = read_index[0] ? upper : fetched[31:0];

  // WRITE
  logic        write_enable;
  logic [5:0]  write_address;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic        low_clk;
  logic        high_clk;

  sca_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (even_store | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  sca_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (odd_store | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= push;
  end

  always_ff @(posedge high_clk) begin
    write_high <= push;
    write_address <= write_index[6:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= odd_store;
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

// Ring writer: packs two samples into a word and holds it in the write register.
module sca_capture_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic [10:0] sample_count,
  output logic        write_valid,
  output logic [9:0]  write_word,
  output logic [63:0] write_data,
  output logic [30:0] stored_words,
  output logic        pack_held,
  output logic [31:0] pack_data
);

  logic first_half;
  logic second_half;

  assign first_half = sample_valid & ~sample_count[0];
  assign second_half = sample_valid & sample_count[0];

  // PACKING REGISTER
  // While the sample count is odd, the register holds the first sample of
  // word stored_words, which is not stored until its second sample arrives.
  logic pack_clk;

  assign pack_held = sample_count[0];

  sca_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (first_half | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= sample_data;
  end

  // WRITE REGISTER
  logic write_clk;

  sca_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (second_half | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= {sample_data, pack_data};
    write_word <= sample_count[10:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      stored_words <= 31'd0;
    end else begin
      write_valid <= second_half;
      stored_words <= stored_words + {30'd0, write_valid};
    end
  end

endmodule

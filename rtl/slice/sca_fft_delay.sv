// Feedback delay line of an FFT stage in flip-flops, with its held differences at the head.
module sca_fft_delay #(
  parameter int DELAY = 4,
  parameter int WIDTH = 16,
  parameter int POSITION_BITS = (DELAY > 1) ? $clog2(DELAY) : 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     store,     // an input enters slot 0
  input  logic                     take,      // the head leaves
  // verilator lint_off UNUSEDSIGNAL
  input  logic [POSITION_BITS-1:0] position,  // inputs stored in this half, unused for one slot
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0]         push,
  output logic [WIDTH-1:0]         pop
);

  // One named register per slot, since synthesis flattens an unpacked array
  // of flip-flops into one index and the names no longer match the RTL.
  // An input moves the whole line. A take without an input moves only the
  // slots from position on, so the inputs of this half stay where they are
  // and the differences behind the head close up.
  for (genvar slot = 0; slot < DELAY; slot++) begin : g_slot
    logic [WIDTH-1:0] word;
    logic             shift;
    logic             slot_clk;

    if (slot == DELAY - 1) begin : g_head
      assign shift = store | take;
    end else begin : g_body
      assign shift = store | (take & (position <= POSITION_BITS'(slot)));
    end

    sca_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (shift | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (slot == 0) begin : g_first
      always_ff @(posedge slot_clk) word <= push;
    end else begin : g_next
      always_ff @(posedge slot_clk) word <= g_slot[slot-1].word;
    end
  end

  assign pop = g_slot[DELAY-1].word;

endmodule

// Slicer, per-symbol powers and the error and signal sums of a burst.
module sca_burst_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic [31:0] symbol_data,
  input  logic [2:0]  order,
  input  logic        restart,
  input  logic        close,
  input  logic [1:0]  close_slot,
  output logic [31:0] held_symbol,
  output logic [63:0] error_sum,
  output logic [63:0] signal_sum,
  output logic        sums_valid,
  output logic [1:0]  sums_slot
);

  // A symbol is sliced in its own cycle (I) and in phase[0] (Q). phase[0]
  // squares I, phase[1] squares Q and adds I, phase[2] adds Q, phase[3]
  // passes the last carry. The next symbol can't come earlier.

  logic [3:0]  phase;
  logic [5:0]  order_select;
  logic [5:0]  held_select;
  logic        held_restart;
  logic        held_close;
  logic [1:0]  held_slot;
  logic        symbol_clk;
  logic [15:0] axis;
  logic [5:0]  slice_select;
  logic        negative;
  logic [13:0] error_mask;
  logic [14:0] flipped;
  logic [13:0] magnitude;
  logic [4:0]  level;
  logic        slice_clk;
  logic [13:0] held_magnitude;
  logic        held_negative;
  logic [4:0]  held_level;
  logic [9:0]  wide_level;
  logic [28:0] sum_row;
  logic [28:0] carry_row;
  logic [28:0] error_sum_row;
  logic [28:0] error_carry_row;
  logic [9:0]  level_product;
  logic        square_clk;
  logic        clear_sums;
  logic        adding;
  logic [29:0] signal_term;
  logic [32:0] error_low_next;
  logic [32:0] signal_low_next;
  logic [31:0] error_low;
  logic [31:0] signal_low;
  logic [31:0] error_high;
  logic [31:0] signal_high;
  logic        error_carry;
  logic        signal_carry;
  logic        low_clk;
  logic        high_enable;
  logic        high_clk;

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[2:0], take};
    end
  end

  // SYMBOL REGISTER
  // The order is held one-hot (bit k for order k + 1) to keep the slicer shallow
  assign order_select = 6'b1 << (order - 3'd1);

  sca_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    held_symbol <= symbol_data;
    held_select <= order_select;
    held_restart <= restart;
    held_close <= close;
    held_slot <= close_slot;
  end

  // SLICER
  assign axis = phase[0] ? held_symbol[15:0] : symbol_data[31:16];
  assign slice_select = phase[0] ? held_select : order_select;

  // The error keeps the bits below the decision bit 15 - order, with the
  // decision bit inverted as its sign.
  assign negative = ~|(axis[14:9] & {slice_select[0], slice_select[1], slice_select[2], slice_select[3], slice_select[4], slice_select[5]});
  assign error_mask = {slice_select[0], |slice_select[1:0], |slice_select[2:0], |slice_select[3:0], |slice_select[4:0], 9'h1ff};
  assign magnitude = (axis[13:0] ^ {14{negative}}) & error_mask;

  // The decision is (2 * level + 1) * 2^(15 - order) in magnitude, with
  // level taken from the bits above the decision bit.
  assign flipped = axis[14:0] ^ {15{axis[15]}};

  always_comb begin
    level = '0;
    for (int index = 0; index < 6; index++) begin
      level |= 5'(flipped >> (15 - index)) & {5{slice_select[index]}};
    end
  end

  sca_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (take | phase[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    held_magnitude <= magnitude;
    held_negative <= negative;
    held_level <= level;
  end

  assign wide_level = {5'b0, held_level};

  // SQUARES
  sca_burst_square u_square (
    .magnitude (held_magnitude),
    .negative  (held_negative),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  sca_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (phase[0] | phase[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    error_sum_row <= sum_row;
    error_carry_row <= carry_row;
    level_product <= wide_level * (wide_level + 10'd1);
  end

  // LOW HALVES
  // The sums of a new burst are cleared while its first symbol is squared.
  // The previous record has taken them by then, because symbols are at
  // least four cycles apart.
  assign clear_sums = phase[0] & held_restart;
  assign adding = phase[1] | phase[2];

  // Signal power per axis is (4 * level_product + 1) << (30 - 2 * order)
  always_comb begin
    signal_term = '0;
    for (int index = 0; index < 6; index++) begin
      signal_term |= (30'({level_product, 2'b01}) << (28 - 2 * index)) & {30{held_select[index]}};
    end
  end

  assign error_low_next = {1'b0, error_low} + {4'b0, error_sum_row} + {4'b0, error_carry_row};
  assign signal_low_next = {1'b0, signal_low} + {3'b0, signal_term};

  sca_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (adding | clear_sums | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (clear_sums) begin
      error_low <= '0;
      signal_low <= '0;
    end else begin
      error_low <= error_low_next[31:0];
      signal_low <= signal_low_next[31:0];
    end
  end

  always_ff @(posedge clk) begin
    error_carry <= adding & error_low_next[32];
    signal_carry <= adding & signal_low_next[32];
  end

  // HIGH HALVES
  assign high_enable = clear_sums | error_carry | signal_carry;

  sca_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (clear_sums) begin
      error_high <= '0;
      signal_high <= '0;
    end else begin
      error_high <= error_high + {31'b0, error_carry};
      signal_high <= signal_high + {31'b0, signal_carry};
    end
  end

  assign error_sum = {error_high, error_low};
  assign signal_sum = {signal_high, signal_low};

  // RECORD WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= phase[3] & held_close;
    end
  end

  always_ff @(posedge clk) begin
    sums_slot <= held_slot;
  end

endmodule

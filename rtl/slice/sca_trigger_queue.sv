// Pending grant queue: eight grants in arrival order, age check and window open.
module sca_trigger_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_write,
  input  logic        push,
  input  logic [31:0] push_first,
  input  logic [31:0] push_time,
  input  logic [13:0] push_sid,
  input  logic [3:0]  push_iuc,
  input  logic [2:0]  push_entry,
  input  logic [10:0] push_length,
  input  logic [31:0] reference_count,
  input  logic        window_busy,
  output logic [3:0]  queued,
  output logic        full,
  output logic        drop_at_open,
  output logic        open_valid,
  output logic [12:0] window_first,
  output logic [31:0] window_time,
  output logic [13:0] window_sid,
  output logic [3:0]  window_iuc,
  output logic [2:0]  window_entry,
  output logic [10:0] window_length
);

  localparam int WIDTH = 96;

  logic [2:0] head;
  logic [2:0] tail;
  logic [7:0][WIDTH-1:0] slots;
  logic [WIDTH-1:0] head_slot;
  logic pop;

  assign full = queued[3];

  // SLOTS
  // The slot at the tail is written for every candidate and kept only on push
  logic [7:0] slot_load;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      slot_load[index] = slot_write & (tail == 3'(index));
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_slot
    logic slot_clk;
    logic [WIDTH-1:0] content;

    sca_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      content <= {push_length, push_entry, push_iuc, push_sid, push_time, push_first};
    end

    assign slots[index] = content;
  end

  assign head_slot = slots[head];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      queued <= 4'd0;
    end else begin
      head <= head + {2'd0, pop};
      tail <= tail + {2'd0, push};
      queued <= queued + {3'd0, push} - {3'd0, pop};
    end
  end

  // HEAD AGE
  // The head's first index is copied out, and its age is registered a cycle
  // later, so the open decision only compares a registered age. The age is
  // the newest sample's index minus first, reference_count - first - 1,
  // which is the same sum with the carry-in left out.
  logic        head_loaded;
  logic [31:0] head_first;
  logic        age_valid;
  logic [31:0] age;
  logic        age_borrow;
  logic        ring_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
      age_valid <= 1'b0;
    end else begin
      head_loaded <= pop ? 1'b0 : (head_loaded | (queued != 4'd0));
      age_valid <= head_loaded & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_loaded) begin
      head_first <= head_slot[31:0];
    end
    {age_borrow, age} <= {1'b0, reference_count} + {1'b1, ~head_first};
  end

  // Until the ring has been filled once, a first index above the newest
  // sample's lies before sample 0, in words that were never written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_filled <= 1'b0;
    end else begin
      ring_filled <= ring_filled | (reference_count[31:11] != 21'd0);
    end
  end

  // OPEN
  logic reached;
  logic too_old;
  logic open;

  assign reached = ~age[31];
  assign too_old = reached & ((age > 32'd1792) | (age_borrow & ~ring_filled));
  assign pop = age_valid & ~window_busy & ~open_valid & reached;
  assign open = pop & ~too_old;
  assign drop_at_open = pop & too_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= open;
    end
  end

  // WINDOW FIELDS
  logic window_clk;

  sca_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_first <= head_slot[12:0];
    window_time <= head_slot[63:32];
    window_sid <= head_slot[77:64];
    window_iuc <= head_slot[81:78];
    window_entry <= head_slot[84:82];
    window_length <= head_slot[95:85];
  end

endmodule

// Burst tracking, record slots, point memory ownership and the burst counters.
module sca_burst_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic [13:0] symbol_sid,
  input  logic        symbol_first,
  input  logic        symbol_last,
  input  logic [3:0]  symbol_order,
  input  logic        burst_enable,
  input  logic        clear_counters,
  input  logic        sums_valid,
  input  logic        record_sent,
  input  logic        head_points,
  output logic        take,
  output logic        restart,
  output logic [2:0]  order,
  output logic        allocate,
  output logic [1:0]  allocate_slot,
  output logic [13:0] record_sid,
  output logic        record_points,
  output logic [31:0] record_count,
  output logic [31:0] record_sequence,
  output logic        point_write,
  output logic [7:0]  point_address,
  output logic [1:0]  head_slot,
  output logic [31:0] lost_records,
  output logic [2:0]  records_waiting
);

  logic        in_burst;
  logic [13:0] burst_sid;
  logic [2:0]  burst_order;
  logic        burst_points;
  logic        points_busy;
  logic [31:0] count;
  logic [31:0] sequence_number;
  logic [2:0]  records_held;
  logic [1:0]  tail_slot;
  logic        accept;
  logic        start;
  logic        interrupted;
  logic        finish;
  logic        abandoned;
  logic [2:0]  clamped_order;
  logic        owner_released;
  logic        memory_free;
  logic        slot_free;
  logic        dropped;
  logic [31:0] count_next;
  logic [1:0]  ended;
  logic [1:0]  lost_now;
  logic [31:0] lost_base;
  logic [32:0] lost_sum;
  logic        header_clk;
  logic        count_clk;
  logic        sequence_clk;
  logic        lost_clk;

  // SYMBOL EVENTS
  assign accept = symbol_valid & burst_enable;
  assign start = accept & symbol_first;
  assign take = start | (accept & in_burst);
  assign interrupted = start & in_burst;
  assign finish = take & symbol_last;
  assign abandoned = ~burst_enable & in_burst;
  assign restart = start;

  always_comb begin
    if (symbol_order == 4'd0) begin
      clamped_order = 3'd1;
    end else if (symbol_order > 4'd6) begin
      clamped_order = 3'd6;
    end else begin
      clamped_order = symbol_order[2:0];
    end
  end

  assign order = symbol_first ? clamped_order : burst_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
    end else if (!burst_enable) begin
      in_burst <= 1'b0;
    end else if (take) begin
      in_burst <= ~symbol_last;
    end
  end

  // BURST HEADER
  sca_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    burst_sid <= symbol_sid;
    burst_order <= clamped_order;
  end

  // POINT MEMORY OWNER
  // A memory freed in a cycle can be taken by a burst that starts in that cycle.
  assign owner_released = (record_sent & head_points) | ((interrupted | abandoned) & burst_points);
  assign memory_free = ~points_busy | owner_released;
  assign record_points = symbol_first ? memory_free : burst_points;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_points <= 1'b0;
    end else if (start) begin
      burst_points <= memory_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_busy <= 1'b0;
    end else if (dropped && record_points) begin
      points_busy <= 1'b0;
    end else if (start) begin
      points_busy <= 1'b1;
    end else if (owner_released) begin
      points_busy <= 1'b0;
    end
  end

  // SYMBOL COUNT AND POINT WRITES
  always_comb begin
    if (start) begin
      count_next = 32'd1;
    end else if (count == '1) begin
      count_next = count;
    end else begin
      count_next = count + 32'd1;
    end
  end

  sca_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count <= count_next;
  end

  assign point_write = take & record_points & (start | (count[31:8] == 24'd0));
  assign point_address = start ? 8'd0 : count[7:0];

  // RECORD SLOTS
  // A slot freed by a trailer in this cycle can be taken in this cycle.
  assign slot_free = (records_held != 3'd4) | record_sent;
  assign allocate = finish & slot_free;
  assign dropped = finish & ~slot_free;
  assign allocate_slot = tail_slot;
  assign record_sid = symbol_first ? symbol_sid : burst_sid;
  assign record_count = count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_held <= '0;
      records_waiting <= '0;
      head_slot <= '0;
      tail_slot <= '0;
    end else begin
      records_held <= records_held + {2'b0, allocate} - {2'b0, record_sent};
      records_waiting <= records_waiting + {2'b0, sums_valid} - {2'b0, record_sent};
      head_slot <= head_slot + {1'b0, record_sent};
      tail_slot <= tail_slot + {1'b0, allocate};
    end
  end

  // BURST SEQUENCE
  assign ended = {1'b0, interrupted} + {1'b0, finish};
  assign record_sequence = sequence_number + {30'b0, ended};

  sca_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      ((ended != 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= record_sequence;
    end
  end

  // LOST RECORDS
  assign lost_now = {1'b0, interrupted} + {1'b0, dropped};
  assign lost_base = clear_counters ? '0 : lost_records;
  assign lost_sum = {1'b0, lost_base} + {31'b0, lost_now};

  sca_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      ((lost_now != 2'd0) | clear_counters | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge lost_clk) begin
    if (!rst_n) begin
      lost_records <= '0;
    end else if (lost_sum[32]) begin
      lost_records <= '1;
    end else begin
      lost_records <= lost_sum[31:0];
    end
  end

endmodule

// Power, average and peak update of each bin pair, the two bin memories and the frame records.
module sca_spectrum_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        frame_start,
  input  logic [31:0] frame_time,
  input  logic        frame_load_average,
  input  logic        frame_load_peak,
  input  logic [2:0]  frame_shift,
  input  logic        bin_valid,
  input  logic [23:0] bin_real,
  input  logic [23:0] bin_imag,
  input  logic        snapshot_request,
  input  logic        snapshot_peak,
  input  logic [6:0]  snapshot_address,
  output logic        snapshot_grant,
  output logic [31:0] snapshot_frames,
  output logic [31:0] snapshot_time,
  output logic [63:0] average_read_data,
  output logic [63:0] peak_read_data,
  output logic [31:0] frame_count,
  output logic [31:0] frame_time_done
);

  // FRAME RECORDS
  // A record is written when a frame starts, its flags and shift are taken
  // when its first bin is updated and its time when its last word is
  // written. At most three frames are between those points.
  logic [3:0][31:0] record_time;
  logic [3:0]       record_load_average;
  logic [3:0]       record_load_peak;
  logic [3:0][2:0]  record_shift;
  logic [1:0]       record_write;
  logic [1:0]       record_update;
  logic [1:0]       record_done;

  for (genvar slot = 0; slot < 4; slot++) begin : g_record
    logic        record_clk;
    logic [31:0] slot_time;
    logic        slot_load_average;
    logic        slot_load_peak;
    logic [2:0]  slot_shift;

    sca_clock_gate u_record_gate (
      .clk         (clk),
      .enable      ((frame_start & (record_write == 2'(slot))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      slot_time <= frame_time;
      slot_load_average <= frame_load_average;
      slot_load_peak <= frame_load_peak;
      slot_shift <= frame_shift;
    end

    assign record_time[slot] = slot_time;
    assign record_load_average[slot] = slot_load_average;
    assign record_load_peak[slot] = slot_load_peak;
    assign record_shift[slot] = slot_shift;
  end

  // READ ISSUE
  // The word of an even bin is read as the bin leaves the FFT, so its old
  // contents are registered when the bin's power is ready two cycles later.
  logic [7:0] bin_position;
  logic       update_read;
  logic [6:0] update_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_position <= '0;
    end else if (bin_valid) begin
      bin_position <= bin_position + 8'd1;
    end
  end

  assign update_read = bin_valid & ~bin_position[0];

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      update_address[bit_index] = bin_position[7 - bit_index];
    end
  end

  // POWER
  logic        power_valid;
  logic [35:0] power_sum;

  sca_spectrum_power u_power (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bin_valid),
    .in_real   (bin_real),
    .in_imag   (bin_imag),
    .out_valid (power_valid),
    .out_power (power_sum)
  );

  // MEMORIES
  logic        write_enable;
  logic [6:0]  write_address;
  logic        write_last;
  logic [31:0] low_average;
  logic [31:0] low_peak;
  logic [31:0] high_average;
  logic [31:0] high_peak;
  logic [6:0]  read_address;
  logic        average_read;
  logic        peak_read;

  // The snapshot takes a read slot the update leaves free, never the word in
  // writing.
  logic snapshot_ahead;

  assign snapshot_grant = snapshot_request & ~update_read
                        & ~(write_enable & (write_address == snapshot_address));
  assign read_address = update_read ? update_address : snapshot_address;
  assign average_read = update_read | (snapshot_grant & ~snapshot_peak);
  assign peak_read = update_read | (snapshot_grant & snapshot_peak);

  sca_regfile_128x64 u_average (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (average_read),
    .read_address  (read_address),
    .read_data     (average_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({high_average, low_average})
  );

  sca_regfile_128x64 u_peak (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (peak_read),
    .read_address  (read_address),
    .read_data     (peak_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({high_peak, low_peak})
  );

  // OLD WORDS
  logic        old_pending;
  logic [63:0] old_average;
  logic [63:0] old_peak;
  logic        old_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_pending <= 1'b0;
    end else begin
      old_pending <= update_read;
    end
  end

  sca_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_average <= average_read_data;
    old_peak <= peak_read_data;
  end

  // DIFFERENCE AND PEAK
  logic [7:0]  power_position;
  logic        first_bin;
  logic [31:0] power_value;
  logic [31:0] old_average_bin;
  logic [31:0] old_peak_bin;
  logic        load_average;
  logic        load_peak;
  logic [2:0]  shift;
  logic        load_average_held;
  logic        load_peak_held;
  logic [2:0]  shift_held;
  logic [31:0] base;
  logic        saturated;
  logic        high_average_half;  // copies of the odd position bit, for fanout
  logic        high_peak_half;
  logic [32:0] raw_difference;
  logic [32:0] difference;
  logic        raw_greater;
  logic [31:0] peak_value;

  assign first_bin = (power_position == 8'd0);
  assign saturated = (power_sum[35:32] != 4'd0);
  assign power_value = saturated ? 32'hffff_ffff : power_sum[31:0];
  assign old_average_bin = high_average_half ? old_average[63:32] : old_average[31:0];
  assign old_peak_bin = high_peak_half ? old_peak[63:32] : old_peak[31:0];
  assign load_average = first_bin ? record_load_average[record_update] : load_average_held;
  assign load_peak = first_bin ? record_load_peak[record_update] : load_peak_held;
  assign shift = load_average ? 3'd0 : (first_bin ? record_shift[record_update] : shift_held);
  assign base = load_average ? 32'd0 : old_average_bin;

  // The half select of the old word is the late input of the subtraction,
  // so saturation acts on the other operand and the load flag after the sum.
  sca_fft_adder #(.WIDTH(33)) u_difference (
    .a     ({1'b0, power_value}),
    .b     (~{1'b0, old_average_bin}),
    .carry (1'b1),
    .sum   (raw_difference)
  );

  assign raw_greater = power_sum[31:0] > old_peak_bin;
  assign difference = load_average ? {1'b0, power_value} : raw_difference;

  assign peak_value = (saturated | load_peak | raw_greater) ? power_value : old_peak_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_position <= '0;
      record_update <= '0;
      high_average_half <= 1'b0;
      high_peak_half <= 1'b0;
    end else if (power_valid) begin
      power_position <= power_position + 8'd1;
      high_average_half <= ~high_average_half;
      high_peak_half <= ~high_peak_half;
      if (first_bin) begin
        record_update <= record_update + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid & first_bin) begin
      load_average_held <= record_load_average[record_update];
      load_peak_held <= record_load_peak[record_update];
      shift_held <= record_shift[record_update];
    end
  end

  logic        step_valid;
  logic        step_odd;
  logic        step_last;
  logic [6:0]  step_address;
  logic [31:0] step_base;
  logic [32:0] step_difference;
  logic [2:0]  step_shift;
  logic [31:0] step_peak;
  logic        step_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= power_valid;
    end
  end

  sca_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (power_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_odd <= power_position[0];
    step_last <= (power_position == 8'd255);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      step_address[bit_index] <= power_position[7 - bit_index];
    end
    step_base <= base;
    step_difference <= difference;
    step_shift <= shift;
    step_peak <= peak_value;
  end

  // AVERAGE
  logic [31:0] scaled;
  logic [31:0] average_value;
  logic        low_clk;
  logic        high_clk;

  assign scaled = 32'($signed(step_difference) >>> step_shift);
  sca_fft_adder #(.WIDTH(32)) u_average_sum (
    .a     (step_base),
    .b     (scaled),
    .carry (1'b0),
    .sum   (average_value)
  );

  sca_clock_gate u_low_gate (
    .clk         (clk),
    .enable      ((step_valid & ~step_odd) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  sca_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((step_valid & step_odd) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_average <= average_value;
    low_peak <= step_peak;
  end

  always_ff @(posedge high_clk) begin
    high_average <= average_value;
    high_peak <= step_peak;
    write_address <= step_address;
    write_last <= step_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= step_valid & step_odd;
    end
  end

  // COMPLETION
  // A frame is complete when its last word is in both memories.
  logic frame_done;

  assign frame_done = write_enable & write_last;

  // SNAPSHOT AHEAD OF THE FRAME COUNT
  // A frame writes its words in bit-reversed order, so the snapshot can read a
  // word that holds a frame frame_count does not include yet. The trailer
  // then counts that frame too, instead of waiting for its last word.
  logic [6:0] snapshot_order;
  logic [6:0] write_order;
  logic       frame_writing;
  logic       frame_open;
  logic       snapshot_newer;

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      snapshot_order[bit_index] = snapshot_address[6 - bit_index];
      write_order[bit_index] = write_address[6 - bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_writing <= 1'b0;
    end else if (write_enable) begin
      frame_writing <= ~write_last;
    end
  end

  assign frame_open = write_enable | frame_writing;
  assign snapshot_newer = frame_open & (snapshot_order <= write_order);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ahead <= 1'b0;
    end else if (frame_done) begin
      snapshot_ahead <= 1'b0;
    end else if (snapshot_grant & snapshot_newer) begin
      snapshot_ahead <= 1'b1;
    end
  end

  assign snapshot_frames = (&frame_count) ? frame_count : frame_count + 32'(snapshot_ahead);
  assign snapshot_time = snapshot_ahead ? record_time[record_done] : frame_time_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_done <= '0;
      frame_count <= '0;
      frame_time_done <= '0;
    end else begin
      if (frame_start) begin
        record_write <= record_write + 2'd1;
      end
      if (frame_done) begin
        record_done <= record_done + 2'd1;
        frame_time_done <= record_time[record_done];
        if (frame_count != 32'hffff_ffff) begin
          frame_count <= frame_count + 32'd1;
        end
      end
    end
  end

endmodule

// Snapshot sender that reads the average or peak memory live into a type 2 or 3 packet.
module sca_spectrum_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        snapshot_average,
  input  logic        snapshot_peak,
  input  logic [31:0] frame_count,
  input  logic [31:0] frame_time_done,
  input  logic [31:0] snapshot_frames,
  input  logic [31:0] snapshot_time,
  output logic        read_request,
  output logic        read_peak,
  output logic [6:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] average_read_data,
  input  logic [63:0] peak_read_data,
  output logic        packet_valid,
  input  logic        packet_ready,
  output logic [63:0] packet_data,
  output logic        packet_last,
  output logic [3:0]  packet_type
);

  // COMMANDS
  // A command for a type that waits, or whose trailer is not yet in the
  // readback, is merged.
  logic sending;
  logic average_wait;
  logic peak_wait;
  logic start;
  logic average_busy;
  logic peak_busy;

  assign start = ~sending & ~packet_valid & (average_wait | peak_wait);
  assign average_busy = (sending | packet_valid) & ~read_peak;
  assign peak_busy = (sending | packet_valid) & read_peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_wait <= 1'b0;
      peak_wait <= 1'b0;
      read_peak <= 1'b0;
    end else begin
      if (average_wait) begin
        average_wait <= ~start;
      end else begin
        average_wait <= snapshot_average & ~average_busy;
      end
      if (peak_wait) begin
        peak_wait <= ~(start & ~average_wait);
      end else begin
        peak_wait <= snapshot_peak & ~peak_busy;
      end
      if (start) begin
        read_peak <= ~average_wait;
      end
    end
  end

  // READS
  // A read is issued only when the word register will be free as the data
  // arrives, so packet_data never has to wait on the memory.
  logic       reads_done;
  logic       fetch;
  logic       held_valid;
  logic       packet_free;
  logic       held_move;
  logic       issue;
  logic       trailer_load;
  logic       trailer_pending;

  assign packet_free = ~packet_valid | packet_ready;
  assign held_move = held_valid & packet_free;
  assign read_request = sending & ~reads_done & ~fetch & (~held_valid | held_move);
  assign issue = read_request & read_grant;
  assign trailer_load = trailer_pending & reads_done & ~fetch & ~held_valid & packet_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      reads_done <= 1'b0;
      read_address <= '0;
      fetch <= 1'b0;
      held_valid <= 1'b0;
      trailer_pending <= 1'b0;
    end else begin
      if (start) begin
        sending <= 1'b1;
        reads_done <= 1'b0;
        read_address <= '0;
        trailer_pending <= 1'b1;
      end else if (trailer_load) begin
        sending <= 1'b0;
        trailer_pending <= 1'b0;
      end
      if (issue) begin
        read_address <= read_address + 7'd1;
        reads_done <= (read_address == 7'd127);
      end
      fetch <= issue;
      held_valid <= fetch | (held_valid & ~held_move);
    end
  end

  // WORDS
  logic [63:0] held;
  logic [63:0] trailer;
  logic        held_clk;
  logic        trailer_clk;
  logic        header_load;

  assign header_load = issue & (read_address == 7'd0);

  sca_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (fetch | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= read_peak ? peak_read_data : average_read_data;
  end

  // TRAILER
  sca_clock_gate u_trailer_gate (
    .clk         (clk),
    .enable      ((issue & (read_address == 7'd127)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (trailer_clk)
  );

  always_ff @(posedge trailer_clk) begin
    trailer <= {snapshot_time, snapshot_frames};
  end

  // PACKET
  logic packet_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_last <= 1'b0;
    end else if (packet_free) begin
      packet_valid <= header_load | held_valid | trailer_load;
      packet_last <= trailer_load;
    end
  end

  sca_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      ((packet_free & (header_load | held_valid | trailer_load)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (header_load) begin
      packet_data <= {frame_time_done, frame_count};
    end else if (held_valid) begin
      packet_data <= held;
    end else begin
      packet_data <= trailer;
    end
  end

  assign packet_type = {2'b00, 1'b1, read_peak};

endmodule

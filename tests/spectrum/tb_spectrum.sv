// Unit testbench of sca_spectrum against the expected bins of model/spectrum.py.
`timescale 1ns / 1ps

module tb_spectrum;

  localparam int FRAMES_MAX = 256;
  localparam int BINS = 256;
  localparam int LATENCY_MAX = 277;  // last sample to last memory write (Spectrum arithmetic, Latency)
  localparam int PAUSE = 400;
  localparam int WORD_WAIT_MAX = 3;  // ready cycles without a word inside a snapshot (Spectrum arithmetic, Snapshots)

  // CASE FILES
  reg [31:0] samples  [0:FRAMES_MAX*BINS-1];
  reg [31:0] average  [0:FRAMES_MAX*BINS-1];
  reg [31:0] peak     [0:FRAMES_MAX*BINS-1];
  reg [31:0] controls [0:FRAMES_MAX+2];
  reg [1023:0] folder;
  integer frames;
  integer gap_percent;
  integer ready_percent;
  integer seed;

  // DUT
  reg         clk;
  reg         rst_n;
  reg         feed_valid;
  reg  [31:0] feed_sample;
  reg         feed_frame_start;
  reg  [31:0] feed_frame_time;
  reg         spectrum_enable;
  reg  [2:0]  average_shift;
  reg         snapshot_average;
  reg         snapshot_peak;
  reg         clear_peak;
  wire [31:0] frame_count;
  wire        packet_valid;
  reg         packet_ready;
  wire [63:0] packet_data;
  wire        packet_last;
  wire [3:0]  packet_type;

  sca_spectrum dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .feed_valid       (feed_valid),
    .feed_sample      (feed_sample),
    .feed_frame_start (feed_frame_start),
    .feed_frame_time  (feed_frame_time),
    .spectrum_enable  (spectrum_enable),
    .average_shift    (average_shift),
    .snapshot_average (snapshot_average),
    .snapshot_peak    (snapshot_peak),
    .clear_peak       (clear_peak),
    .frame_count      (frame_count),
    .packet_valid     (packet_valid),
    .packet_ready     (packet_ready),
    .packet_data      (packet_data),
    .packet_last      (packet_last),
    .packet_type      (packet_type)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  integer errors;
  integer checks;
  integer cycle;

  task automatic fail(input [1023:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("ERROR at %0t: %0s", $time, message);
    end
  endtask

  function automatic [31:0] frame_time(input integer index);
    frame_time = 32'h1000_0000 + index * 32'd1111;
  endfunction

  // MEMORY WRITES
  // Every word written is compared with the model, and the frames folded
  // into each word are counted for the live-read check of the snapshots.
  integer completed;
  integer average_writes [0:127];
  integer peak_writes [0:127];
  integer word;
  reg [31:0] expect_low;
  reg [31:0] expect_high;

  // LATENCY
  integer first_sample_cycle [0:FRAMES_MAX-1];
  integer last_sample_cycle [0:FRAMES_MAX-1];
  integer latency_min;
  integer latency_max;

  // SNAPSHOT READS
  integer read_frames [0:127];
  reg     read_is_peak;
  integer header_frames;
  integer trailer_frames;
  integer spanning_words;
  integer writing_trailers;
  integer read_word;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_update.snapshot_grant) begin
        word = dut.u_snapshot.read_address;
        read_is_peak = dut.u_snapshot.read_peak;
        read_frames[word] = read_is_peak ? peak_writes[word] : average_writes[word];
        if (word == 0) header_frames = completed;
        if (read_frames[word] > completed + 1) fail("snapshot read a word of a frame beyond the one in writing");

        // The trailer also counts a frame in writing that a payload word holds
        if (word == 127) begin
          trailer_frames = completed;
          for (read_word = 0; read_word < 128; read_word = read_word + 1) begin
            if (read_frames[read_word] > trailer_frames) trailer_frames = read_frames[read_word];
          end
          if (trailer_frames > completed) writing_trailers = writing_trailers + 1;
        end
      end
      if (dut.u_update.write_enable) begin
        word = dut.u_update.write_address;
        if (completed >= frames) begin
          fail("memory write after the last frame");
        end else begin
          expect_low = average[completed * BINS + word];
          expect_high = average[completed * BINS + word + 128];
          checks = checks + 1;
          if ({dut.u_update.high_average, dut.u_update.low_average} !== {expect_high, expect_low}) begin
            $display("  frame %0d word %0d average %h expected %h", completed, word,
                     {dut.u_update.high_average, dut.u_update.low_average}, {expect_high, expect_low});
            fail("average word differs from the model");
          end
          expect_low = peak[completed * BINS + word];
          expect_high = peak[completed * BINS + word + 128];
          if ({dut.u_update.high_peak, dut.u_update.low_peak} !== {expect_high, expect_low}) begin
            $display("  frame %0d word %0d peak %h expected %h", completed, word,
                     {dut.u_update.high_peak, dut.u_update.low_peak}, {expect_high, expect_low});
            fail("peak word differs from the model");
          end
        end
        average_writes[word] = average_writes[word] + 1;
        peak_writes[word] = peak_writes[word] + 1;
        if (dut.u_update.write_last) begin
          if (cycle - last_sample_cycle[completed] < latency_min) latency_min = cycle - last_sample_cycle[completed];
          if (cycle - last_sample_cycle[completed] > latency_max) latency_max = cycle - last_sample_cycle[completed];
          if (cycle - last_sample_cycle[completed] > LATENCY_MAX) begin
            $display("  frame %0d written %0d cycles after its last sample", completed,
                     cycle - last_sample_cycle[completed]);
            fail("frame written later than the latency allows");
          end
          completed = completed + 1;
        end
      end
    end
  end

  // PACKETS
  integer position;
  integer packets_average;
  integer packets_peak;
  integer last_request_average;
  integer last_request_peak;
  integer last_done_average;
  integer last_done_peak;
  reg [63:0] held_data;
  reg        held_last;
  reg [3:0]  held_type;
  reg        held_valid;
  reg [31:0] expect_frames;
  reg [63:0] expect_word;
  reg        packet_is_peak;
  integer    word_wait;
  integer    word_wait_max;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid && (packet_data !== held_data || packet_last !== held_last
                         || packet_type !== held_type || packet_valid !== 1'b1)) begin
        fail("packet changed while valid and not ready");
      end
      held_valid = packet_valid & ~packet_ready;
      held_data = packet_data;
      held_last = packet_last;
      held_type = packet_type;

      // No word of a started snapshot may wait while the output could take it
      if (position > 0 && packet_ready && !packet_valid) begin
        word_wait = word_wait + 1;
        if (word_wait > word_wait_max) word_wait_max = word_wait;
        if (word_wait == WORD_WAIT_MAX + 1) begin
          $display("  snapshot packet word %0d (header 0) not offered for %0d cycles with packet_ready high",
                   position, word_wait);
          fail("snapshot word waits");
        end
      end
      if (packet_valid && packet_ready) word_wait = 0;

      if (packet_valid && packet_ready) begin
        checks = checks + 1;
        if (position == 0) packet_is_peak = (packet_type == 4'd3);
        if (packet_type !== (packet_is_peak ? 4'd3 : 4'd2)) fail("packet type is not 2 or 3 or changed");
        if (packet_last !== (position == 129)) fail("packet_last not on the trailer alone");
        if (position == 0 || position == 129) begin
          expect_frames = (position == 0) ? header_frames : trailer_frames;
          expect_word = {expect_frames == 0 ? 32'd0 : frame_time(expect_frames - 1), expect_frames};
          if (packet_data !== expect_word) begin
            $display("  %s word %0d is %h, expected %h", position == 0 ? "header" : "trailer",
                     position, packet_data, expect_word);
            fail("snapshot header or trailer differs");
          end
        end else begin
          word = position - 1;
          if (read_frames[word] == 0) begin
            fail("snapshot read a word before any frame was written");
          end else begin
            if (read_frames[word] < header_frames) begin
              fail("snapshot word older than its header");
            end
            if (read_frames[word] != header_frames) spanning_words = spanning_words + 1;
            if (packet_is_peak) begin
              expect_word = {peak[(read_frames[word] - 1) * BINS + word + 128],
                             peak[(read_frames[word] - 1) * BINS + word]};
            end else begin
              expect_word = {average[(read_frames[word] - 1) * BINS + word + 128],
                             average[(read_frames[word] - 1) * BINS + word]};
            end
            if (packet_data !== expect_word) begin
              $display("  %s snapshot word %0d is %h, expected %h after frame %0d",
                       packet_is_peak ? "peak" : "average", word, packet_data, expect_word,
                       read_frames[word]);
              fail("snapshot payload differs from the model");
            end
          end
        end
        if (position == 129) begin
          for (word = 0; word < 128; word = word + 1) begin
            if (read_frames[word] > trailer_frames) fail("snapshot word holds a frame its trailer does not count");
          end
          position = 0;
          if (packet_is_peak) begin
            packets_peak = packets_peak + 1;
            last_done_peak = cycle;
          end else begin
            packets_average = packets_average + 1;
            last_done_average = cycle;
          end
        end else begin
          position = position + 1;
        end
      end
      packet_ready <= (($random(seed) & 32'h7fff_ffff) % 100) < ready_percent;
    end
  end

  // STIMULUS
  integer frame;
  integer sample;
  reg [31:0] control;
  integer timeout;
  reg average_due;
  reg peak_due;
  reg paused;

  // Requests wait for the first frame, so no snapshot reads an unwritten word
  always @(posedge clk) begin
    snapshot_average <= 1'b0;
    snapshot_peak <= 1'b0;
    if (completed > 0 && average_due) begin
      snapshot_average <= 1'b1;
      average_due = 1'b0;
      last_request_average = cycle;
    end
    if (completed > 0 && peak_due) begin
      snapshot_peak <= 1'b1;
      peak_due = 1'b0;
      last_request_peak = cycle;
    end
  end

  task automatic idle_cycles(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic wait_flushed(input integer target);
    begin
      timeout = 0;
      while (completed < target && timeout < 5000) begin
        @(posedge clk);
        timeout = timeout + 1;
      end
      if (completed < target) fail("frames did not complete without further input");
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    completed = 0;
    position = 0;
    cycle = 0;
    spanning_words = 0;
    writing_trailers = 0;
    word_wait = 0;
    word_wait_max = 0;
    packets_average = 0;
    packets_peak = 0;
    last_request_average = -1;
    last_request_peak = -1;
    last_done_average = -1;
    last_done_peak = -1;
    header_frames = 0;
    trailer_frames = 0;
    average_due = 1'b0;
    peak_due = 1'b0;
    latency_min = 1 << 30;
    latency_max = 0;
    for (word = 0; word < 128; word = word + 1) begin
      average_writes[word] = 0;
      peak_writes[word] = 0;
      read_frames[word] = 0;
    end
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL: no +case=<folder>");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/average.hex"}, average);
    $readmemh({folder, "/peak.hex"}, peak);
    $readmemh({folder, "/controls.hex"}, controls);
    frames = controls[0];
    gap_percent = controls[1];
    ready_percent = controls[2];
    if (frames < 1 || frames > FRAMES_MAX || ^samples[frames * BINS - 1] === 1'bx
        || ^average[frames * BINS - 1] === 1'bx || ^peak[frames * BINS - 1] === 1'bx) begin
      $display("FAIL: case files in %0s missing or short", folder);
      $finish;
    end

    rst_n = 1'b0;
    feed_valid = 1'b0;
    feed_sample = 32'd0;
    feed_frame_start = 1'b0;
    feed_frame_time = 32'd0;
    spectrum_enable = 1'b0;
    average_shift = 3'd0;
    clear_peak = 1'b0;
    packet_ready = 1'b0;
    idle_cycles(70);
    rst_n <= 1'b1;
    idle_cycles(5);
    spectrum_enable <= 1'b1;
    idle_cycles(3);

    for (frame = 0; frame < frames; frame = frame + 1) begin
      control = controls[frame + 3];
      if (control[7]) begin
        wait_flushed(frame);
        idle_cycles(20);
      end
      if (control[4]) begin
        spectrum_enable <= 1'b0;
        idle_cycles(30);
        spectrum_enable <= 1'b1;
        idle_cycles(2);
      end
      average_shift <= control[2:0];
      if (control[3]) begin
        clear_peak <= 1'b1;
        @(posedge clk);
        clear_peak <= 1'b0;
      end
      sample = 0;
      paused = 1'b0;
      while (sample < BINS) begin
        if (control[5] && sample == control[23:16]) average_due = 1'b1;
        if (control[6] && sample == control[31:24]) peak_due = 1'b1;
        // The frames before must be written while the feed pauses
        if (control[15:8] != 0 && sample == control[15:8] && !paused) begin
          paused = 1'b1;
          feed_valid <= 1'b0;
          feed_frame_start <= 1'b0;
          idle_cycles(PAUSE);
          if (completed < frame) fail("a frame stayed in the FFT while the feed paused");
        end
        if ((($random(seed) & 32'h7fff_ffff) % 100) < gap_percent) begin
          feed_valid <= 1'b0;
          feed_frame_start <= 1'b0;
        end else begin
          feed_valid <= 1'b1;
          feed_sample <= samples[frame * BINS + sample];
          feed_frame_start <= (sample == 0);
          if (sample == 0) first_sample_cycle[frame] = cycle;
          if (sample == BINS - 1) last_sample_cycle[frame] = cycle;
          feed_frame_time <= (sample == 0) ? frame_time(frame) : 32'hdead_beef;
          sample = sample + 1;
        end
        @(posedge clk);
      end
      feed_valid <= 1'b0;
      feed_frame_start <= 1'b0;
    end

    // Final snapshots of both memories once every frame is in
    wait_flushed(frames);
    idle_cycles(5);
    average_due = 1'b1;
    peak_due = 1'b1;
    idle_cycles(2);
    timeout = 0;
    while ((last_done_average <= last_request_average || last_done_peak <= last_request_peak)
           && timeout < 20000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    if (last_done_average <= last_request_average) fail("an average snapshot request was lost");
    if (last_done_peak <= last_request_peak) fail("a peak snapshot request was lost");
    idle_cycles(10);
    if (frame_count !== completed) fail("frame_count differs from the frames written");
    if (completed != frames) fail("not every frame was written");
    if (position != 0) fail("a packet was left unfinished");

    $display("%0s: %0d frames, %0d checks, %0d average and %0d peak snapshots, %0d snapshot words read after a later frame",
             folder, completed, checks, packets_average, packets_peak, spanning_words);
    $display("cycles from the last sample of a frame to its last memory write: %0d to %0d",
             latency_min, latency_max);
    $display("%0d trailers count a frame in writing, snapshot words waited up to %0d cycles with packet_ready high",
             writing_trailers, word_wait_max);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule

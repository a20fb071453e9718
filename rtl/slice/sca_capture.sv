// Capture: ring writer, banks, spectrum feed and the capture-window reader.
module sca_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic [10:0] sample_count,
  input  logic [31:0] sync_index,
  input  logic        spectrum_enable,
  input  logic [11:1] capture_words,
  input  logic        open_valid,
  input  logic [12:0] window_first,
  input  logic [31:0] window_time,
  input  logic [13:0] window_sid,
  input  logic [3:0]  window_iuc,
  input  logic [2:0]  window_entry,
  input  logic [10:0] window_length,
  input  logic [31:0] dropped_grants,
  output logic        window_busy,
  output logic        overrun_event,
  output logic        feed_valid,
  output logic [31:0] feed_sample,
  output logic        feed_frame_start,
  output logic [31:0] feed_frame_time,
  output logic        packet_valid,
  input  logic        packet_ready,
  output logic [63:0] packet_data,
  output logic        packet_last
);

  // WRITER
  logic        write_valid;
  logic [9:0]  write_word;
  logic [63:0] write_data;
  logic [30:0] stored_words;
  logic        pack_held;
  logic [31:0] pack_data;

  sca_capture_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_count (sample_count),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_data   (write_data),
    .stored_words (stored_words),
    .pack_held    (pack_held),
    .pack_data    (pack_data)
  );

  // BANKS
  logic [3:0]       feed_read;
  logic [7:0]       feed_address;
  logic [3:0]       window_read;
  logic [3:0][7:0]  window_address;
  logic [3:0][63:0] bank_data;

  sca_capture_banks u_banks (
    .clk            (clk),
    .test_mode      (test_mode),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_data     (write_data),
    .feed_read      (feed_read),
    .feed_address   (feed_address),
    .window_read    (window_read),
    .window_address (window_address),
    .bank_data      (bank_data)
  );

  // SPECTRUM FEED
  sca_capture_feed u_feed (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .spectrum_enable  (spectrum_enable),
    .write_valid      (write_valid),
    .stored_words     (stored_words),
    .sync_index       (sync_index),
    .read_bank        (feed_read),
    .read_address     (feed_address),
    .bank_data        (bank_data),
    .feed_valid       (feed_valid),
    .feed_sample      (feed_sample),
    .feed_frame_start (feed_frame_start),
    .feed_frame_time  (feed_frame_time)
  );

  // WINDOW READER
  logic [11:0] ring_words;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_take;
  logic        tail_valid;
  logic        tail_take;
  logic        finished;
  logic        overrun;
  logic        close;

  sca_capture_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .open         (open_valid),
    .open_word    (window_first[12:1]),
    .open_words   (ring_words),
    .close        (close),
    .write_valid  (write_valid),
    .write_bank   (write_word[1:0]),
    .stored_words (stored_words[11:0]),
    .pack_held    (pack_held),
    .feed_read    (feed_read),
    .read_bank    (window_read),
    .read_address (window_address),
    .bank_data    (bank_data),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .tail_valid   (tail_valid),
    .tail_take    (tail_take),
    .finished     (finished),
    .overrun      (overrun)
  );

  // WINDOW PACKET
  sca_capture_packet u_packet (
    .clk            (clk),
    .rst_n          (rst_n),
    .open_valid     (open_valid),
    .window_odd     (window_first[0]),
    .window_time    (window_time),
    .window_sid     (window_sid),
    .window_iuc     (window_iuc),
    .window_entry   (window_entry),
    .window_length  (window_length),
    .capture_words  (capture_words),
    .dropped_grants (dropped_grants),
    .ring_words     (ring_words),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .tail_valid     (tail_valid),
    .tail_data      (pack_data),
    .tail_take      (tail_take),
    .finished       (finished),
    .overrun        (overrun),
    .close          (close),
    .window_busy    (window_busy),
    .overrun_event  (overrun_event),
    .packet_valid   (packet_valid),
    .packet_ready   (packet_ready),
    .packet_data    (packet_data),
    .packet_last    (packet_last)
  );

endmodule

// Spectrum unit with the windowed 256-point FFT of every frame, bin power, average, peak and snapshots.
module sca_spectrum (
  input  logic        clk,
  input  logic        rst_n,            // synchronous, active low
  input  logic        scan_en,          // clock-gate test enable
  input  logic        test_mode,        // holds SRAM enables low
  input  logic        feed_valid,       // one sample from the ring
  input  logic [31:0] feed_sample,
  input  logic        feed_frame_start, // with the first sample of each frame
  input  logic [31:0] feed_frame_time,  // MAP time of that sample, valid with feed_frame_start
  input  logic        spectrum_enable,
  input  logic [2:0]  average_shift,
  input  logic        snapshot_average, // one-cycle command pulses
  input  logic        snapshot_peak,
  input  logic        clear_peak,
  output logic [31:0] frame_count,
  output logic        packet_valid,
  input  logic        packet_ready,
  output logic [63:0] packet_data,
  output logic        packet_last,
  output logic [3:0]  packet_type
);

  // FRAME FLAGS
  // The first frame to start after spectrum_enable rises loads the average,
  // the first after clear_peak loads the peak. Reset counts as both.
  logic enable_previous;
  logic load_average_pending;
  logic load_peak_pending;
  logic frame_start;
  logic frame_load_average;
  logic frame_load_peak;

  assign frame_start = feed_valid & feed_frame_start;
  assign frame_load_average = load_average_pending | (spectrum_enable & ~enable_previous);
  assign frame_load_peak = load_peak_pending | clear_peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      load_average_pending <= 1'b1;
      load_peak_pending <= 1'b1;
    end else begin
      enable_previous <= spectrum_enable;
      load_average_pending <= frame_load_average & ~frame_start;
      load_peak_pending <= frame_load_peak & ~frame_start;
    end
  end

  // WINDOW
  logic        window_valid;
  logic [14:0] window_real;
  logic [14:0] window_imag;

  sca_spectrum_window u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (feed_valid),
    .in_sample (feed_sample),
    .out_valid (window_valid),
    .out_real  (window_real),
    .out_imag  (window_imag)
  );

  // FFT
  // Four groups of two stages, with a twiddle multiplier after each of the first three
  logic        stage1_valid;
  logic [15:0] stage1_real;
  logic [15:0] stage1_imag;
  logic        stage2_valid;
  logic [16:0] stage2_real;
  logic [16:0] stage2_imag;
  logic        twiddle1_valid;
  logic [17:0] twiddle1_real;
  logic [17:0] twiddle1_imag;
  logic        stage3_valid;
  logic [18:0] stage3_real;
  logic [18:0] stage3_imag;
  logic        stage4_valid;
  logic [19:0] stage4_real;
  logic [19:0] stage4_imag;
  logic        twiddle2_valid;
  logic [19:0] twiddle2_real;
  logic [19:0] twiddle2_imag;
  logic        stage5_valid;
  logic [20:0] stage5_real;
  logic [20:0] stage5_imag;
  logic        stage6_valid;
  logic [21:0] stage6_real;
  logic [21:0] stage6_imag;
  logic        twiddle3_valid;
  logic [21:0] twiddle3_real;
  logic [21:0] twiddle3_imag;
  logic        stage7_valid;
  logic [22:0] stage7_real;
  logic [22:0] stage7_imag;
  logic        stage8_valid;
  logic [23:0] stage8_real;
  logic [23:0] stage8_imag;

  sca_fft_stage #(
    .WIDTH   (15),
    .DELAY   (128),
    .ROTATE  (1'b0),
    .STORAGE (1)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .in_valid  (window_valid),
    .in_real   (window_real),
    .in_imag   (window_imag),
    .out_valid (stage1_valid),
    .out_real  (stage1_real),
    .out_imag  (stage1_imag)
  );

  sca_fft_stage #(
    .WIDTH   (16),
    .DELAY   (64),
    .ROTATE  (1'b1),
    .STORAGE (2)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .in_valid  (stage1_valid),
    .in_real   (stage1_real),
    .in_imag   (stage1_imag),
    .out_valid (stage2_valid),
    .out_real  (stage2_real),
    .out_imag  (stage2_imag)
  );

  sca_fft_twiddle #(
    .BLOCK     (256),
    .WIDTH     (17),
    .OUT_WIDTH (18)
  ) u_twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage2_valid),
    .in_real   (stage2_real),
    .in_imag   (stage2_imag),
    .out_valid (twiddle1_valid),
    .out_real  (twiddle1_real),
    .out_imag  (twiddle1_imag)
  );

  sca_fft_stage #(
    .WIDTH  (18),
    .DELAY  (32),
    .ROTATE (1'b0)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .in_valid  (twiddle1_valid),
    .in_real   (twiddle1_real),
    .in_imag   (twiddle1_imag),
    .out_valid (stage3_valid),
    .out_real  (stage3_real),
    .out_imag  (stage3_imag)
  );

  sca_fft_stage #(
    .WIDTH  (19),
    .DELAY  (16),
    .ROTATE (1'b1)
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .in_valid  (stage3_valid),
    .in_real   (stage3_real),
    .in_imag   (stage3_imag),
    .out_valid (stage4_valid),
    .out_real  (stage4_real),
    .out_imag  (stage4_imag)
  );

  // The rotation by W_64 does not grow the 20-bit words
  sca_fft_twiddle #(
    .BLOCK     (64),
    .WIDTH     (20),
    .OUT_WIDTH (20)
  ) u_twiddle2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage4_valid),
    .in_real   (stage4_real),
    .in_imag   (stage4_imag),
    .out_valid (twiddle2_valid),
    .out_real  (twiddle2_real),
    .out_imag  (twiddle2_imag)
  );

  sca_fft_stage #(
    .WIDTH  (20),
    .DELAY  (8),
    .ROTATE (1'b0)
  ) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .in_valid  (twiddle2_valid),
    .in_real   (twiddle2_real),
    .in_imag   (twiddle2_imag),
    .out_valid (stage5_valid),
    .out_real  (stage5_real),
    .out_imag  (stage5_imag)
  );

  sca_fft_stage #(
    .WIDTH  (21),
    .DELAY  (4),
    .ROTATE (1'b1)
  ) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .in_valid  (stage5_valid),
    .in_real   (stage5_real),
    .in_imag   (stage5_imag),
    .out_valid (stage6_valid),
    .out_real  (stage6_real),
    .out_imag  (stage6_imag)
  );

  sca_fft_twiddle #(
    .BLOCK     (16),
    .WIDTH     (22),
    .OUT_WIDTH (22)
  ) u_twiddle3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage6_valid),
    .in_real   (stage6_real),
    .in_imag   (stage6_imag),
    .out_valid (twiddle3_valid),
    .out_real  (twiddle3_real),
    .out_imag  (twiddle3_imag)
  );

  sca_fft_stage #(
    .WIDTH  (22),
    .DELAY  (2),
    .ROTATE (1'b0)
  ) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .in_valid  (twiddle3_valid),
    .in_real   (twiddle3_real),
    .in_imag   (twiddle3_imag),
    .out_valid (stage7_valid),
    .out_real  (stage7_real),
    .out_imag  (stage7_imag)
  );

  sca_fft_stage #(
    .WIDTH  (23),
    .DELAY  (1),
    .ROTATE (1'b1)
  ) u_stage8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .in_valid  (stage7_valid),
    .in_real   (stage7_real),
    .in_imag   (stage7_imag),
    .out_valid (stage8_valid),
    .out_real  (stage8_real),
    .out_imag  (stage8_imag)
  );

  // UPDATE
  logic        snapshot_request;
  logic        snapshot_peak_read;
  logic [6:0]  snapshot_address;
  logic        snapshot_grant;
  logic [63:0] average_read_data;
  logic [63:0] peak_read_data;
  logic [31:0] frame_time_done;
  logic [31:0] snapshot_frames;
  logic [31:0] snapshot_time;

  sca_spectrum_update u_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .frame_start        (frame_start),
    .frame_time         (feed_frame_time),
    .frame_load_average (frame_load_average),
    .frame_load_peak    (frame_load_peak),
    .frame_shift        (average_shift),
    .bin_valid          (stage8_valid),
    .bin_real           (stage8_real),
    .bin_imag           (stage8_imag),
    .snapshot_request   (snapshot_request),
    .snapshot_peak      (snapshot_peak_read),
    .snapshot_address   (snapshot_address),
    .snapshot_grant     (snapshot_grant),
    .snapshot_frames    (snapshot_frames),
    .snapshot_time      (snapshot_time),
    .average_read_data  (average_read_data),
    .peak_read_data     (peak_read_data),
    .frame_count        (frame_count),
    .frame_time_done    (frame_time_done)
  );

  // SNAPSHOT
  sca_spectrum_snapshot u_snapshot (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .snapshot_average  (snapshot_average),
    .snapshot_peak     (snapshot_peak),
    .frame_count       (frame_count),
    .frame_time_done   (frame_time_done),
    .snapshot_frames   (snapshot_frames),
    .snapshot_time     (snapshot_time),
    .read_request      (snapshot_request),
    .read_peak         (snapshot_peak_read),
    .read_address      (snapshot_address),
    .read_grant        (snapshot_grant),
    .average_read_data (average_read_data),
    .peak_read_data    (peak_read_data),
    .packet_valid      (packet_valid),
    .packet_ready      (packet_ready),
    .packet_data       (packet_data),
    .packet_last       (packet_last),
    .packet_type       (packet_type)
  );

endmodule

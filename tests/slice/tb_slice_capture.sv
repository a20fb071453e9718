// Slice testbench for capture, trigger and readback, driven by a vector file.
`timescale 1ns/10ps
module tb_slice_capture;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic        rst_n;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        grant_valid;
  logic [63:0] grant_data;
  logic        grant_sync;
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rb_valid;
  logic        rb_ready;
  logic [63:0] rb_data;
  logic        rb_last;
  logic [3:0]  rb_user;
  logic [3:0]  scan_out;

  sca_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .sym_valid   (1'b0),
    .sym_data    (32'd0),
    .sym_sid     (14'd0),
    .sym_first   (1'b0),
    .sym_last    (1'b0),
    .sym_order   (4'd0),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_sync  (grant_sync),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .rb_data     (rb_data),
    .rb_last     (rb_last),
    .rb_user     (rb_user),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // VECTORS
  localparam int MAX_EVENTS = 8192;

  integer     event_count;
  integer     event_cycle [MAX_EVENTS];
  reg [127:0] event_kind [MAX_EVENTS];
  reg [63:0]  event_a [MAX_EVENTS];
  reg [63:0]  event_b [MAX_EVENTS];
  reg [63:0]  event_c [MAX_EVENTS];
  integer     last_cycle;

  task automatic read_vectors(input string path);
    integer fd;
    integer fields;
    string line;
    integer cycle_value;
    reg [127:0] kind_value;
    reg [63:0] a_value;
    reg [63:0] b_value;
    reg [63:0] c_value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FATAL cannot open %s", path);
      $finish;
    end
    event_count = 0;
    last_cycle = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 0 && line.substr(0, 0) != "#") begin
        fields = $sscanf(line, "%d %s %h %h %h", cycle_value, kind_value, a_value, b_value, c_value);
        if (fields == 5) begin
          event_cycle[event_count] = cycle_value;
          event_kind[event_count] = kind_value;
          event_a[event_count] = a_value;
          event_b[event_count] = b_value;
          event_c[event_count] = c_value;
          event_count = event_count + 1;
          if (cycle_value > last_cycle) last_cycle = cycle_value;
        end else if (line.len() > 1) begin
          $display("FATAL unparsed vector line: %s", line);
          $finish;
        end
      end
    end
    $fclose(fd);
  endtask

  function automatic logic [31:0] sample_value(input integer number);
    return 32'(number) * 32'h9e3779b1;
  endfunction

  // RUN
  integer log_fd;
  integer cycle;
  integer next_event;
  integer sample_number;
  string  vector_path;
  string  log_path;

  initial begin
    if (!$value$plusargs("vec=%s", vector_path)) begin
      $display("FATAL no +vec");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $display("FATAL no +log");
      $finish;
    end
    read_vectors(vector_path);
    log_fd = $fopen(log_path, "w");
    rst_n = 1'b0;
    smp_valid = 1'b0;
    rb_ready = 1'b1;
    sample_number = 0;
    next_event = 0;
    for (cycle = 0; cycle <= last_cycle; cycle++) begin
      grant_valid = 1'b0;
      grant_data = 64'd0;
      grant_sync = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = 10'd0;
      reg_wdata = 32'd0;
      reg_strb = 4'd0;
      while (next_event < event_count && event_cycle[next_event] == cycle) begin
        case (event_kind[next_event])
          "rst_n": rst_n = event_a[next_event][0];
          "smp_valid": smp_valid = event_a[next_event][0];
          "rb_ready": rb_ready = event_a[next_event][0];
          "grant": begin
            grant_valid = 1'b1;
            grant_data = event_a[next_event];
          end
          "sync": grant_sync = 1'b1;
          "write": begin
            reg_req = 1'b1;
            reg_write = 1'b1;
            reg_addr = event_a[next_event][9:0];
            reg_wdata = event_b[next_event][31:0];
            reg_strb = event_c[next_event][3:0];
          end
          "read": begin
            reg_req = 1'b1;
            reg_addr = event_a[next_event][9:0];
          end
          "end": ;
          default: begin
            $display("FATAL unknown event kind at cycle %0d", cycle);
            $finish;
          end
        endcase
        next_event = next_event + 1;
      end
      smp_data = (smp_valid && rst_n) ? sample_value(sample_number) : 32'hdeadbeef;
      #0.1;
      if (rb_valid === 1'b1 && rb_ready) begin
        $fdisplay(log_fd, "rb %0d %h %0d %0d", cycle, rb_data, rb_last, rb_user);
      end else if ($isunknown(rb_valid) && rst_n) begin
        $fdisplay(log_fd, "error %0d rb_valid unknown", cycle);
      end
      if (reg_ack === 1'b1) begin
        $fdisplay(log_fd, "ack %0d %h", cycle, reg_rdata);
      end
      if (dut.u_capture.close === 1'b1) begin
        $fdisplay(log_fd, "close %0d", cycle);
      end
      if (dut.feed_valid === 1'b1) begin
        $fdisplay(log_fd, "feed %0d %h %0d %h", cycle, dut.feed_sample, dut.feed_frame_start,
                  dut.feed_frame_time);
      end
      if (smp_valid && rst_n) sample_number = sample_number + 1;
      @(posedge clk);
      @(negedge clk);
    end
    $fdisplay(log_fd, "done %0d", cycle);
    $fclose(log_fd);
    $finish;
  end

endmodule

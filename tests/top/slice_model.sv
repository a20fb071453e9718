`timescale 1ps/1ps
// Stand-in for sca_slice in the top testbenches: a register file and a readback source.
module sca_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic [13:0] sym_sid,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic [3:0]  sym_order,
  input  logic        grant_valid,
  input  logic [63:0] grant_data,
  input  logic        grant_sync,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_strb,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        rb_valid,
  input  logic        rb_ready,
  output logic [63:0] rb_data,
  output logic        rb_last,
  output logic [3:0]  rb_user,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int MAX_WORDS = 4096;

  // Set by the testbench at time zero
  int port_number = -1;
  int gap_percent = 0;
  int answer_delay = 0;             // beyond the specified 4 cycles, to hold the core busy

  // Counts that survive a reset, read by the testbench
  int requests = 0;
  int writes = 0;
  int errors = 0;
  int grants = 0;
  logic [31:0] written_data [$];

  // REGISTER FILE
  logic [31:0] registers [1024];
  int          countdown;
  logic [9:0]  read_address;

  initial begin
    reg_ack = 1'b0;
    reg_rdata = '0;
    countdown = 0;
    for (int index = 0; index < 1024; index++) begin
      registers[index] = '0;
    end
  end

  always @(posedge clk) begin
    reg_ack <= 1'b0;
    if (rst_n !== 1'b1) begin
      countdown = 0;
      for (int index = 0; index < 1024; index++) begin
        registers[index] = '0;
      end
    end else begin
      if (countdown == 1) begin
        reg_ack <= 1'b1;
        reg_rdata <= registers[read_address];
      end
      if (countdown > 0) begin
        countdown = countdown - 1;
      end
      if (reg_req === 1'b1) begin
        requests++;
        if (countdown != 0) begin
          errors++;
          $display("ERROR slice %0d: a register request while one is outstanding", port_number);
        end
        // The answer comes 2 to 4 cycles after the request
        countdown = 1 + $urandom_range(2, 0) + answer_delay;
        read_address = reg_addr;
        if (reg_write) begin
          writes++;
          written_data.push_back(reg_wdata);
          for (int lane = 0; lane < 4; lane++) begin
            if (reg_strb[lane]) begin
              registers[reg_addr][lane * 8 +: 8] = reg_wdata[lane * 8 +: 8];
            end
          end
        end
      end else if (reg_req !== 1'b0) begin
        errors++;
        $display("ERROR slice %0d: reg_req is unknown out of reset", port_number);
      end
    end
  end

  // A request is a single-cycle pulse
  logic request_before = 1'b0;
  always @(posedge clk) begin
    if (rst_n === 1'b1 && reg_req === 1'b1 && request_before === 1'b1) begin
      errors++;
      $display("ERROR slice %0d: reg_req high for two cycles", port_number);
    end
    request_before <= reg_req;
  end

  // GRANTS
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (grant_valid === 1'b1) begin
        grants++;
        if (grant_data[52:50] != port_number[2:0]) begin
          errors++;
          $display("ERROR slice %0d: grant for port %0d", port_number, grant_data[52:50]);
        end
      end
    end
  end

  // READBACK SOURCE
  logic [68:0] words [MAX_WORDS];   // last, type, data
  int          word_count = 0;
  int          next_word = 0;
  string       case_path;

  // Case file lines are {port, last, type, data} in 19 hex digits, or comments
  task automatic load_case();
    int          file;
    int          line_number;
    int          fields;
    string       line;
    logic [75:0] value;
    file = $fopen(case_path, "r");
    if (file == 0) begin
      errors++;
      $display("ERROR slice %0d: cannot open %s", port_number, case_path);
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h", value);
      if (fields != 1 || line.len() < 19 || value[71:69] != 3'd0 || word_count >= MAX_WORDS) begin
        errors++;
        $display("ERROR slice %0d: %s line %0d not read", port_number, case_path, line_number);
        continue;
      end
      if (value[75:72] == 4'(port_number)) begin
        words[word_count] = value[68:0];
        word_count++;
      end
    end
    $fclose(file);
  endtask

  initial begin
    rb_valid = 1'b0;
    rb_data = '0;
    rb_last = 1'b0;
    rb_user = '0;
    #1;
    if ($value$plusargs("stream_case=%s", case_path)) begin
      load_case();
    end
  end

  // A packet in flight at a reset is dropped, as in the slice
  function automatic int next_packet_start(int from);
    int index;
    logic [68:0] previous;
    index = from;
    while (index > 0 && index < word_count) begin
      previous = words[index - 1];
      if (previous[68]) begin
        break;
      end
      index++;
    end
    return index;
  endfunction

  always @(posedge clk) begin
    logic [68:0] word;
    if (rst_n !== 1'b1) begin
      rb_valid <= 1'b0;
      next_word = next_packet_start(next_word);
    end else begin
      if (rb_valid && rb_ready) begin
        next_word++;
      end
      if (!rb_valid || rb_ready) begin
        if (next_word < word_count && $urandom_range(99, 0) >= gap_percent) begin
          word = words[next_word];
          rb_valid <= 1'b1;
          rb_data <= word[63:0];
          rb_last <= word[68];
          rb_user <= word[67:64];
        end else begin
          rb_valid <= 1'b0;
        end
      end
    end
  end

  function automatic int writes_of(input logic [31:0] value);
    int count;
    count = 0;
    for (int index = 0; index < written_data.size(); index++) begin
      if (written_data[index] == value) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int words_left();
    return word_count - next_word;
  endfunction

  assign scan_out = '0;

endmodule

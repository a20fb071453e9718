`timescale 1ps/1ps
// Unit testbench of sca_burst: plays a case file and logs what the unit sends.
module tb_burst;

  localparam int Period = 1000;
  localparam int ResetCycles = 70;

  logic        clk;
  logic        rst_n;
  logic        symbol_valid;
  logic [31:0] symbol_data;
  logic [13:0] symbol_sid;
  logic        symbol_first;
  logic        symbol_last;
  logic [3:0]  symbol_order;
  logic        burst_enable;
  logic        clear_counters;
  logic [31:0] lost_records;
  logic [2:0]  records_waiting;
  logic        packet_valid;
  logic        packet_ready;
  logic [63:0] packet_data;
  logic        packet_last;
  logic [3:0]  packet_type;
  logic        ready_level;
  logic        hold_trailer;

  sca_burst dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .symbol_valid    (symbol_valid),
    .symbol_data     (symbol_data),
    .symbol_sid      (symbol_sid),
    .symbol_first    (symbol_first),
    .symbol_last     (symbol_last),
    .symbol_order    (symbol_order),
    .burst_enable    (burst_enable),
    .clear_counters  (clear_counters),
    .lost_records    (lost_records),
    .records_waiting (records_waiting),
    .packet_valid    (packet_valid),
    .packet_ready    (packet_ready),
    .packet_data     (packet_data),
    .packet_last     (packet_last),
    .packet_type     (packet_type)
  );

  // Ready can be held low for trailers only, so that a case can choose the
  // exact cycle in which a waiting trailer is accepted.
  assign packet_ready = ready_level & ~(hold_trailer & packet_valid & packet_last);

  initial begin
    clk = 1'b0;
    forever begin
      #(Period / 2);
      clk = ~clk;
    end
  end

  // CASE FILE
  string case_path;
  string log_path;
  int    case_file;
  int    log_file;
  int    end_cycle;
  int    cycle;
  int    errors;
  string line;
  string keyword;
  int    event_cycle;
  int    fields [0:5];
  logic  event_pending;
  logic  case_done;

  task automatic read_event();
    int found;
    event_pending = 1'b0;
    while (!event_pending && !$feof(case_file)) begin
      line = "";
      found = $fgets(line, case_file);
      if (found != 0 && line.len() > 1 && line.substr(0, 0) != "#") begin
        found = $sscanf(line, "%s %d %h %d %d %d %d", keyword, event_cycle, fields[0], fields[1], fields[2], fields[3], fields[4]);
        if (keyword == "end") begin
          end_cycle = event_cycle;
        end else if (found >= 2) begin
          event_pending = 1'b1;
        end else begin
          $fdisplay(log_file, "E 0 unparsed case line: %s", line);
          errors++;
        end
      end
    end
  endtask

  task automatic apply_event();
    if (keyword == "symbol") begin
      symbol_valid = 1'b1;
      symbol_data = fields[0];
      symbol_sid = 14'(fields[1]);
      symbol_first = fields[2][0];
      symbol_last = fields[3][0];
      symbol_order = 4'(fields[4]);
    end else if (keyword == "enable") begin
      burst_enable = fields[0][0];
    end else if (keyword == "ready") begin
      ready_level = fields[0][0];
    end else if (keyword == "hold") begin
      hold_trailer = fields[0][0];
    end else if (keyword == "clear") begin
      clear_counters = 1'b1;
    end else begin
      $fdisplay(log_file, "E %0d unknown event %s", event_cycle, keyword);
      errors++;
    end
  endtask

  // STIMULUS
  // Inputs change at the falling edge; cycle c ends with rising edge c.
  initial begin
    errors = 0;
    end_cycle = -1;
    case_done = 1'b0;
    cycle = -ResetCycles;
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("usage: +case=<file> +log=<file>");
      $finish;
    end
    log_file = $fopen(log_path, "w");
    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      $fdisplay(log_file, "E 0 cannot open %s", case_path);
      $fclose(log_file);
      $finish;
    end
    rst_n = 1'b0;
    symbol_valid = 1'b0;
    symbol_data = '0;
    symbol_sid = '0;
    symbol_first = 1'b0;
    symbol_last = 1'b0;
    symbol_order = '0;
    burst_enable = 1'b0;
    clear_counters = 1'b0;
    ready_level = 1'b0;
    hold_trailer = 1'b0;
    read_event();
    if (end_cycle < 0) begin
      // the end line comes first in every case
      read_event();
    end

    while (cycle < 0) begin
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b1;

    while (cycle < end_cycle) begin
      symbol_valid = 1'b0;
      clear_counters = 1'b0;
      while (event_pending && event_cycle == cycle) begin
        apply_event();
        read_event();
      end
      if (event_pending && event_cycle < cycle) begin
        $fdisplay(log_file, "E %0d event out of order at cycle %0d", cycle, event_cycle);
        errors++;
        read_event();
      end
      @(negedge clk);
      cycle++;
    end
    case_done = 1'b1;
    $fdisplay(log_file, "D %0d %0d", cycle, errors);
    $fclose(log_file);
    $finish;
  end

  // MONITOR
  logic        offered_before;
  logic [63:0] held_data;
  logic        held_last;
  logic [2:0]  last_waiting;
  logic [31:0] last_lost;
  int          last_symbol_cycle;

  always @(posedge clk) begin
    if (rst_n && !case_done) begin
      // Status outputs
      if ((^{packet_valid, packet_last, records_waiting, lost_records, packet_type}) === 1'bx) begin
        $fdisplay(log_file, "E %0d unknown value on a control output: %b %b %b %b %b", cycle, packet_valid, packet_last, records_waiting, lost_records, packet_type);
        errors++;
      end
      if (cycle == 0 || records_waiting !== last_waiting) begin
        $fdisplay(log_file, "R %0d %0d", cycle, records_waiting);
      end
      if (cycle == 0 || lost_records !== last_lost) begin
        $fdisplay(log_file, "L %0d %0d", cycle, lost_records);
      end
      last_waiting = records_waiting;
      last_lost = lost_records;

      // Stream rules
      if (offered_before && (!packet_valid || packet_data !== held_data || packet_last !== held_last)) begin
        $fdisplay(log_file, "E %0d word changed or withdrawn before it was accepted", cycle);
        errors++;
      end
      if (packet_valid && (packet_type !== 4'd4 || ((^{packet_data, packet_last}) === 1'bx))) begin
        $fdisplay(log_file, "E %0d bad type or unknown data on a valid word", cycle);
        errors++;
      end
      if (packet_valid && packet_last && !offered_before) begin
        $fdisplay(log_file, "O %0d", cycle);
      end
      if (packet_valid && packet_ready) begin
        $fdisplay(log_file, "W %0d %016h %0d %0d", cycle, packet_data, packet_last, packet_type);
      end
      offered_before = packet_valid & ~packet_ready;
      held_data = packet_data;
      held_last = packet_last;

      // Point memory is single port
      if (dut.u_points.point_write && dut.u_points.read_request) begin
        $fdisplay(log_file, "E %0d point write and read in one cycle", cycle);
        errors++;
      end

      // Stimulus rule: one symbol in any four cycles
      if (symbol_valid) begin
        if (cycle - last_symbol_cycle < 4) begin
          $fdisplay(log_file, "E %0d symbols closer than four cycles", cycle);
          errors++;
        end
        last_symbol_cycle = cycle;
      end
    end else begin
      offered_before = 1'b0;
      last_symbol_cycle = -100;
    end
  end

endmodule

`timescale 1ns/1ps
module verden_sca_tb;

  import sca_tb_pkg::*;

  // SAMPLE MODES
  localparam int MODE_IDLE = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_GAPS = 2;
  localparam int MODE_TABLE = 3;

  // CLOCKS
  real clk_period = 0.941;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.941;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Started off the core clock's phase so that edges of the two clocks move against each other
  initial begin
    #3.3;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // PINS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         smp_valid [PORTS];
  logic [31:0]  smp_data [PORTS];
  logic         sym_valid [PORTS];
  logic [31:0]  sym_data [PORTS];
  logic [13:0]  sym_sid [PORTS];
  logic         sym_first [PORTS];
  logic         sym_last [PORTS];
  logic [3:0]   sym_order [PORTS];
  logic [256:0] pt_in;
  logic [256:0] pt_out;
  logic         map_valid = 1'b0;
  logic         map_ready;
  logic [63:0]  map_data = '0;
  logic         map_sync = 1'b0;
  logic [15:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         axis_tvalid;
  logic         axis_tready = 1'b1;
  logic [127:0] axis_tdata;
  logic [15:0]  axis_tkeep;
  logic         axis_tlast;
  logic [2:0]   axis_tid;
  logic [3:0]   axis_tuser;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  // Values for the next cycle, put on the pins at the falling edge
  logic         next_smp_valid [PORTS];
  logic [31:0]  next_smp_data [PORTS];
  logic         next_sym_valid [PORTS];
  logic [31:0]  next_sym_data [PORTS];
  logic [13:0]  next_sym_sid [PORTS];
  logic         next_sym_first [PORTS];
  logic         next_sym_last [PORTS];
  logic [3:0]   next_sym_order [PORTS];
  logic         next_map_valid = 1'b0;
  logic [63:0]  next_map_data = '0;
  logic         next_map_sync = 1'b0;
  int           next_grant_plan = PLAN_AUTO;
  int           grant_plan = PLAN_AUTO;
  logic         next_tready = 1'b1;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      smp_valid[port] = 1'b0;
      smp_data[port] = '0;
      sym_valid[port] = 1'b0;
      sym_data[port] = '0;
      sym_sid[port] = '0;
      sym_first[port] = 1'b0;
      sym_last[port] = 1'b0;
      sym_order[port] = '0;
      next_smp_valid[port] = 1'b0;
      next_smp_data[port] = '0;
      next_sym_valid[port] = 1'b0;
      next_sym_data[port] = '0;
      next_sym_sid[port] = '0;
      next_sym_first[port] = 1'b0;
      next_sym_last[port] = 1'b0;
      next_sym_order[port] = '0;
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      smp_valid[port] = next_smp_valid[port];
      smp_data[port] = next_smp_data[port];
      sym_valid[port] = next_sym_valid[port];
      sym_data[port] = next_sym_data[port];
      sym_sid[port] = next_sym_sid[port];
      sym_first[port] = next_sym_first[port];
      sym_last[port] = next_sym_last[port];
      sym_order[port] = next_sym_order[port];
    end
    map_valid = next_map_valid;
    map_data = next_map_data;
    map_sync = next_map_sync;
    grant_plan = next_grant_plan;
    axis_tready = next_tready;
  end

  // DESIGN
  verden_sca dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp0_valid   (smp_valid[0]),
    .smp0_data    (smp_data[0]),
    .smp1_valid   (smp_valid[1]),
    .smp1_data    (smp_data[1]),
    .smp2_valid   (smp_valid[2]),
    .smp2_data    (smp_data[2]),
    .smp3_valid   (smp_valid[3]),
    .smp3_data    (smp_data[3]),
    .smp4_valid   (smp_valid[4]),
    .smp4_data    (smp_data[4]),
    .smp5_valid   (smp_valid[5]),
    .smp5_data    (smp_data[5]),
    .smp6_valid   (smp_valid[6]),
    .smp6_data    (smp_data[6]),
    .smp7_valid   (smp_valid[7]),
    .smp7_data    (smp_data[7]),
    .sym0_valid   (sym_valid[0]),
    .sym0_data    (sym_data[0]),
    .sym0_sid     (sym_sid[0]),
    .sym0_first   (sym_first[0]),
    .sym0_last    (sym_last[0]),
    .sym0_order   (sym_order[0]),
    .sym1_valid   (sym_valid[1]),
    .sym1_data    (sym_data[1]),
    .sym1_sid     (sym_sid[1]),
    .sym1_first   (sym_first[1]),
    .sym1_last    (sym_last[1]),
    .sym1_order   (sym_order[1]),
    .sym2_valid   (sym_valid[2]),
    .sym2_data    (sym_data[2]),
    .sym2_sid     (sym_sid[2]),
    .sym2_first   (sym_first[2]),
    .sym2_last    (sym_last[2]),
    .sym2_order   (sym_order[2]),
    .sym3_valid   (sym_valid[3]),
    .sym3_data    (sym_data[3]),
    .sym3_sid     (sym_sid[3]),
    .sym3_first   (sym_first[3]),
    .sym3_last    (sym_last[3]),
    .sym3_order   (sym_order[3]),
    .sym4_valid   (sym_valid[4]),
    .sym4_data    (sym_data[4]),
    .sym4_sid     (sym_sid[4]),
    .sym4_first   (sym_first[4]),
    .sym4_last    (sym_last[4]),
    .sym4_order   (sym_order[4]),
    .sym5_valid   (sym_valid[5]),
    .sym5_data    (sym_data[5]),
    .sym5_sid     (sym_sid[5]),
    .sym5_first   (sym_first[5]),
    .sym5_last    (sym_last[5]),
    .sym5_order   (sym_order[5]),
    .sym6_valid   (sym_valid[6]),
    .sym6_data    (sym_data[6]),
    .sym6_sid     (sym_sid[6]),
    .sym6_first   (sym_first[6]),
    .sym6_last    (sym_last[6]),
    .sym6_order   (sym_order[6]),
    .sym7_valid   (sym_valid[7]),
    .sym7_data    (sym_data[7]),
    .sym7_sid     (sym_sid[7]),
    .sym7_first   (sym_first[7]),
    .sym7_last    (sym_last[7]),
    .sym7_order   (sym_order[7]),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .map_data     (map_data),
    .map_sync     (map_sync),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .axis_tvalid  (axis_tvalid),
    .axis_tready  (axis_tready),
    .axis_tdata   (axis_tdata),
    .axis_tkeep   (axis_tkeep),
    .axis_tlast   (axis_tlast),
    .axis_tid     (axis_tid),
    .axis_tuser   (axis_tuser),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH UNITS
  sca_tb_apb_master u_apb (
    .pclk     (pclk),
    .presetn  (presetn),
    .paddr    (apb_paddr),
    .psel     (apb_psel),
    .penable  (apb_penable),
    .pwrite   (apb_pwrite),
    .pwdata   (apb_pwdata),
    .pstrb    (apb_pstrb),
    .prdata   (apb_prdata),
    .pready   (apb_pready),
    .pslverr  (apb_pslverr)
  );

  sca_tb_stream_monitor u_stream (
    .clk     (clk),
    .rst_n   (rst_n),
    .tvalid  (axis_tvalid),
    .tready  (axis_tready),
    .tdata   (axis_tdata),
    .tkeep   (axis_tkeep),
    .tlast   (axis_tlast),
    .tid     (axis_tid),
    .tuser   (axis_tuser)
  );

  sca_tb_passthrough u_passthrough (
    .clk     (clk),
    .pt_in   (pt_in),
    .pt_out  (pt_out)
  );

  //==========================================================================
  // MODEL OF THE PINS AND REGISTERS
  //==========================================================================

  // Toggles once the model has taken the pins of a rising edge. Tests wait on
  // this bit, because Verilator leaves a named event triggered.
  logic edge_tick = 1'b0;
  realtime edge_time = -1.0;

  // Flags shared with forked threads are module variables, because a forked
  // thread in Verilator does not see later changes to its parent's locals
  int threads_running = 0;
  bit stream_toggling = 1'b0;
  int behind_snapshot [PORTS];   // step of each port in snapshot_window

  longint edge_count = 0;
  longint tready_low_since = -1;
  longint reset_edges = 0;
  longint reset_epoch = 0;
  bit grant_taken = 1'b0;
  bit sync_taken = 1'b0;
  bit checks_on = 1'b0;

  // Time base
  longint serial [PORTS];
  longint sync_serial [PORTS];
  bit timebase [PORTS];
  longint usable_serial [PORTS];
  logic [31:0] history [PORTS][HISTORY];
  longint history_edge [PORTS][HISTORY];
  int sample_mode [PORTS];
  longint sample_limit [PORTS];  // first sample held back, -1 for none
  longint hold_index [PORTS][$];  // samples held back for a while, in order
  int hold_length [PORTS][$];     // cycles of each hold
  int hold_left [PORTS];
  int gap_percent = 35;

  // Table-driven samples, indexed by MAP time from table_origin
  localparam int TABLE_FRAMES = 16;
  localparam int STAGE_PAUSE_FRAMES = 12;
  logic [31:0] sample_table [TABLE_FRAMES * 256];
  int table_frames = 0;
  logic [31:0] table_origin = '0;

  // Register mirror
  logic [31:0] mirror_port_enable;
  logic [31:0] mirror_top_scratch;
  logic [31:0] mirror_control [PORTS];
  logic [31:0] mirror_pretrigger [PORTS];
  logic [31:0] mirror_length [PORTS];
  logic [31:0] mirror_shift [PORTS];
  logic [31:0] mirror_scratch [PORTS];
  logic [31:0] mirror_match [PORTS][8];
  logic [31:0] mirror_mask [PORTS][8];
  logic [31:0] mirror_arm [PORTS][8];

  // Counters and expectations
  longint model_grants = 0;
  longint model_drops [PORTS];
  longint model_overruns [PORTS];
  longint model_lost [PORTS];
  longint bursts_ended [PORTS];
  bit burst_open [PORTS];
  window_c expected_windows [PORTS][$];
  record_c expected_records [PORTS][$];
  int snapshot_least [PORTS][4];
  int snapshot_most [PORTS][4];
  int snapshot_seen [PORTS][4];
  snapshot_c snapshots [$];
  int packet_order [PORTS][$];

  // Figures
  longint captured_samples [PORTS];
  longint captured_span [PORTS];
  longint windows_checked = 0;
  longint records_checked = 0;
  longint snapshots_checked = 0;

  // Spectrum expectations, loaded by the spectrum test: the average shift,
  // the numbers of states and of frames, then 256 averages and 256 peaks for
  // each state and for a restart on the last frame
  logic [31:0] spectrum_file [3 + (TABLE_FRAMES + 1) * 512];
  int spectrum_frames = 0;
  int spectrum_fixed_state = -1;
  bit spectrum_checks [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      serial[port] = 0;
      sync_serial[port] = 0;
      timebase[port] = 1'b0;
      usable_serial[port] = 0;
      sample_mode[port] = MODE_FULL;
      sample_limit[port] = -1;
      hold_left[port] = 0;
      model_drops[port] = 0;
      model_overruns[port] = 0;
      model_lost[port] = 0;
      bursts_ended[port] = 0;
      burst_open[port] = 1'b0;
      captured_samples[port] = 0;
      captured_span[port] = 0;
      spectrum_checks[port] = 1'b0;
      for (int kind = 0; kind < 4; kind++) begin
        snapshot_least[port][kind] = 0;
        snapshot_most[port][kind] = 0;
        snapshot_seen[port][kind] = 0;
      end
    end
    mirror_reset();
  end

  function automatic void mirror_reset();
    mirror_port_enable = 32'h000000ff;
    mirror_top_scratch = '0;
    for (int port = 0; port < PORTS; port++) begin
      mirror_control[port] = '0;
      mirror_pretrigger[port] = '0;
      mirror_length[port] = 32'd256;
      mirror_shift[port] = '0;
      mirror_scratch[port] = '0;
      for (int entry = 0; entry < 8; entry++) begin
        mirror_match[port][entry] = '0;
        mirror_mask[port][entry] = '0;
        mirror_arm[port][entry] = '0;
      end
    end
  endfunction

  // A core reset clears every slice, so nothing in flight is expected any more
  function automatic void core_reset_model();
    mirror_reset();
    model_grants = 0;
    for (int port = 0; port < PORTS; port++) begin
      timebase[port] = 1'b0;
      usable_serial[port] = serial[port] + 64;
      model_drops[port] = 0;
      model_overruns[port] = 0;
      model_lost[port] = 0;
      bursts_ended[port] = 0;
      burst_open[port] = 1'b0;
      expected_windows[port].delete();
      expected_records[port].delete();
      for (int kind = 0; kind < 4; kind++) begin
        snapshot_least[port][kind] = 0;
        snapshot_most[port][kind] = 0;
        snapshot_seen[port][kind] = 0;
      end
    end
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe,
                                        logic [31:0] used);
    logic [31:0] mask;
    mask = strobe_mask(strobe);
    return ((old & ~mask) | (data & mask)) & used;
  endfunction

  // Writable bits of a slice register, or 0 where a write has no effect
  function automatic logic [31:0] slice_used_bits(int word);
    if (word >= MATCH && word < MATCH + 32) begin
      case ((word - MATCH) % 4)
        0: return 32'h000f3fff;
        1: return 32'h000f3fff;
        2: return 32'h00000003;
        default: return 32'h0;
      endcase
    end
    case (word)
      CONTROL: return 32'h7;
      PRETRIGGER: return 32'h7ff;
      CAPTURE_LENGTH: return 32'hfff;
      AVERAGE_SHIFT: return 32'h7;
      SLICE_SCRATCH: return 32'hffffffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] slice_reset_value(int word);
    if (word == CAPTURE_LENGTH) begin
      return 32'd256;
    end
    return 32'h0;
  endfunction

  // Expected read value of a RW register, or of a register the model counts
  function automatic logic [31:0] mirror_value(logic [15:0] address, output bit known);
    int region;
    int word;
    int port;
    int entry;
    region = int'(address[15:12]);
    word = int'(address[11:2]);
    known = 1'b1;
    if (region == 0) begin
      case (word)
        0: return ID_VALUE;
        1: return mirror_port_enable;
        2: return 32'(model_grants);
        3: return 32'(u_stream.beats_since_reset);
        4: return mirror_top_scratch;
        default: return 32'h0;
      endcase
    end
    if (region > 8) begin
      known = 1'b0;
      return 32'h0;
    end
    port = region - 1;
    if (word >= MATCH && word < MATCH + 32) begin
      entry = (word - MATCH) / 4;
      case ((word - MATCH) % 4)
        0: return mirror_match[port][entry];
        1: return mirror_mask[port][entry];
        2: return mirror_arm[port][entry];
        default: return 32'h0;
      endcase
    end
    case (word)
      CONTROL: return mirror_control[port];
      PRETRIGGER: return mirror_pretrigger[port];
      CAPTURE_LENGTH: return mirror_length[port];
      AVERAGE_SHIFT: return mirror_shift[port];
      COMMAND: return 32'h0;
      DROPPED_GRANTS: return 32'(model_drops[port]);
      OVERRUNS: return 32'(model_overruns[port]);
      LOST_RECORDS: return 32'(model_lost[port]);
      SLICE_SCRATCH: return mirror_scratch[port];
      STATUS, FRAME_COUNT: begin
        known = 1'b0;
        return 32'h0;
      end
      default: return 32'h0;
    endcase
  endfunction

  function automatic void note_snapshot_request(int port, int kind);
    if (snapshot_most[port][kind] > snapshot_seen[port][kind]) begin
      snapshot_most[port][kind]++;
    end else begin
      snapshot_least[port][kind]++;
      snapshot_most[port][kind]++;
    end
  endfunction

  // A completed write as the design must have carried it out
  function automatic void mirror_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    int region;
    int word;
    int port;
    int entry;
    logic [3:0] command;
    region = int'(address[15:12]);
    word = int'(address[11:2]);
    if (region == 0) begin
      case (word)
        1: mirror_port_enable = merge(mirror_port_enable, data, strobe, 32'hff);
        4: mirror_top_scratch = merge(mirror_top_scratch, data, strobe, 32'hffffffff);
        default: ;
      endcase
      return;
    end
    if (region > 8) begin
      return;
    end
    port = region - 1;
    if (word >= MATCH && word < MATCH + 32) begin
      entry = (word - MATCH) / 4;
      case ((word - MATCH) % 4)
        0: mirror_match[port][entry] = merge(mirror_match[port][entry], data, strobe, slice_used_bits(word));
        1: mirror_mask[port][entry] = merge(mirror_mask[port][entry], data, strobe, slice_used_bits(word));
        2: mirror_arm[port][entry] = merge(mirror_arm[port][entry], data, strobe, slice_used_bits(word));
        default: ;
      endcase
      return;
    end
    case (word)
      CONTROL: mirror_control[port] = merge(mirror_control[port], data, strobe, slice_used_bits(word));
      PRETRIGGER: mirror_pretrigger[port] = merge(mirror_pretrigger[port], data, strobe, slice_used_bits(word));
      CAPTURE_LENGTH: mirror_length[port] = merge(mirror_length[port], data, strobe, slice_used_bits(word));
      AVERAGE_SHIFT: mirror_shift[port] = merge(mirror_shift[port], data, strobe, slice_used_bits(word));
      SLICE_SCRATCH: mirror_scratch[port] = merge(mirror_scratch[port], data, strobe, slice_used_bits(word));
      COMMAND: begin
        command = strobe[0] ? data[3:0] : 4'h0;
        if (command[0]) begin
          note_snapshot_request(port, TYPE_AVERAGE);
        end
        if (command[1]) begin
          note_snapshot_request(port, TYPE_PEAK);
        end
        if (command[3]) begin
          model_drops[port] = 0;
          model_overruns[port] = 0;
          model_lost[port] = 0;
          foreach (expected_windows[port][index]) begin
            expected_windows[port][index].drops_floor = 0;
          end
          foreach (expected_records[port][index]) begin
            expected_records[port][index].lost_floor = 0;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] map_time(int port, longint sample);
    return 32'(sample - sync_serial[port]);
  endfunction

  function automatic logic [31:0] stored_sample(int port, longint sample);
    if (sample < 0 || sample >= serial[port] || serial[port] - sample > HISTORY) begin
      fail($sformatf("bench: sample %0d of port %0d is outside the bench history", sample, port));
      return 32'h0;
    end
    return history[port][int'(sample % HISTORY)];
  endfunction

  function automatic void count_drop(int port);
    if (model_drops[port] < 64'hffffffff) begin
      model_drops[port]++;
    end
  endfunction

  // Arrival rules of a grant, applied in the cycle it is accepted at the pins
  function automatic void accept_grant(logic [63:0] word, int plan);
    int port;
    logic [31:0] start;
    logic [13:0] sid;
    logic [3:0] iuc;
    int entry;
    logic [31:0] first;
    logic [31:0] current;
    int distance;
    window_c window;
    port = int'(word[52:50]);
    start = word[31:0];
    sid = word[45:32];
    iuc = word[49:46];
    model_grants++;
    entry = -1;
    if (mirror_control[port][0]) begin
      for (int candidate = 0; candidate < 8; candidate++) begin
        if (entry < 0 && mirror_arm[port][candidate][0] &&
            ((sid ^ mirror_match[port][candidate][13:0]) & mirror_mask[port][candidate][13:0]) == 0 &&
            ((iuc ^ mirror_match[port][candidate][19:16]) & mirror_mask[port][candidate][19:16]) == 0) begin
          entry = candidate;
        end
      end
    end
    if (entry < 0) begin
      if (plan != PLAN_AUTO && plan != PLAN_IGNORED) begin
        fail($sformatf("bench: grant for port %0d planned as %0d matches no armed entry", port, plan));
      end
      return;
    end
    if (plan == PLAN_IGNORED) begin
      fail($sformatf("bench: grant for port %0d planned as ignored matches entry %0d", port, entry));
    end
    first = start - mirror_pretrigger[port][10:0];
    if (!timebase[port]) begin
      if (plan != PLAN_AUTO && plan != PLAN_DROPPED) begin
        fail($sformatf("bench: grant for port %0d planned as %0d meets no time base", port, plan));
      end
      count_drop(port);
      return;
    end
    current = map_time(port, serial[port]);
    distance = int'(signed'(first - current));
    if (distance < -RING_REACH) begin
      if (plan != PLAN_AUTO && plan != PLAN_DROPPED) begin
        fail($sformatf("bench: grant for port %0d planned as %0d is %0d samples back", port, plan, -distance));
      end
      count_drop(port);
      return;
    end
    if (plan == PLAN_DROPPED) begin
      fail($sformatf("bench: grant for port %0d planned as dropped passes the arrival rules (D = %0d)",
                     port, distance));
      return;
    end
    if (plan == PLAN_QUEUE_FULL) begin
      count_drop(port);
      return;
    end
    if (!mirror_arm[port][entry][1]) begin
      mirror_arm[port][entry][0] = 1'b0;
    end
    if (plan == PLAN_DROP_AT_OPEN) begin
      count_drop(port);
      return;
    end
    window = new;
    window.port = port;
    window.first_serial = serial[port] + longint'(distance);
    window.first_map = first;
    window.sid = sid;
    window.iuc = iuc;
    window.entry = entry;
    window.grant_length = word[63:53];
    window.samples = window_samples(mirror_length[port]);
    window.may_overrun = (plan == PLAN_MAY_OVERRUN);
    window.grant_edge = edge_count;
    window.drops_floor = model_drops[port];
    if (window.first_serial < usable_serial[port]) begin
      fail($sformatf("bench: window of port %0d starts before the samples written since reset", port));
    end
    expected_windows[port].push_back(window);
  endfunction

  //==========================================================================
  // PER-CYCLE MODEL
  //==========================================================================

  function automatic logic [31:0] table_sample(int port);
    logic [31:0] position;
    int frames;
    int index;
    frames = table_frames;
    position = map_time(port, serial[port]) - table_origin;
    if (frames == 0) begin
      return 32'h0;
    end
    if (signed'(position) < 0) begin
      index = int'(position[7:0]);
    end else if (position >= 32'(frames * 256)) begin
      index = (frames - 1) * 256 + int'(position[7:0]);
    end else begin
      index = int'(position);
    end
    return sample_table[index];
  endfunction

  always @(posedge clk) begin
    packet_c packet;
    edge_count++;

    // PACKETS FINISHED BEFORE THIS EDGE
    while (u_stream.finished.size() > 0) begin
      packet = u_stream.finished.pop_front();
      check_packet(packet);
    end

    // RESET
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        reset_epoch++;
      end
      core_reset_model();
      if (checks_on && reset_edges >= 2 && map_ready !== 1'b0) begin
        fail("map_ready is high during core reset");
      end
    end else begin
      reset_edges = 0;
    end
    if (checks_on && rst_n && $isunknown(map_ready)) begin
      fail("map_ready is unknown");
    end

    // MAP HANDSHAKES
    sync_taken = 1'b0;
    grant_taken = 1'b0;
    if (map_sync && map_ready) begin
      if (!rst_n) begin
        if (reset_edges >= 2) begin
          fail("map_sync accepted during core reset");
        end
      end else begin
        sync_taken = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          sync_serial[port] = serial[port];
          timebase[port] = 1'b1;
        end
      end
    end
    if (map_valid && map_ready) begin
      if (!rst_n) begin
        if (reset_edges >= 2) begin
          fail("grant accepted during core reset");
        end
      end else begin
        grant_taken = 1'b1;
        accept_grant(map_data, grant_plan);
      end
    end

    // STREAM STOPS
    if (axis_tready) begin
      tready_low_since = -1;
    end else if (tready_low_since < 0) begin
      tready_low_since = edge_count;
    end

    // SAMPLES AT THE PINS
    for (int port = 0; port < PORTS; port++) begin
      if (smp_valid[port]) begin
        history[port][int'(serial[port] % HISTORY)] = smp_data[port];
        history_edge[port][int'(serial[port] % HISTORY)] = edge_count;
        serial[port]++;
      end
    end

    // NEXT SAMPLES
    for (int port = 0; port < PORTS; port++) begin
      case (sample_mode[port])
        MODE_FULL: begin
          next_smp_valid[port] = 1'b1;
          next_smp_data[port] = $urandom;
        end
        MODE_GAPS: begin
          next_smp_valid[port] = ($urandom_range(99) >= gap_percent);
          next_smp_data[port] = $urandom;
        end
        MODE_TABLE: begin
          next_smp_valid[port] = 1'b1;
          next_smp_data[port] = table_sample(port);
        end
        default: begin
          next_smp_valid[port] = 1'b0;
          next_smp_data[port] = $urandom;
        end
      endcase
      if (hold_left[port] > 0) begin
        next_smp_valid[port] = 1'b0;
        hold_left[port]--;
      end else if (hold_index[port].size() > 0 && serial[port] >= hold_index[port][0]) begin
        next_smp_valid[port] = 1'b0;
        hold_left[port] = hold_length[port][0] - 1;
        void'(hold_index[port].pop_front());
        void'(hold_length[port].pop_front());
      end
      if (sample_limit[port] >= 0 && serial[port] >= sample_limit[port]) begin
        next_smp_valid[port] = 1'b0;
      end
    end

    edge_time = $realtime;
    edge_tick = ~edge_tick;
  end

  //==========================================================================
  // SCOREBOARD
  //==========================================================================

  function automatic void check_window(packet_c packet);
    window_c window;
    int port;
    int payload;
    int full;
    logic [63:0] header;
    logic [63:0] trailer;
    logic [63:0] expected;
    int wrong;
    longint span;
    port = packet.port;
    if (expected_windows[port].size() == 0) begin
      fail($sformatf("port %0d: unexpected capture window, header 0x%016h, %0d words",
                     port, packet.words[0], packet.words.size()));
      return;
    end
    window = expected_windows[port].pop_front();
    windows_checked++;
    if (packet.words.size() < 2) begin
      fail($sformatf("port %0d: capture window of %0d words", port, packet.words.size()));
      return;
    end
    header = packet.words[0];
    trailer = packet.words[packet.words.size() - 1];
    payload = packet.words.size() - 2;
    full = window.samples / 2;
    check(header[31:0] == window.first_map,
          $sformatf("port %0d: window header MAP time 0x%08h, expected 0x%08h", port, header[31:0], window.first_map));
    check(header[45:32] == window.sid && header[49:46] == window.iuc,
          $sformatf("port %0d: window header SID 0x%04h IUC %0d, expected 0x%04h %0d",
                    port, header[45:32], header[49:46], window.sid, window.iuc));
    check(int'(header[52:50]) == window.entry,
          $sformatf("port %0d: window header entry %0d, expected %0d", port, header[52:50], window.entry));
    check(header[63:53] == window.grant_length,
          $sformatf("port %0d: window header length %0d, expected %0d", port, header[63:53], window.grant_length));
    check(int'(trailer[15:0]) == payload,
          $sformatf("port %0d: window trailer counts %0d words, packet has %0d", port, trailer[15:0], payload));
    if (trailer[16]) begin
      if (window.may_overrun) begin
        model_overruns[port]++;
      end else begin
        fail($sformatf("port %0d: window at MAP 0x%08h (%0d samples) overran", port, window.first_map, window.samples));
      end
      check(payload < full, $sformatf("port %0d: overrun window has all %0d words", port, payload));
    end else begin
      check(payload == full,
            $sformatf("port %0d: window at MAP 0x%08h has %0d payload words, expected %0d",
                      port, window.first_map, payload, full));
    end
    check(longint'(trailer[63:32]) >= window.drops_floor && longint'(trailer[63:32]) <= model_drops[port],
          $sformatf("port %0d: window trailer DROPPED_GRANTS %0d outside %0d to %0d",
                    port, trailer[63:32], window.drops_floor, model_drops[port]));
    wrong = 0;
    for (int index = 0; index < payload && index < full; index++) begin
      expected = {stored_sample(port, window.first_serial + 2 * index + 1),
                  stored_sample(port, window.first_serial + 2 * index)};
      if (packet.words[1 + index] !== expected) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("port %0d: window at MAP 0x%08h word %0d is 0x%016h, expected 0x%016h",
                         port, window.first_map, index, packet.words[1 + index], expected));
        end
      end
    end
    if (wrong > 3) begin
      fail($sformatf("port %0d: window at MAP 0x%08h has %0d wrong words in all", port, window.first_map, wrong));
    end
    if (payload > 0) begin
      span = history_edge[port][int'((window.first_serial + 2 * payload - 1) % HISTORY)] -
             history_edge[port][int'(window.first_serial % HISTORY)] + 1;
      captured_samples[port] += longint'(2 * (payload - wrong));
      captured_span[port] += span;
    end
  endfunction

  function automatic void check_record(packet_c packet);
    record_c record;
    int port;
    int point_words;
    int points;
    logic [63:0] header;
    logic [63:0] trailer;
    logic [63:0] expected;
    port = packet.port;
    if (expected_records[port].size() == 0) begin
      fail($sformatf("port %0d: unexpected burst record, header 0x%016h", port, packet.words[0]));
      return;
    end
    record = expected_records[port].pop_front();
    records_checked++;
    points = (record.count < 256) ? record.count : 256;
    if (record.points_open && packet.words[0][19:18] == 2'b01) begin
      record.points_included = 1'b1;
      record.points_lost = 1'b0;
    end
    point_words = record.points_included ? (points + 1) / 2 : 0;
    if (packet.words.size() != 4 + point_words) begin
      fail($sformatf("port %0d: burst record SID 0x%04h has %0d words, expected %0d",
                     port, record.sid, packet.words.size(), 4 + point_words));
      return;
    end
    header = packet.words[0];
    trailer = packet.words[packet.words.size() - 1];
    check(header[13:0] == record.sid && int'(header[17:14]) == record.order,
          $sformatf("port %0d: record SID 0x%04h order %0d, expected 0x%04h %0d",
                    port, header[13:0], header[17:14], record.sid, record.order));
    check(header[18] == record.points_included && header[19] == record.points_lost,
          $sformatf("port %0d: record SID 0x%04h points included %0d lost %0d, expected %0d %0d",
                    port, record.sid, header[18], header[19], record.points_included, record.points_lost));
    check(int'(header[63:32]) == record.count,
          $sformatf("port %0d: record SID 0x%04h count %0d, expected %0d", port, record.sid, header[63:32], record.count));
    check(packet.words[1] == record.error_sum,
          $sformatf("port %0d: record SID 0x%04h error power sum %0d, expected %0d",
                    port, record.sid, packet.words[1], record.error_sum));
    check(packet.words[2] == record.signal_sum,
          $sformatf("port %0d: record SID 0x%04h signal power sum %0d, expected %0d",
                    port, record.sid, packet.words[2], record.signal_sum));
    for (int index = 0; index < point_words; index++) begin
      expected[31:0] = record.points[2 * index];
      expected[63:32] = (2 * index + 1 < points) ? record.points[2 * index + 1] : 32'h0;
      if (packet.words[3 + index] !== expected) begin
        fail($sformatf("port %0d: record SID 0x%04h point word %0d is 0x%016h, expected 0x%016h",
                       port, record.sid, index, packet.words[3 + index], expected));
      end
    end
    check(longint'(trailer[31:0]) == record.sequence_number,
          $sformatf("port %0d: record SID 0x%04h sequence number %0d, expected %0d",
                    port, record.sid, trailer[31:0], record.sequence_number));
    check(longint'(trailer[63:32]) >= record.lost_floor && longint'(trailer[63:32]) <= model_lost[port],
          $sformatf("port %0d: record trailer LOST_RECORDS %0d outside %0d to %0d",
                    port, trailer[63:32], record.lost_floor, model_lost[port]));
  endfunction

  function automatic void check_snapshot(packet_c packet);
    snapshot_c snapshot;
    int port;
    int kind;
    port = packet.port;
    kind = packet.kind;
    snapshot_seen[port][kind]++;
    snapshots_checked++;
    if (snapshot_seen[port][kind] > snapshot_most[port][kind]) begin
      fail($sformatf("port %0d: unexpected snapshot of type %0d", port, kind));
    end
    if (packet.words.size() != 130) begin
      fail($sformatf("port %0d: snapshot of type %0d has %0d words, expected 130", port, kind, packet.words.size()));
      return;
    end
    snapshot = new;
    snapshot.port = port;
    snapshot.kind = kind;
    snapshot.first_frames = packet.words[0][31:0];
    snapshot.first_map = packet.words[0][63:32];
    snapshot.last_frames = packet.words[129][31:0];
    snapshot.last_map = packet.words[129][63:32];
    snapshot.end_edge = packet.end_edge;
    for (int index = 0; index < 128; index++) begin
      snapshot.power[index] = packet.words[1 + index][31:0];
      snapshot.power[index + 128] = packet.words[1 + index][63:32];
    end
    check(snapshot.last_frames >= snapshot.first_frames,
          $sformatf("port %0d: snapshot trailer frames %0d before header frames %0d",
                    port, snapshot.last_frames, snapshot.first_frames));
    if (spectrum_checks[port]) begin
      check_spectrum(snapshot);
    end
    snapshots.push_back(snapshot);
  endfunction

  // Each bin must hold a value that it had between the header's and the trailer's frame
  function automatic void check_spectrum(snapshot_c snapshot);
    int first_frame;
    int last_frame;
    int offset;
    int wrong;
    bit found;
    logic [31:0] value;
    check(snapshot.last_map - snapshot.first_map == (snapshot.last_frames - snapshot.first_frames) * 256,
          $sformatf("port %0d: spectrum snapshot frame counts %0d to %0d, MAP times 0x%08h to 0x%08h",
                    snapshot.port, snapshot.first_frames, snapshot.last_frames, snapshot.first_map, snapshot.last_map));
    if (spectrum_fixed_state >= 0) begin
      first_frame = spectrum_fixed_state;
      last_frame = spectrum_fixed_state;
    end else if (!spectrum_frame(snapshot.first_map, first_frame) || !spectrum_frame(snapshot.last_map, last_frame) ||
                 snapshot.first_frames == 0) begin
      fail($sformatf("port %0d: spectrum snapshot of type %0d spans MAP 0x%08h to 0x%08h, outside the table",
                     snapshot.port, snapshot.kind, snapshot.first_map, snapshot.last_map));
      return;
    end else begin
      check(longint'(snapshot.first_frames) == longint'(first_frame) + 1,
            $sformatf("port %0d: spectrum snapshot counts %0d frames at the end of table frame %0d",
                      snapshot.port, snapshot.first_frames, first_frame));
    end
    offset = (snapshot.kind == TYPE_PEAK) ? 256 : 0;
    first_frame = (first_frame < 0) ? 0 : first_frame;
    last_frame = (last_frame < 0) ? 0 : last_frame;
    wrong = 0;
    for (int slot = 0; slot < 256; slot++) begin
      found = 1'b0;
      for (int frame = first_frame; frame <= last_frame; frame++) begin
        value = spectrum_file[3 + frame * 512 + offset + slot];
        if (snapshot.power[slot] == value) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("port %0d: spectrum %s bin %0d is %0d, expected %0d (frames %0d to %0d of the table)",
                         snapshot.port, (snapshot.kind == TYPE_PEAK) ? "peak" : "average", slot, snapshot.power[slot],
                         spectrum_file[3 + first_frame * 512 + offset + slot], first_frame, last_frame));
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("port %0d: spectrum snapshot has %0d wrong bins in all", snapshot.port, wrong));
    end
  endfunction

  // Frame of the table that starts at a MAP time, negative before the origin
  function automatic bit spectrum_frame(input logic [31:0] start, output int frame);
    logic [31:0] position;
    position = start - table_origin;
    frame = int'(signed'(position)) >>> 8;
    return position[7:0] == 8'h0 && frame < spectrum_frames && frame > -4096;
  endfunction

  function automatic void check_packet(packet_c packet);
    packet_order[packet.port].push_back(packet.kind);
    case (packet.kind)
      TYPE_WINDOW: check_window(packet);
      TYPE_RECORD: check_record(packet);
      TYPE_AVERAGE, TYPE_PEAK: check_snapshot(packet);
      default: fail($sformatf("port %0d: packet of unknown type %0d", packet.port, packet.kind));
    endcase
  endfunction

  // Drivers and tests are methods of one class, because Verilator copies a
  // module task into every call site and the bench then built 30 MB of C++.
  class bench_c;

    //==========================================================================
    // DRIVERS
    //==========================================================================

    function automatic void note(string step);
      $display("verden_sca_tb: %0.1f ns, cycle %0d: %s", $realtime, edge_count, step);
    endfunction

    task automatic cycles(int count);
      repeat (count) @(edge_tick);
    endtask

    // Drivers set next values just after a rising edge, so a pulse is not lost
    task automatic align();
      if ($realtime != edge_time) begin
        @(edge_tick);
      end
    endtask

    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] rdata, output int outcome);
      u_apb.access(write, address, data, strobe, 1'b0, rdata, outcome);
      if (write && outcome == APB_OKAY) begin
        mirror_write(address, data, strobe);
      end
    endtask

    task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                  int expected = APB_OKAY);
      logic [31:0] rdata;
      int outcome;
      apb_access(1'b1, address, data, strobe, rdata, outcome);
      if (outcome != expected) begin
        fail($sformatf("APB write 0x%08h to 0x%04h ended with outcome %0d, expected %0d",
                       data, address, outcome, expected));
      end
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data, input int expected = APB_OKAY);
      int outcome;
      apb_access(1'b0, address, 32'h0, 4'h0, data, outcome);
      if (outcome != expected) begin
        fail($sformatf("APB read of 0x%04h ended with outcome %0d, expected %0d", address, outcome, expected));
      end
    endtask

    task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what = "");
      logic [31:0] data;
      read_register(address, data);
      check(data == expected, $sformatf("register 0x%04h %s reads 0x%08h, expected 0x%08h", address, what, data, expected));
    endtask

    // Checks a register against the mirror
    task automatic expect_mirror(logic [15:0] address);
      logic [31:0] data;
      logic [31:0] expected;
      bit known;
      expected = mirror_value(address, known);
      read_register(address, data);
      if (known) begin
        if (address[15:12] != 0 && int'(address[11:2]) == CAPTURE_LENGTH) begin
          check(data[11:1] == expected[11:1] && data[31:12] == 0,
                $sformatf("CAPTURE_LENGTH of port %0d reads 0x%08h, expected 0x%08h", address[15:12] - 1, data, expected));
        end else begin
          check(data == expected, $sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, data, expected));
        end
      end
    endtask

    task automatic slice_write(int port, int word, logic [31:0] data, logic [3:0] strobe = 4'hf);
      write_register(slice_address(port, word), data, strobe);
    endtask

    task automatic slice_read(input int port, input int word, output logic [31:0] data);
      read_register(slice_address(port, word), data);
    endtask

    task automatic expect_slice(int port, int word, logic [31:0] expected, string what);
      logic [31:0] data;
      slice_read(port, word, data);
      check(data == expected, $sformatf("port %0d %s reads 0x%08h, expected 0x%08h", port, what, data, expected));
    endtask

    task automatic set_entry(int port, int entry, logic [13:0] sid, logic [3:0] iuc,
                             logic [13:0] sid_mask, logic [3:0] iuc_mask, logic [31:0] arm);
      slice_write(port, MATCH + 4 * entry, {12'h0, iuc, 2'b00, sid});
      slice_write(port, MASK + 4 * entry, {12'h0, iuc_mask, 2'b00, sid_mask});
      slice_write(port, ARM + 4 * entry, arm);
    endtask

    function automatic logic [63:0] grant_word(int port, logic [31:0] start, logic [13:0] sid, logic [3:0] iuc,
                                               logic [10:0] length);
      return {length, 3'(port), iuc, sid, start};
    endfunction

    // Puts a grant on the pins from the next cycle until it is taken
    task automatic grant_raw(logic [63:0] word, int plan, bit with_sync = 1'b0);
      int waited;
      align();
      next_map_valid = 1'b1;
      next_map_data = word;
      next_map_sync = with_sync;
      next_grant_plan = plan;
      waited = 0;
      do begin
        @(edge_tick);
        waited++;
        if (sync_taken) begin
          next_map_sync = 1'b0;
        end
      end while (!grant_taken && waited < 4000);
      if (!grant_taken) begin
        fail("grant not taken in 4000 cycles");
      end
      next_map_valid = 1'b0;
      next_map_sync = 1'b0;
      next_grant_plan = PLAN_AUTO;
    endtask

    // A grant whose window begins distance samples after the sample at the pins in its cycle
    task automatic grant(int port, int distance, logic [13:0] sid = 14'h0, logic [3:0] iuc = 4'h0,
                         int plan = PLAN_AUTO, logic [10:0] length = 11'h0);
      logic [31:0] start;
      align();
      start = map_time(port, serial[port]) + 32'(distance) + mirror_pretrigger[port][10:0];
      grant_raw(grant_word(port, start, sid, iuc, length), plan);
    endtask

    task automatic sync_pulse();
      align();
      next_map_sync = 1'b1;
      @(edge_tick);
      next_map_sync = 1'b0;
    endtask

    // A waiting record surely still holds the point memory only while the stream
    // has been stopped since it ended and it is too long to fit the buffers
    // between the slice and the pins. Otherwise either outcome is allowed.
    function automatic bit holds_points(record_c record);
      return record.points_included && !record.points_open && record.words() >= 24 &&
             tready_low_since >= 0 && tready_low_since <= record.end_edge;
    endfunction

    // Drives one burst of symbols, at least four cycles apart, and books its record
    task automatic send_burst(int port, logic [13:0] sid, logic [3:0] order, int count,
                              bit with_last = 1'b1, int spacing = 4);
      record_c record;
      longint epoch;
      int clamped;
      logic [31:0] symbol;
      longint point_i;
      longint point_q;
      longint error_i;
      longint error_q;
      bit enabled;
      align();
      epoch = reset_epoch;
      clamped = clamp_order(order);
      enabled = mirror_control[port][2];
      if (burst_open[port] && enabled) begin
        if (model_lost[port] < 64'hffffffff) begin
          model_lost[port]++;
        end
        bursts_ended[port]++;
      end
      record = new;
      record.port = port;
      record.sid = sid;
      record.order = clamped;
      record.count = count;
      record.error_sum = '0;
      record.signal_sum = '0;
      record.points_lost = 1'b0;
      record.points_open = 1'b0;
      foreach (expected_records[port][index]) begin
        if (expected_records[port][index].points_included || expected_records[port][index].points_open) begin
          if (holds_points(expected_records[port][index])) begin
            record.points_lost = 1'b1;
          end else begin
            record.points_open = 1'b1;
          end
        end
      end
      if (record.points_lost) begin
        record.points_open = 1'b0;
      end
      record.points_included = !record.points_lost && !record.points_open;
      record.points_lost = record.points_lost || record.points_open;
      burst_open[port] = enabled;
      for (int index = 0; index < count; index++) begin
        symbol = make_symbol(clamped);
        next_sym_valid[port] = 1'b1;
        next_sym_data[port] = symbol;
        next_sym_first[port] = (index == 0);
        next_sym_last[port] = with_last && (index == count - 1);
        next_sym_sid[port] = (index == 0) ? sid : 14'($urandom);
        next_sym_order[port] = (index == 0) ? order : 4'($urandom);
        slice_axis(symbol[31:16], clamped, point_i, error_i);
        slice_axis(symbol[15:0], clamped, point_q, error_q);
        record.error_sum += 64'(error_i * error_i + error_q * error_q);
        record.signal_sum += 64'(point_i * point_i + point_q * point_q);
        if (index < 256) begin
          record.points.push_back(symbol);
        end
        @(edge_tick);
        next_sym_valid[port] = 1'b0;
        next_sym_first[port] = 1'b0;
        next_sym_last[port] = 1'b0;
        next_sym_data[port] = $urandom;
        repeat (spacing - 1) @(edge_tick);
      end
      if (!with_last || !enabled || epoch != reset_epoch) begin
        return;
      end
      burst_open[port] = 1'b0;
      bursts_ended[port]++;
      record.sequence_number = bursts_ended[port];
      record.end_edge = edge_count;
      if (expected_records[port].size() >= 4) begin
        if (model_lost[port] < 64'hffffffff) begin
          model_lost[port]++;
        end
        return;
      end
      record.lost_floor = model_lost[port];
      expected_records[port].push_back(record);
    endtask

    // Symbols near the constellation points, at its edges and anywhere
    function automatic logic [31:0] make_symbol(int order);
      logic [31:0] symbol;
      int step;
      int level;
      int choice;
      for (int axis = 0; axis < 2; axis++) begin
        choice = $urandom_range(9);
        step = 1 << (15 - order);
        if (choice < 5) begin
          level = $urandom_range((1 << order) - 1) - (1 << (order - 1));
          symbol[axis * 16 +: 16] = 16'((2 * level + 1) * step + $urandom_range(2 * step - 1) - step);
        end else if (choice == 5) begin
          symbol[axis * 16 +: 16] = 16'h7fff;
        end else if (choice == 6) begin
          symbol[axis * 16 +: 16] = 16'h8000;
        end else begin
          symbol[axis * 16 +: 16] = 16'($urandom);
        end
      end
      return symbol;
    endfunction

    task automatic snapshot(int port, logic [31:0] command);
      slice_write(port, COMMAND, command);
    endtask

    task automatic core_reset(int length = 64);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
    endtask

    task automatic apb_reset(int length = 4);
      @(negedge pclk);
      presetn = 1'b0;
      repeat (length) @(negedge pclk);
      presetn = 1'b1;
    endtask

    task automatic both_resets(int length = 64);
      @(negedge clk);
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
      presetn = 1'b1;
    endtask

    task automatic wait_map_ready(int limit = 2000);
      int waited;
      waited = 0;
      while (map_ready !== 1'b1 && waited < limit) begin
        @(edge_tick);
        waited++;
      end
      if (map_ready !== 1'b1) begin
        fail($sformatf("map_ready did not rise within %0d cycles of the reset", limit));
      end
    endtask

    // After a core reset the APB side answers with pslverr until the reset has reached it
    task automatic settle_after_reset();
      logic [31:0] data;
      int outcome;
      int tries;
      wait_map_ready();
      tries = 0;
      do begin
        u_apb.access(1'b0, TOP_ID, 32'h0, 4'h0, 1'b0, data, outcome);
        tries++;
      end while (outcome == APB_ERROR && tries < 20);
      check(outcome == APB_OKAY && data == ID_VALUE,
            $sformatf("ID reads 0x%08h with outcome %0d after %0d tries once map_ready is high", data, outcome, tries));
    endtask

    task automatic power_up();
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (72) @(negedge clk);
      checks_on = 1'b1;
      u_stream.checks_on = 1'b1;
      rst_n = 1'b1;
      @(negedge pclk);
      presetn = 1'b1;
      settle_after_reset();
    endtask

    function automatic bit all_delivered();
      for (int port = 0; port < PORTS; port++) begin
        if (expected_windows[port].size() > 0 || expected_records[port].size() > 0) begin
          return 1'b0;
        end
        if (u_stream.open_packet[port] != null) begin
          return 1'b0;
        end
        for (int kind = TYPE_AVERAGE; kind <= TYPE_PEAK; kind++) begin
          if (snapshot_seen[port][kind] < snapshot_least[port][kind]) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // Waits until every expected packet has arrived, and names what has not
    task automatic drain(int limit = 20000, string where = "");
      int waited;
      waited = 0;
      while (!all_delivered() && waited < limit) begin
        @(edge_tick);
        waited++;
      end
      if (!all_delivered()) begin
        for (int port = 0; port < PORTS; port++) begin
          foreach (expected_windows[port][index]) begin
            fail($sformatf("%s port %0d: window at MAP 0x%08h (entry %0d, %0d samples) never arrived",
                           where, port, expected_windows[port][index].first_map, expected_windows[port][index].entry,
                           expected_windows[port][index].samples));
          end
          foreach (expected_records[port][index]) begin
            fail($sformatf("%s port %0d: record of SID 0x%04h never arrived", where, port, expected_records[port][index].sid));
          end
          for (int kind = TYPE_AVERAGE; kind <= TYPE_PEAK; kind++) begin
            if (snapshot_seen[port][kind] < snapshot_least[port][kind]) begin
              fail($sformatf("%s port %0d: %0d of %0d snapshots of type %0d arrived", where, port,
                             snapshot_seen[port][kind], snapshot_least[port][kind], kind));
            end
          end
          if (u_stream.open_packet[port] != null) begin
            fail($sformatf("%s port %0d: a packet of type %0d never ended", where, port, u_stream.open_packet[port].kind));
          end
        end
        for (int port = 0; port < PORTS; port++) begin
          expected_windows[port].delete();
          expected_records[port].delete();
        end
      end
    endtask

    // Registers that the counters and status must show once the slices are quiet
    task automatic expect_quiet_status(int port);
      logic [31:0] data;
      slice_read(port, STATUS, data);
      check(data[0] == timebase[port] && data[8:1] == 0,
            $sformatf("port %0d STATUS reads 0x%08h when quiet, time base %0d", port, data, timebase[port]));
      expect_mirror(slice_address(port, DROPPED_GRANTS));
      expect_mirror(slice_address(port, OVERRUNS));
      expect_mirror(slice_address(port, LOST_RECORDS));
    endtask

    `include "verden_sca_tb_tests.svh"

  endclass

  bench_c bench = new;

  //==========================================================================
  // MAIN
  //==========================================================================

  string test_name;
  int seed;
  int watchdog_us;

  // About two and a half times the simulated time of each test
  function automatic int watchdog_default(string name);
    case (name)
      "resets": return 140;
      "registers": return 80;
      "apb_resets": return 50;
      "trigger": return 75;
      "spectrum": return 45;
      "timebase": return 20;
      "burst": return 15;
      "spectrum_pause": return 50;
      "grant_reach": return 30;
      "window_pause": return 30;
      "readback": return 75;
      "snapshot_window": return 50;
      default: return 25;
    endcase
  endfunction

  // WATCHDOG
  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    end_test();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = watchdog_default(test_name);
    end
    void'($urandom(seed));
    $display("verden_sca_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    bench.power_up();
    case (test_name)
      "workload": bench.test_workload();
      "trigger": bench.test_trigger();
      "timebase": bench.test_timebase();
      "burst": bench.test_burst();
      "spectrum": bench.test_spectrum();
      "registers": bench.test_registers();
      "readback": bench.test_readback();
      "resets": bench.test_resets();
      "apb_resets": bench.test_apb_resets();
      "spectrum_pause": bench.test_spectrum_pause();
      "grant_reach": bench.test_grant_reach();
      "window_pause": bench.test_window_pause();
      "snapshot_window": bench.test_snapshot_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

  task automatic end_test();
    $display("FIGURE cycles %0d", edge_count);
    $display("verden_sca_tb: %0d windows, %0d records, %0d snapshots, %0d beats, %0d checks, %0d pass-through cycles",
             windows_checked, records_checked, snapshots_checked, u_stream.beats, checks, u_passthrough.compared);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in test %s", failures, test_name);
    end
    $finish;
  endtask

endmodule

  //==========================================================================
  // SHARED STEPS
  //==========================================================================

  // Entry 0 of every port matches every grant
  task automatic arm_all_ports(logic [31:0] control, int samples);
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, ARM, ARMED | REPEAT);
      if (samples != 256) begin
        slice_write(port, CAPTURE_LENGTH, 32'(samples));
      end
      slice_write(port, CONTROL, control);
    end
  endtask

  // Bursts on every port at once, counted in threads_running
  task automatic bursts_on_all(int bursts, int gap);
    for (int port = 0; port < PORTS; port++) begin
      threads_running++;
      fork
        automatic int lane = port;
        begin
          burst_on(lane, bursts, gap);
          threads_running--;
        end
      join_none
    end
  endtask

  task automatic burst_on(int port, int bursts, int gap);
    for (int index = 0; index < bursts; index++) begin
      send_burst(port, 14'($urandom), 4'($urandom_range(1, 6)), $urandom_range(1, 20));
      cycles(gap);
    end
  endtask

  // Random contents for the registers that a reset must clear or keep
  task automatic randomize_registers(int full_port);
    int entry;
    write_register(TOP_SCRATCH, $urandom);
    write_register(TOP_PORT_ENABLE, 32'h000000ff);
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CONTROL, 32'($urandom_range(0, 7)) & ~TRIGGER_ENABLE);
      slice_write(port, PRETRIGGER, $urandom);
      slice_write(port, CAPTURE_LENGTH, $urandom);
      slice_write(port, AVERAGE_SHIFT, $urandom);
      slice_write(port, SLICE_SCRATCH, $urandom);
      entry = (port == full_port) ? 0 : $urandom_range(0, 7);
      do begin
        slice_write(port, MATCH + 4 * entry, $urandom);
        slice_write(port, MASK + 4 * entry, $urandom);
        slice_write(port, ARM + 4 * entry, $urandom);
        entry++;
      end while (port == full_port && entry < 8);
    end
  endtask

  // Every register of full_port and the top, and the main ones of the other ports
  task automatic check_registers(int full_port, string when);
    logic [31:0] data;
    for (int word = 0; word < 5; word++) begin
      expect_mirror(16'(word * 4));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port == full_port) begin
        for (int word = 0; word < 'h30; word++) begin
          expect_mirror(slice_address(port, word));
        end
      end else begin
        expect_mirror(slice_address(port, CONTROL));
        expect_mirror(slice_address(port, CAPTURE_LENGTH));
        expect_mirror(slice_address(port, SLICE_SCRATCH));
        expect_mirror(slice_address(port, ARM + 4 * (port % 8)));
      end
    end
    slice_read(full_port, STATUS, data);
    check(data[0] == timebase[full_port], $sformatf("%s: port %0d STATUS reads 0x%08h", when, full_port, data));
  endtask

  // While each of the sending ports holds a beat, every run of as many beats
  // as there are senders names each of them once
  function automatic void check_round_robin(string where, int senders);
    int total;
    int wrong;
    int seen;
    string order;
    total = u_stream.logged_ports.size();
    check(total >= 4 * senders, $sformatf("%s: only %0d beats logged for the round-robin check", where, total));
    wrong = 0;
    for (int start = 0; start + senders <= total; start++) begin
      seen = 0;
      for (int index = start; index < start + senders; index++) begin
        seen |= 1 << u_stream.logged_ports[index];
      end
      if ($countones(seen) != senders) begin
        wrong++;
        if (wrong <= 3) begin
          order = "";
          for (int index = start; index < start + senders; index++) begin
            order = {order, $sformatf(" %0d", u_stream.logged_ports[index])};
          end
          fail($sformatf("%s: beats %0d to %0d come from ports%s", where, start, start + senders - 1, order));
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d runs of %0d beats break the round robin", where, wrong,
                                total - senders + 1, senders));
    $display("verden_sca_tb: %s: round robin checked over %0d beats", where, total);
  endfunction

  // axis_tready random in every cycle until stream_toggling is cleared, counted in threads_running
  task automatic start_toggling();
    stream_toggling = 1'b1;
    threads_running++;
    fork
      begin
        while (stream_toggling) begin
          next_tready = ($urandom_range(1) == 1);
          @(edge_tick);
        end
        next_tready = 1'b1;
        threads_running--;
      end
    join_none
  endtask

  // Waits until the open packet of every port has passed its first 16 words
  task automatic wait_all_sending(int limit, string where);
    int waited;
    bit sending;
    waited = 0;
    do begin
      @(edge_tick);
      waited++;
      sending = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (u_stream.open_packet[port] == null || u_stream.open_packet[port].words.size() < 16) begin
          sending = 1'b0;
        end
      end
    end while (!sending && waited < limit);
    check(sending, $sformatf("%s: the eight ports never streamed together", where));
  endtask

  //==========================================================================
  // WORKLOAD
  //==========================================================================

  task automatic test_workload();
    snapshot_c first_snapshot [PORTS];
    snapshot_c second_snapshot [PORTS];
    longint begin_edge;
    longint end_edge;
    longint begin_beats;
    longint begin_idle;
    longint idle;
    int waited;
    real rate;
    real worst;
    real points;

    sync_pulse();
    arm_all_ports(TRIGGER_ENABLE | SPECTRUM_ENABLE | BURST_ENABLE, 1024);

    // BURSTS, THEN THE FIRST SNAPSHOTS ONCE A FRAME IS COMPLETE
    note("bursts, then the first snapshots once a frame is complete");
    bursts_on_all(2, 100);
    cycles(3 * 256);
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, SNAPSHOT_AVERAGE);
    end
    while (threads_running != 0) begin
      @(edge_tick);
    end
    drain(6000, "workload snapshots");
    foreach (snapshots[index]) begin
      first_snapshot[snapshots[index].port] = snapshots[index];
      check(snapshots[index].first_frames > 0,
            $sformatf("workload: port %0d snapshot with no frame after three frame times", snapshots[index].port));
    end
    snapshots.delete();

    // WINDOWS ON EVERY PORT
    note("windows on every port");
    for (int port = 0; port < PORTS; port++) begin
      grant(port, 48);
    end

    // Every cycle carries a beat while eight ports have words waiting
    wait_all_sending(3000, "workload");
    u_stream.logged_ports.delete();
    u_stream.log_ports = 1'b1;
    begin_edge = edge_count;
    begin_beats = u_stream.beats;
    begin_idle = u_stream.idle_ready_cycles;
    waited = 0;
    while (windows_checked == 0 && waited < 6000) begin
      @(edge_tick);
      waited++;
    end
    end_edge = edge_count;
    u_stream.log_ports = 1'b0;
    check_round_robin("workload", PORTS);
    idle = u_stream.idle_ready_cycles - begin_idle;
    rate = real'(u_stream.beats - begin_beats) / real'(end_edge - begin_edge);
    $display("FIGURE axis_beats_per_cycle %0.4f", rate);
    check(idle == 0, $sformatf("workload: %0d of %0d cycles carried no beat while eight ports were sending",
                               idle, end_edge - begin_edge));
    drain(6000, "workload windows");

    // SECOND SNAPSHOTS
    note("second snapshots");
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, SNAPSHOT_AVERAGE);
    end
    drain(6000, "workload second snapshots");
    foreach (snapshots[index]) begin
      second_snapshot[snapshots[index].port] = snapshots[index];
    end

    // FIGURES
    note("figures");
    worst = 2.0;
    for (int port = 0; port < PORTS; port++) begin
      rate = (captured_span[port] > 0) ? real'(captured_samples[port]) / real'(captured_span[port]) : 0.0;
      if (rate < worst) begin
        worst = rate;
      end
    end
    $display("FIGURE samples_per_cycle %0.4f", worst);
    check(worst == 1.0, $sformatf("workload: a port captured %0.4f samples per cycle", worst));
    worst = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      if (first_snapshot[port] == null || second_snapshot[port] == null) begin
        fail($sformatf("workload: port %0d lacks a snapshot for the spectrum rate", port));
        worst = 99.0;
        continue;
      end
      if (second_snapshot[port].first_frames <= first_snapshot[port].first_frames) begin
        fail($sformatf("workload: port %0d frame count did not advance between snapshots (%0d, %0d)",
                       port, first_snapshot[port].first_frames, second_snapshot[port].first_frames));
        worst = 99.0;
        continue;
      end
      points = real'(second_snapshot[port].first_map - first_snapshot[port].first_map) /
               (real'(second_snapshot[port].first_frames - first_snapshot[port].first_frames) * 256.0);
      if (points > worst) begin
        worst = points;
      end
      check(second_snapshot[port].last_map - second_snapshot[port].first_map ==
            (second_snapshot[port].last_frames - second_snapshot[port].first_frames) * 256,
            $sformatf("workload: port %0d snapshot frames %0d to %0d at MAP 0x%08h to 0x%08h",
                      port, second_snapshot[port].first_frames, second_snapshot[port].last_frames,
                      second_snapshot[port].first_map, second_snapshot[port].last_map));
    end
    $display("FIGURE spectrum_cycles_per_point %0.4f", worst);

    // COUNTERS
    note("counters");
    for (int port = 0; port < PORTS; port++) begin
      expect_mirror(slice_address(port, OVERRUNS));
    end
    expect_quiet_status(0);
    expect_mirror(TOP_GRANT_COUNT);
    expect_mirror(TOP_BEAT_COUNT);
  endtask

  //==========================================================================
  // TRIGGER
  //==========================================================================

  // Every entry of every port, written alone and matched once. A grant that
  // differs in a compared SID or IUC bit is ignored, one that differs only in
  // the bit left out of MASK is captured, and the one-shot ARM then ignores a
  // repeat. Entries below the one under test have been disarmed by then.
  task automatic entry_sweep();
    logic [13:0] sid;
    logic [3:0] iuc;
    int ignored_bit;
    int compared_bit;
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CAPTURE_LENGTH, 2);
      for (int entry = 0; entry < 8; entry++) begin
        ignored_bit = (port * 8 + entry) % 14;
        compared_bit = (ignored_bit + 5) % 14;
        sid = 14'h2000 | 14'(port << 9) | 14'(entry << 6) | 14'((port * 8 + entry) * 5 % 64);
        iuc = 4'(entry + port);
        set_entry(port, entry, sid, iuc, 14'h3fff & ~(14'h1 << ignored_bit), 4'hf, ARMED);
        grant(port, 16, sid ^ (14'h1 << compared_bit), iuc, PLAN_IGNORED);
        grant(port, 16, sid, iuc ^ (4'h1 << (entry % 4)), PLAN_IGNORED);
        grant(port, 16, sid ^ (14'h1 << ignored_bit), iuc, PLAN_CAPTURED, 11'(entry));
        grant(port, 16, sid ^ (14'h1 << ignored_bit), iuc, PLAN_IGNORED);
      end
      drain(2000, $sformatf("entries of port %0d", port));
    end
  endtask

  task automatic test_trigger();
    logic [31:0] data;
    logic [31:0] start;

    sync_pulse();
    for (int port = 0; port < PORTS; port++) begin
      if (port != 2) begin
        slice_write(port, ARM, ARMED | REPEAT);
        slice_write(port, CONTROL, TRIGGER_ENABLE);
      end
    end
    slice_write(5, CAPTURE_LENGTH, 48);
    set_entry(2, 0, 14'h100, 4'h0, 14'h3fff, 4'h0, ARMED | REPEAT);
    slice_write(2, CAPTURE_LENGTH, 64);
    slice_write(2, CONTROL, TRIGGER_ENABLE);

    // EARLY, LATE, AT THE REACH AND OUT OF IT
    note("early, late, at the reach and out of it");
    grant(2, 300, 14'h100, 4'h3, PLAN_CAPTURED, 11'd17);
    grant(5, 20, 14'h100, 4'h0, PLAN_CAPTURED, 11'd2047);
    grant(2, 400, 14'h101, 4'h0, PLAN_IGNORED);
    drain(2000, "early grant");
    grant(2, -1000, 14'h100, 4'h0, PLAN_CAPTURED);
    drain(2000, "late grant");
    grant(2, -RING_REACH, 14'h100, 4'h0, PLAN_CAPTURED);
    drain(2000, "grant at the ring's reach");
    grant(2, -RING_REACH - 1, 14'h100, 4'h0, PLAN_DROPPED);
    grant(2, -5000, 14'h100, 4'h0, PLAN_DROPPED);
    grant(2, int'(32'h80000064), 14'h100, 4'h0, PLAN_DROPPED);
    slice_write(2, CONTROL, 0);
    grant(2, 100, 14'h100, 4'h0, PLAN_IGNORED);
    slice_write(2, CONTROL, TRIGGER_ENABLE);
    expect_mirror(slice_address(2, DROPPED_GRANTS));

    // A WINDOW WHOSE FIRST SAMPLE IS GONE WHEN IT COMES TO THE HEAD
    note("a window whose first sample is gone when it comes to the head");
    set_entry(2, 3, 14'h333, 4'h0, 14'h3fff, 4'h0, ARMED);
    slice_write(2, CAPTURE_LENGTH, 1200);
    grant(2, 16, 14'h100, 4'h0, PLAN_CAPTURED);
    grant(2, -700, 14'h333, 4'h0, PLAN_DROP_AT_OPEN);
    expect_slice(2, ARM + 12, 32'h0, "ARM 3 once its grant is queued");
    drain(3000, "window behind a long one");
    expect_mirror(slice_address(2, DROPPED_GRANTS));

    // TWO MATCHING ENTRIES
    note("two matching entries");
    set_entry(2, 4, 14'h444, 4'h0, 14'h3fff, 4'h0, ARMED);
    set_entry(2, 6, 14'h004, 4'h5, 14'h000f, 4'hf, ARMED);
    slice_write(2, CAPTURE_LENGTH, 32);
    grant(2, 40, 14'h444, 4'h5, PLAN_CAPTURED);
    expect_slice(2, ARM + 16, 32'h0, "ARM 4 after the first of two matching grants");
    expect_slice(2, ARM + 24, ARMED, "ARM 6 after the first of two matching grants");
    grant(2, 40, 14'h444, 4'h5, PLAN_CAPTURED);
    expect_slice(2, ARM + 24, 32'h0, "ARM 6 after the second matching grant");
    grant(2, 40, 14'h444, 4'h5, PLAN_IGNORED);
    drain(2000, "two matching entries");

    // RE-ARMING AND CHANGES WHILE A WINDOW IS OPEN AND ONE IS QUEUED
    note("re-arming and changes while a window is open and one is queued");
    set_entry(2, 1, 14'h111, 4'h0, 14'h3fff, 4'h0, ARMED);
    set_entry(2, 2, 14'h222, 4'h0, 14'h3fff, 4'h0, ARMED | REPEAT);
    slice_write(2, CAPTURE_LENGTH, 1000);
    grant(2, 8, 14'h111, 4'h0, PLAN_CAPTURED);
    cycles(60);
    slice_write(2, CAPTURE_LENGTH, 64);
    grant(2, 200, 14'h222, 4'h0, PLAN_CAPTURED);
    set_entry(2, 1, 14'h123, 4'h0, 14'h3fff, 4'h0, ARMED);
    slice_write(2, MATCH + 8, 32'h2aa);
    slice_write(2, ARM + 8, 32'h0);
    slice_read(2, STATUS, data);
    check(data[1] == 1'b1 && data[5:2] == 4'd1,
          $sformatf("port 2 STATUS 0x%08h during a window with one grant queued", data));
    drain(3000, "changes during a window");
    grant(2, 30, 14'h222, 4'h0, PLAN_IGNORED);
    grant(2, 30, 14'h123, 4'h0, PLAN_CAPTURED);
    drain(2000, "re-armed entry");

    // QUEUE FULL
    note("queue full");
    set_entry(2, 7, 14'h777, 4'h0, 14'h3fff, 4'h0, ARMED | REPEAT);
    slice_write(2, CAPTURE_LENGTH, 16);
    start = map_time(2, serial[2]) + 600;
    for (int index = 0; index < 8; index++) begin
      grant_raw(grant_word(2, start, 14'h777, 4'h0, 11'(index)), PLAN_CAPTURED);
    end
    grant_raw(grant_word(2, start, 14'h777, 4'h0, 11'd8), PLAN_QUEUE_FULL);
    slice_read(2, STATUS, data);
    check(data[5:2] == 4'd8, $sformatf("port 2 STATUS 0x%08h with eight grants queued", data));
    expect_slice(2, ARM + 28, ARMED | REPEAT, "ARM 7 after a queue-full drop");
    drain(3000, "full queue");
    expect_mirror(slice_address(2, DROPPED_GRANTS));

    // PRETRIGGER AND LENGTHS
    note("pretrigger and lengths");
    slice_write(5, PRETRIGGER, 100);
    slice_write(5, CAPTURE_LENGTH, 77);
    grant(5, 50, 14'h5, 4'h1, PLAN_CAPTURED);
    drain(2000, "pretrigger");
    slice_write(5, CAPTURE_LENGTH, 0);
    grant(5, 20, 14'h6, 4'h2, PLAN_CAPTURED);
    slice_write(5, CAPTURE_LENGTH, 1);
    grant(5, 20, 14'h7, 4'h3, PLAN_CAPTURED);
    drain(2000, "short lengths");
    grant(5, 700, 14'h8, 4'h4, PLAN_CAPTURED);
    slice_write(5, CAPTURE_LENGTH, 40);
    expected_windows[5][0].samples = 40;
    drain(2000, "length taken at opening");

    // WINDOWS ACROSS THE END OF THE RING
    note("windows across the end of the ring");
    slice_write(5, PRETRIGGER, 0);
    slice_write(5, CAPTURE_LENGTH, 1100);
    start = map_time(5, serial[5]) + 40;
    grant_raw(grant_word(5, start, 14'h9, 4'h0, 11'd1), PLAN_CAPTURED);
    grant_raw(grant_word(5, start + 1100, 14'ha, 4'h0, 11'd2), PLAN_CAPTURED);
    drain(4000, "windows across the ring end");

    // EVERY ENTRY OF EVERY PORT
    note("every entry of every port");
    entry_sweep();

    for (int port = 0; port < PORTS; port++) begin
      expect_mirror(slice_address(port, DROPPED_GRANTS));
    end
    expect_quiet_status(2);
    expect_quiet_status(5);
    expect_mirror(TOP_GRANT_COUNT);
  endtask

  //==========================================================================
  // TIME BASE
  //==========================================================================

  task automatic test_timebase();
    logic [31:0] data;

    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, ARM, ARMED | REPEAT);
    end
    slice_write(1, CAPTURE_LENGTH, 32);
    slice_write(1, CONTROL, TRIGGER_ENABLE);
    slice_write(6, CAPTURE_LENGTH, 32);
    slice_write(6, CONTROL, TRIGGER_ENABLE);

    // GRANTS BEFORE THE FIRST MAP_SYNC
    note("grants before the first map_sync");
    slice_read(1, STATUS, data);
    check(data[0] == 1'b0, $sformatf("port 1 STATUS 0x%08h before the first map_sync", data));
    grant_raw(grant_word(1, 32'd100, 14'h1, 4'h0, 11'd0), PLAN_DROPPED);
    grant_raw(grant_word(1, 32'd5000, 14'h1, 4'h0, 11'd0), PLAN_DROPPED);
    expect_mirror(slice_address(1, DROPPED_GRANTS));

    // FIRST AND LATER MAP_SYNC
    note("first and later map_sync");
    sync_pulse();
    for (int port = 0; port < PORTS; port++) begin
      slice_read(port, STATUS, data);
      check(data[0] == 1'b1, $sformatf("port %0d STATUS 0x%08h after map_sync", port, data));
    end
    grant(1, 50, 14'h2, 4'h0, PLAN_CAPTURED);
    drain(2000, "first time base");
    cycles(333);
    sync_pulse();
    grant(1, 30, 14'h3, 4'h0, PLAN_CAPTURED);
    drain(2000, "second time base");

    // A QUEUED GRANT KEEPS ITS CONVERSION
    note("a queued grant keeps its conversion");
    grant(1, 500, 14'h4, 4'h0, PLAN_CAPTURED);
    cycles(100);
    sync_pulse();
    grant(1, 50, 14'h5, 4'h0, PLAN_CAPTURED);
    drain(2000, "queued grant across map_sync");

    // MAP_SYNC AND A GRANT IN ONE CYCLE
    note("map_sync and a grant in one cycle");
    grant_raw(grant_word(1, 32'd0, 14'h6, 4'h0, 11'd0), PLAN_CAPTURED, 1'b1);
    grant_raw(grant_word(1, 32'd40, 14'h7, 4'h0, 11'd0), PLAN_CAPTURED, 1'b1);
    drain(2000, "map_sync with a grant");

    // AN OPEN WINDOW KEEPS ITS CONVERSION
    note("an open window keeps its conversion");
    slice_write(1, CAPTURE_LENGTH, 600);
    grant(1, 10, 14'h8, 4'h0, PLAN_CAPTURED);
    cycles(200);
    sync_pulse();
    drain(2000, "open window across map_sync");

    // SAMPLE GAPS
    note("sample gaps");
    sample_mode[6] = MODE_GAPS;
    cycles(50);
    sample_mode[6] = MODE_IDLE;
    cycles(3);
    sync_pulse();
    cycles(4);
    sample_mode[6] = MODE_GAPS;
    cycles(8);
    grant_raw(grant_word(6, 32'd0, 14'h9, 4'h0, 11'd0), PLAN_CAPTURED);
    grant(6, 60, 14'ha, 4'h0, PLAN_CAPTURED);
    drain(2000, "sample gaps");
    sample_mode[6] = MODE_FULL;

    // MAP_SYNC DURING A CORE RESET IS NOT TAKEN
    note("map_sync during a core reset is not taken");
    fork
      core_reset(64);
      begin
        cycles(10);
        sync_pulse();
        cycles(30);
        sync_pulse();
      end
    join
    settle_after_reset();
    slice_write(1, ARM, ARMED | REPEAT);
    slice_write(1, CAPTURE_LENGTH, 32);
    slice_write(1, CONTROL, TRIGGER_ENABLE);
    slice_read(1, STATUS, data);
    check(data[0] == 1'b0, $sformatf("port 1 STATUS 0x%08h after a reset with map_sync inside it", data));
    grant(1, 20, 14'hb, 4'h0, PLAN_DROPPED);
    expect_mirror(slice_address(1, DROPPED_GRANTS));

    // MAP_SYNC AND A GRANT HELD THROUGH A RESET ARE TAKEN IN THE FIRST READY CYCLE
    note("map_sync and a grant held through a reset are taken in the first ready cycle");
    fork
      core_reset(64);
      begin
        cycles(10);
        grant_raw(grant_word(3, 32'd0, 14'hc, 4'h0, 11'd0), PLAN_AUTO, 1'b1);
      end
    join
    settle_after_reset();
    for (int port = 0; port < PORTS; port++) begin
      slice_read(port, STATUS, data);
      check(data[0] == 1'b1, $sformatf("port %0d STATUS 0x%08h after map_sync in the first ready cycle", port, data));
    end
    expect_mirror(TOP_GRANT_COUNT);
    slice_write(1, ARM, ARMED | REPEAT);
    slice_write(1, CAPTURE_LENGTH, 32);
    slice_write(1, CONTROL, TRIGGER_ENABLE);
    grant(1, 20, 14'hd, 4'h0, PLAN_CAPTURED);
    drain(2000, "time base from the first ready cycle");
    expect_quiet_status(1);
  endtask

  //==========================================================================
  // BURST QUALITY
  //==========================================================================

  task automatic stray_symbols(int port, int count);
    align();
    for (int index = 0; index < count; index++) begin
      next_sym_valid[port] = 1'b1;
      next_sym_data[port] = $urandom;
      next_sym_first[port] = 1'b0;
      next_sym_last[port] = ($urandom_range(1) == 1);
      next_sym_sid[port] = 14'($urandom);
      next_sym_order[port] = 4'($urandom);
      @(edge_tick);
      next_sym_valid[port] = 1'b0;
      next_sym_last[port] = 1'b0;
      cycles(4);
    end
  endtask

  task automatic test_burst();
    logic [31:0] data;

    sync_pulse();
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CONTROL, BURST_ENABLE);
    end

    // EVERY ORDER
    note("every order");
    for (int port = 0; port < PORTS; port++) begin
      threads_running++;
      fork
        automatic int lane = port;
        begin
          send_burst(lane, 14'($urandom), 4'(lane), 1);
          cycles(40);
          send_burst(lane, 14'($urandom), 4'(lane + 8), $urandom_range(2, 24), 1'b1, $urandom_range(4, 6));
          threads_running--;
        end
      join_none
    end
    while (threads_running != 0) begin
      @(edge_tick);
    end
    drain(2000, "every order");

    // OUTSIDE A BURST AND A FIRST INSIDE ONE
    note("outside a burst and a first inside one");
    stray_symbols(1, 3);
    send_burst(1, 14'h1a1, 4'd3, 5, 1'b0);
    send_burst(1, 14'h1a2, 4'd4, 6);
    drain(2000, "first inside a burst");
    expect_mirror(slice_address(1, LOST_RECORDS));

    // HELD RECORDS WHILE THE STREAM IS STOPPED
    note("held records while the stream is stopped");
    next_tready = 1'b0;
    fork
      begin
        send_burst(3, 14'h301, 4'd2, 64);
        send_burst(3, 14'h302, 4'd3, 3);
        send_burst(3, 14'h303, 4'd5, 7);
        send_burst(3, 14'h304, 4'd6, 2);
        send_burst(3, 14'h305, 4'd1, 4);
      end
      begin
        send_burst(6, 14'h601, 4'd4, 300);
        send_burst(6, 14'h602, 4'd2, 3);
      end
    join
    cycles(20);
    slice_read(3, STATUS, data);
    check(data[8:6] == 3'd4 || data[8:6] == 3'd3,
          $sformatf("port 3 STATUS 0x%08h with four records held", data));
    expect_mirror(slice_address(3, LOST_RECORDS));
    next_tready = 1'b1;
    drain(3000, "held records");

    // POINTS ARE FREE AGAIN ONCE THE RECORDS ARE SENT
    note("points are free again once the records are sent");
    send_burst(3, 14'h306, 4'd3, 9);
    send_burst(6, 14'h603, 4'd6, 11);
    drain(2000, "points after held records");

    // EVERY RECORD SLOT HELD WHILE LATER ONES ARE WRITTEN
    // Four records wait behind a stopped stream, the first with enough points
    // to stay in its slot. One record with the stream running shifts the slots
    // between the two rounds, so every slot holds a record while another is written.
    note("every record slot held while later ones are written");
    for (int round = 0; round < 2; round++) begin
      send_burst(0, 14'h0f0 + 14'(round), 4'd2, 3);
      drain(2000, "record between held ones");
      next_tready = 1'b0;
      for (int index = 0; index < 4; index++) begin
        send_burst(0, 14'h0a0 + 14'(4 * round + index), 4'(index + 2), (index == 0) ? 44 : 3 * index);
      end
      cycles(20);
      slice_read(0, STATUS, data);
      check(data[8:6] == 3'd4 || data[8:6] == 3'd3, $sformatf("port 0 STATUS 0x%08h with four records held", data));
      next_tready = 1'b1;
      drain(2000, "records held in every slot");
    end

    // BURST_ENABLE LOW
    note("burst_enable low");
    slice_write(7, CONTROL, 0);
    send_burst(7, 14'h701, 4'd3, 6);
    cycles(100);
    for (int port = 0; port < PORTS; port++) begin
      expect_mirror(slice_address(port, LOST_RECORDS));
    end
    expect_quiet_status(3);
  endtask

  //==========================================================================
  // SPECTRUM
  //==========================================================================

  // The case starts with the first sample after a core reset, so its frames
  // are the spectrum's frames. Every port gets the same samples from the same
  // cycle, so one set of expected states from tests/cases/gen_spectrum.py
  // (computed by model/spectrum.py) serves all eight.
  task automatic test_spectrum();
    int shift;
    logic [31:0] frames;

    if (!load_spectrum_case(shift)) begin
      return;
    end

    // FRAMES FROM THE FIRST SAMPLE AFTER RESET
    note("frames from the first sample after reset");
    start_table(shift, SPECTRUM_ENABLE);

    // SNAPSHOTS WHILE THE FRAMES ARE FOLDED IN
    note("snapshots while the frames are folded in");
    for (int step = 0; step < 3; step++) begin
      wait_for_map(0, table_origin + 32'(256 * (4 * step + 2) + 60));
      for (int port = 0; port < PORTS; port++) begin
        snapshot(port, ((step + port) % 2 == 0) ? SNAPSHOT_AVERAGE : SNAPSHOT_PEAK);
      end
      drain(4000, "spectrum snapshots");
    end

    // ENABLE CLEARED AND SET AGAIN WITHIN A FRAME
    note("enable cleared and set again within a frame");
    wait_for_map(0, table_origin + 32'(256 * (table_frames + 1)));
    spectrum_fixed_state = spectrum_frames;
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CONTROL, 0);
      slice_write(port, CONTROL, SPECTRUM_ENABLE);
    end
    cycles(3 * 256);
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, SNAPSHOT_AVERAGE);
    end
    drain(4000, "snapshots after a quick restart");

    // ENABLE CLEARED FOR TWO FRAMES, AND CLEAR PEAK
    note("enable cleared for two frames, and clear peak");
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CONTROL, 0);
    end
    cycles(2 * 256);
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CONTROL, SPECTRUM_ENABLE);
      slice_write(port, COMMAND, CLEAR_PEAK);
    end
    cycles(3 * 256);
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, SNAPSHOT_AVERAGE);
    end
    drain(4000, "averages after a restart");
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, SNAPSHOT_PEAK);
    end
    drain(4000, "peaks after a restart");

    check(snapshots.size() == 6 * PORTS, $sformatf("spectrum: %0d of %0d snapshots checked", snapshots.size(), 6 * PORTS));
    for (int port = 0; port < PORTS; port++) begin
      slice_read(port, FRAME_COUNT, frames);
      foreach (snapshots[index]) begin
        if (snapshots[index].port == port) begin
          check(frames >= snapshots[index].last_frames,
                $sformatf("spectrum: port %0d FRAME_COUNT %0d behind a snapshot's %0d",
                          port, frames, snapshots[index].last_frames));
        end
      end
    end
    spectrum_fixed_state = -1;
    for (int port = 0; port < PORTS; port++) begin
      spectrum_checks[port] = 1'b0;
      slice_write(port, CONTROL, 0);
      sample_mode[port] = MODE_FULL;
    end
    for (int port = 0; port < PORTS; port++) begin
      expect_quiet_status(port);
    end
  endtask

  function automatic bit load_spectrum_case(output int shift);
    $readmemh("tests/cases/spectrum_input.hex", sample_table);
    $readmemh("tests/cases/spectrum_expected.hex", spectrum_file);
    shift = int'(spectrum_file[0]);
    spectrum_frames = int'(spectrum_file[1]);
    table_frames = int'(spectrum_file[2]);
    if (table_frames < 2 || spectrum_frames < table_frames || spectrum_frames > TABLE_FRAMES || shift > 7) begin
      fail($sformatf("spectrum: case files hold %0d frames and %0d states", table_frames, spectrum_frames));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Core reset with the samples stopped. Until they resume, serial[port] is
  // the slice's index of the next sample.
  task automatic restart_stopped();
    for (int port = 0; port < PORTS; port++) begin
      sample_mode[port] = MODE_IDLE;
    end
    cycles(8);
    core_reset(64);
    settle_after_reset();
    sync_pulse();
  endtask

  // The table on every port from the first sample after a core reset, so
  // that table frame f is spectrum frame f
  task automatic start_table(int shift, logic [31:0] control);
    restart_stopped();
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, AVERAGE_SHIFT, 32'(shift));
    end
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CONTROL, control);
    end
    align();
    table_origin = map_time(0, serial[0]);
    for (int port = 0; port < PORTS; port++) begin
      check(map_time(port, serial[port]) == table_origin,
            $sformatf("spectrum: port %0d is at MAP 0x%08h when the table starts at 0x%08h",
                      port, map_time(port, serial[port]), table_origin));
      sample_mode[port] = MODE_TABLE;
      spectrum_checks[port] = 1'b1;
    end
  endtask

  task automatic wait_for_map(int port, logic [31:0] target);
    while (signed'(map_time(port, serial[port]) - target) < 0) begin
      @(edge_tick);
    end
  endtask

  //==========================================================================
  // READBACK
  //==========================================================================

  // Words of the port's packet on the stream so far, 0 between packets
  function automatic int open_words(int port);
    if (u_stream.open_packet[port] == null) begin
      return 0;
    end
    return u_stream.open_packet[port].words.size();
  endfunction

  // Counts the cycles with axis_tready high and no beat while two ports are
  // in the middle of packets of packet_words words, and fails on any.
  task automatic full_rate_pair(int first_port, int second_port, int packet_words);
    string where;
    longint begin_idle;
    longint begin_beats;
    longint begin_edge;
    longint counted;
    longint idle;
    int waited;
    bit both;
    where = $sformatf("ports %0d and %0d at full rate", first_port, second_port);
    waited = 0;
    do begin
      @(edge_tick);
      waited++;
      both = open_words(first_port) >= 16 && open_words(second_port) >= 16;
    end while (!both && waited < 3000);
    check(both, $sformatf("%s: the two ports never streamed together", where));
    begin_idle = u_stream.idle_ready_cycles;
    begin_beats = u_stream.beats;
    begin_edge = edge_count;
    while (both && waited < 6000) begin
      @(edge_tick);
      waited++;
      both = open_words(first_port) >= 16 && open_words(first_port) < packet_words - 34 &&
             open_words(second_port) >= 16 && open_words(second_port) < packet_words - 34;
    end
    counted = edge_count - begin_edge;
    idle = u_stream.idle_ready_cycles - begin_idle;
    $display("verden_sca_tb: %s: %0d beats in %0d cycles", where, u_stream.beats - begin_beats, counted);
    check(counted >= 400, $sformatf("%s: only %0d cycles with both ports sending", where, counted));
    check(idle == 0, $sformatf("%s: %0d of %0d cycles with axis_tready high carried no beat",
                               where, idle, counted));
  endtask

  task automatic test_readback();
    longint held_beats;
    string order;
    int waited;

    sync_pulse();
    arm_all_ports(TRIGGER_ENABLE | BURST_ENABLE, 256);

    // ONE PORT ALONE
    note("one port alone");
    slice_write(5, CAPTURE_LENGTH, 200);
    grant(5, 20);
    send_burst(5, 14'h501, 4'd4, 5);
    snapshot(5, SNAPSHOT_AVERAGE);
    drain(2000, "one port");

    // PACKETS OF AN ODD NUMBER OF WORDS
    note("packets of an odd number of words");
    slice_write(5, CAPTURE_LENGTH, 6);
    grant(5, 10);
    drain(1000, "three-word window");
    slice_write(5, CAPTURE_LENGTH, 0);
    grant(5, 10);
    send_burst(5, 14'h502, 4'd2, 1);
    drain(1000, "one-word window and one-point record");

    // EIGHT PORTS WITH GAPS IN THE SAMPLES AND THE STREAM TOGGLING
    note("eight ports with gaps in the samples and the stream toggling");
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CAPTURE_LENGTH, 32'(2 * $urandom_range(8, 128)));
      sample_mode[port] = MODE_GAPS;
    end
    start_toggling();
    for (int port = 0; port < PORTS; port++) begin
      grant(port, 30);
    end
    bursts_on_all(2, 12);
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, (port % 2 == 0) ? SNAPSHOT_AVERAGE : SNAPSHOT_PEAK);
    end
    for (int port = 0; port < PORTS; port++) begin
      grant(port, 40);
    end
    while (threads_running != 1) begin
      @(edge_tick);
    end
    drain(8000, "eight ports");
    stream_toggling = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      sample_mode[port] = MODE_FULL;
    end
    while (threads_running != 0) begin
      @(edge_tick);
    end

    // ROUND ROBIN WITH THE STREAM THROTTLED
    // The windows start 100 samples back, so every port holds beats from the
    // start and none can overrun at half the stream rate.
    note("round robin with the stream throttled");
    start_toggling();
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CAPTURE_LENGTH, 512);
    end
    for (int port = 0; port < PORTS; port++) begin
      grant(port, -100);
    end
    wait_all_sending(3000, "readback, stream throttled");
    u_stream.logged_ports.delete();
    u_stream.log_ports = 1'b1;
    waited = 0;
    while (u_stream.log_ports && waited < 6000) begin
      @(edge_tick);
      waited++;
    end
    u_stream.log_ports = 1'b0;
    check_round_robin("readback, stream throttled", PORTS);
    stream_toggling = 1'b0;
    while (threads_running != 0) begin
      @(edge_tick);
    end
    drain(6000, "windows with the stream throttled");

    // TWO PORTS AT FULL RATE
    // With two or more ports sending, every cycle with axis_tready high
    // carries a full beat (Interface specification, section AXI4-Stream
    // output). Two ports in different columns read windows that lie wholly in
    // the ring, so each slice has its words ready from the start. Cycles are
    // counted while both packets are past their first 16 words and short of
    // their last 34, so that neither port is starting or ending.
    note("two ports at full rate");
    slice_write(1, CAPTURE_LENGTH, 1024);
    slice_write(6, CAPTURE_LENGTH, 1024);
    grant(1, -1400);
    grant(6, -1400);
    full_rate_pair(1, 6, 1024 / 2 + 2);
    drain(4000, "two ports at full rate");

    // ORDER OF WAITING PACKETS
    note("order of waiting packets");
    slice_write(2, CAPTURE_LENGTH, 32);
    packet_order[2].delete();
    snapshot(2, SNAPSHOT_PEAK);
    while (u_stream.open_packet[2] == null || u_stream.open_packet[2].words.size() < 16) begin
      @(edge_tick);
    end
    next_tready = 1'b0;
    grant(2, 4);
    send_burst(2, 14'h201, 4'd3, 3);
    cycles(60);
    next_tready = 1'b1;
    drain(2000, "waiting packets");
    order = "";
    foreach (packet_order[2][index]) begin
      order = {order, $sformatf("%0d", packet_order[2][index])};
    end
    check(order == "314", $sformatf("port 2 sent packet types in the order %s, expected 314", order));

    // PORT_ENABLE
    note("port_enable");
    write_register(TOP_PORT_ENABLE, 32'h000000ef);
    slice_write(3, CAPTURE_LENGTH, 32);
    slice_write(4, CAPTURE_LENGTH, 32);
    held_beats = u_stream.beats_of_port[4];
    grant(4, 8);
    grant(3, 8);
    cycles(300);
    check(u_stream.beats_of_port[4] == held_beats, "port 4 sent beats while PORT_ENABLE left it out");
    check(expected_windows[3].size() == 0, "port 3 window did not arrive while port 4 was disabled");
    write_register(TOP_PORT_ENABLE, 32'h000000ff);
    drain(2000, "port enabled again");

    // COUNTERS
    note("counters");
    expect_mirror(TOP_BEAT_COUNT);
    expect_mirror(TOP_GRANT_COUNT);
    expect_mirror(TOP_PORT_ENABLE);
    expect_quiet_status(5);

    // WINDOWS BEHIND SNAPSHOTS
    // The sign-off allows twelve runs, so this part rides on the readback run
    test_snapshot_window();
  endtask

  //==========================================================================
  // APB AND REGISTERS
  //==========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] frames;
    logic [15:0] address;
    int port;
    int word;
    logic [15:0] unused_top [5] = '{16'h0014, 16'h0018, 16'h0020, 16'h0400, 16'h0ffc};
    int unused_words [8] = '{'h00b, 'h00c, 'h00f, 'h013, 'h02f, 'h030, 'h100, 'h3ff};
    logic [15:0] error_addresses [6] = '{16'h9000, 16'h9028, 16'h9010, 16'ha004, 16'hc000, 16'hfffc};
    int kinds [10] = '{CONTROL, PRETRIGGER, CAPTURE_LENGTH, AVERAGE_SHIFT, SLICE_SCRATCH,
                       MATCH + 4, MASK + 20, ARM + 28, MATCH + 28, ARM};

    // RESET VALUES
    note("reset values");
    check_registers(0, "after reset");
    for (int word_index = 0; word_index < 'h30; word_index++) begin
      expect_mirror(slice_address(7, word_index));
    end

    // UNUSED ADDRESSES
    note("unused addresses");
    foreach (unused_top[index]) begin
      write_register(unused_top[index], 32'hffffffff);
      expect_register(unused_top[index], 32'h0, "unused");
    end
    foreach (unused_words[index]) begin
      port = $urandom_range(0, 7);
      write_register(slice_address(port, unused_words[index]), 32'hffffffff);
      expect_register(slice_address(port, unused_words[index]), 32'h0, "unused");
    end

    // ADDRESSES OUTSIDE EVERY REGION
    note("addresses outside every region");
    write_register(TOP_SCRATCH, 32'h13572468);
    slice_write(0, SLICE_SCRATCH, 32'h24681357);
    slice_write(7, SLICE_SCRATCH, 32'h11223344);
    foreach (error_addresses[index]) begin
      write_register(error_addresses[index], 32'hdeadbeef, 4'hf, APB_ERROR);
      read_register(error_addresses[index], data, APB_ERROR);
    end
    address = 16'h9000 + 16'($urandom_range(0, 'h6fff));
    write_register(address, 32'hdeadbeef, 4'hf, APB_ERROR);
    read_register(address, data, APB_ERROR);
    expect_mirror(TOP_SCRATCH);
    expect_mirror(slice_address(0, SLICE_SCRATCH));
    expect_mirror(slice_address(7, SLICE_SCRATCH));
    expect_mirror(slice_address(0, CONTROL));

    // BYTE STROBES
    note("byte strobes");
    write_register(TOP_SCRATCH, $urandom);
    for (int strobe = 1; strobe < 16; strobe++) begin
      write_register(TOP_SCRATCH, $urandom, 4'(strobe));
      expect_mirror(TOP_SCRATCH);
    end
    write_register(TOP_PORT_ENABLE, 32'h0000005a, 4'h1);
    expect_mirror(TOP_PORT_ENABLE);
    write_register(TOP_PORT_ENABLE, 32'hffffff00, 4'he);
    expect_mirror(TOP_PORT_ENABLE);
    write_register(TOP_PORT_ENABLE, 32'h000000ff, 4'h1);
    foreach (kinds[index]) begin
      port = $urandom_range(0, 7);
      word = kinds[index];
      slice_write(port, word, $urandom);
      slice_write(port, word, $urandom, 4'(1 << $urandom_range(0, 3)));
      expect_mirror(slice_address(port, word));
      slice_write(port, word, $urandom, 4'($urandom_range(0, 15)));
      expect_mirror(slice_address(port, word));
      slice_write(port, word, $urandom, 4'h0);
      expect_mirror(slice_address(port, word));
    end

    // LOW ADDRESS BITS ARE IGNORED
    note("low address bits are ignored");
    write_register(TOP_SCRATCH | 16'h3, 32'h0badcafe);
    expect_mirror(TOP_SCRATCH);
    expect_register(slice_address(3, SLICE_SCRATCH) | 16'h2, mirror_scratch[3], "SCRATCH by an unaligned address");

    // WRITES TO READ-ONLY REGISTERS
    note("writes to read-only registers");
    write_register(TOP_ID, 32'hffffffff);
    write_register(TOP_GRANT_COUNT, 32'hffffffff);
    write_register(TOP_BEAT_COUNT, 32'hffffffff);
    expect_mirror(TOP_ID);
    expect_mirror(TOP_GRANT_COUNT);
    expect_mirror(TOP_BEAT_COUNT);

    // The byte strobe writes may have enabled the spectrum of port 6, and
    // FRAME_COUNT stands still only once it is off again
    slice_write(6, CONTROL, 32'h0);
    cycles(1000);
    slice_read(6, FRAME_COUNT, frames);
    for (int index = STATUS; index <= FRAME_COUNT; index++) begin
      if (index != PRETRIGGER && index != CAPTURE_LENGTH && index != AVERAGE_SHIFT && index != COMMAND) begin
        slice_write(6, index, 32'hffffffff);
        expect_mirror(slice_address(6, index));
      end
    end
    expect_slice(6, STATUS, 32'h0, "STATUS after a write");
    expect_slice(6, FRAME_COUNT, frames, "FRAME_COUNT after a write");

    // SCRATCH OF EVERY SLICE
    note("scratch of every slice");
    for (int index = 0; index < PORTS; index++) begin
      slice_write(index, SLICE_SCRATCH, $urandom);
    end
    for (int index = 0; index < PORTS; index++) begin
      expect_mirror(slice_address(index, SLICE_SCRATCH));
    end

    // COMMAND
    note("command");
    expect_slice(0, COMMAND, 32'h0, "COMMAND");
    slice_write(0, COMMAND, 32'h0000000f, 4'he);
    expect_slice(0, COMMAND, 32'h0, "COMMAND after a write");

    // COUNTERS AND THEIR CLEAR
    note("counters and their clear");
    slice_write(0, ARM, ARMED | REPEAT);
    slice_write(0, CONTROL, TRIGGER_ENABLE | SPECTRUM_ENABLE | BURST_ENABLE);
    for (int index = 0; index < 3; index++) begin
      grant_raw(grant_word(0, 32'(1000 * index), 14'h0, 4'h0, 11'd0), PLAN_DROPPED);
    end
    sync_pulse();
    send_burst(0, 14'h0a1, 4'd2, 4, 1'b0);
    send_burst(0, 14'h0a2, 4'd5, 4);
    drain(2000, "lost record");
    slice_write(0, CAPTURE_LENGTH, 4094);
    next_tready = 1'b0;
    grant(0, 8, 14'h0, 4'h0, PLAN_MAY_OVERRUN);
    cycles(2400);
    next_tready = 1'b1;
    drain(6000, "overrun window");
    check(model_overruns[0] == 1, "port 0: a window with the stream stopped for 2,400 cycles did not overrun");
    slice_read(0, FRAME_COUNT, frames);
    check(frames > 0, "port 0 FRAME_COUNT is 0 with the spectrum enabled");
    expect_mirror(slice_address(0, DROPPED_GRANTS));
    expect_mirror(slice_address(0, OVERRUNS));
    expect_mirror(slice_address(0, LOST_RECORDS));
    slice_write(0, COMMAND, CLEAR_COUNTERS, 4'he);
    expect_mirror(slice_address(0, DROPPED_GRANTS));
    slice_write(0, COMMAND, CLEAR_COUNTERS);
    expect_mirror(slice_address(0, DROPPED_GRANTS));
    expect_mirror(slice_address(0, OVERRUNS));
    expect_mirror(slice_address(0, LOST_RECORDS));
    slice_read(0, FRAME_COUNT, data);
    check(data >= frames, $sformatf("port 0 FRAME_COUNT fell from %0d to %0d on clear counters", frames, data));
    snapshot(0, SNAPSHOT_AVERAGE);
    drain(2000, "snapshot by COMMAND");

    expect_mirror(TOP_GRANT_COUNT);
    expect_mirror(TOP_BEAT_COUNT);
  endtask

  //==========================================================================
  // RESETS
  //==========================================================================

  // Applies a core reset and counts the cycles from the pin's release until map_ready is high
  task automatic reset_to_ready(output int edges);
    core_reset(64);
    edges = 0;
    while (map_ready !== 1'b1 && edges < 2000) begin
      @(negedge clk);
      edges++;
    end
    check(map_ready === 1'b1, "map_ready did not rise within 2,000 cycles of the reset");
  endtask

  task automatic test_resets();
    int full_port;
    int normal_edges;
    int bypassed_edges;

    // CORE RESET ALONE, IN MID-TRAFFIC, FROM A RANDOM STATE, AT ITS MINIMUM LENGTH
    note("core reset alone, in mid-traffic, from a random state, at its minimum length");
    sync_pulse();
    full_port = $urandom_range(0, 7);
    randomize_registers(full_port);
    set_entry(0, 0, 14'h0, 4'h0, 14'h0, 4'h0, ARMED | REPEAT);
    slice_write(0, PRETRIGGER, 0);
    slice_write(0, CAPTURE_LENGTH, 512);
    slice_write(0, CONTROL, TRIGGER_ENABLE | SPECTRUM_ENABLE | BURST_ENABLE);
    grant(0, 16);
    snapshot(4, SNAPSHOT_AVERAGE);
    for (int port = 1; port < 4; port++) begin
      threads_running++;
      fork
        automatic int lane = port;
        begin
          burst_on(lane, 3, 10);
          threads_running--;
        end
      join_none
    end
    cycles(150);
    fork
      core_reset(64);
      begin
        cycles(10);
        write_register(TOP_SCRATCH, 32'h600dcafe, 4'hf, APB_ERROR);
      end
      begin
        cycles(20);
        sync_pulse();
        grant_raw(grant_word(0, 32'd0, 14'h0, 4'h0, 11'd0), PLAN_AUTO);
      end
    join
    while (threads_running != 0) begin
      @(edge_tick);
    end
    settle_after_reset();
    check_registers(full_port, "after a core reset");
    cycles(300);

    // APB RESET ALONE, IN MID-TRAFFIC, AT ITS MINIMUM LENGTH
    note("apb reset alone, in mid-traffic, at its minimum length");
    sync_pulse();
    full_port = $urandom_range(0, 7);
    randomize_registers(full_port);
    set_entry(3, 0, 14'h0, 4'h0, 14'h0, 4'h0, ARMED | REPEAT);
    slice_write(3, PRETRIGGER, 0);
    slice_write(3, CAPTURE_LENGTH, 800);
    slice_write(3, CONTROL, TRIGGER_ENABLE | BURST_ENABLE);
    grant(3, 16);
    fork
      burst_on(3, 2, 10);
      burst_on(5, 3, 10);
      begin
        cycles(100);
        apb_reset(4);
      end
    join
    drain(3000, "APB reset in mid-traffic");
    check_registers(full_port, "after an APB reset");

    // BOTH RESETS TOGETHER, FROM A RANDOM STATE
    note("both resets together, from a random state");
    full_port = $urandom_range(0, 7);
    randomize_registers(full_port);
    both_resets(64);
    settle_after_reset();
    check_registers(full_port, "after both resets");

    // APB RESET INSIDE A LONGER CORE RESET
    note("apb reset inside a longer core reset");
    fork
      core_reset(100);
      begin
        cycles(20);
        apb_reset(4);
      end
    join
    settle_after_reset();
    check_registers((full_port + 1) % 8, "after overlapping resets");

    // TEST MODE
    // The reset synchronizers are bypassed, so map_ready comes back sooner
    // after the pin. The banks are not written in test mode, so a core reset
    // in functional mode follows before the next window.
    note("test mode");
    reset_to_ready(normal_edges);
    settle_after_reset();
    @(negedge clk);
    test_mode = 1'b1;
    write_register(TOP_SCRATCH, 32'h7e570001);
    slice_write(2, SLICE_SCRATCH, 32'h7e570002);
    reset_to_ready(bypassed_edges);
    $display("verden_sca_tb: map_ready high %0d cycles after the rst_n pin rises, %0d in test mode",
             normal_edges, bypassed_edges);
    check(bypassed_edges < normal_edges,
          $sformatf("test mode: map_ready high %0d cycles after the pin, %0d with the synchronizers in use",
                    bypassed_edges, normal_edges));
    settle_after_reset();
    expect_mirror(TOP_SCRATCH);
    expect_mirror(slice_address(2, SLICE_SCRATCH));
    expect_mirror(slice_address(2, CAPTURE_LENGTH));
    slice_write(2, SLICE_SCRATCH, 32'h7e570003);
    apb_reset(4);
    expect_mirror(slice_address(2, SLICE_SCRATCH));
    @(negedge clk);
    test_mode = 1'b0;
    core_reset(64);
    settle_after_reset();
    sync_pulse();
    set_entry(6, 0, 14'h0, 4'h0, 14'h0, 4'h0, ARMED | REPEAT);
    slice_write(6, CONTROL, TRIGGER_ENABLE);
    grant(6, 20);
    drain(2000, "window after the resets");
  endtask

  //==========================================================================
  // RESETS ACROSS AN APB TRANSFER
  //==========================================================================

  realtime reset_asserted_at = 0.0;

  // The APB reset falls at a falling pclk edge, the core reset anywhere in the pclk cycle
  task automatic timed_reset(int kind, int step);
    if (kind == 1) begin
      repeat (step) @(negedge pclk);
      presetn = 1'b0;
      reset_asserted_at = $realtime;
      repeat (4) @(negedge pclk);
      presetn = 1'b1;
    end else begin
      #(real'(step) * pclk_period + 0.37 * real'(step % 5) + 0.1);
      @(negedge clk);
      rst_n = 1'b0;
      if (kind == 2) begin
        presetn = 1'b0;
      end
      reset_asserted_at = $realtime;
      repeat (64) @(negedge clk);
      rst_n = 1'b1;
      presetn = 1'b1;
    end
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      0: return "core reset";
      1: return "APB reset";
      default: return "both resets";
    endcase
  endfunction

  function automatic bit value_allowed(logic [31:0] value, logic [31:0] allowed [$]);
    foreach (allowed[index]) begin
      if (value == allowed[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One access in flight while a reset starts step pclk cycles into it, then
  // an access in the first cycle after the reset ends. A port of -1 leaves the
  // register to the step.
  task automatic sweep_point(int kind, int step, int port = -1);
    logic [15:0] target;
    logic [31:0] known;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] data;
    logic [31:0] allowed [$];
    bit a_write;
    bit b_write;
    bit in_flight;
    bit carried;
    int outcome_a;
    int outcome_b;
    int tries;
    realtime end_a;
    bit first_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
    string where;

    first_b = 1'b0;
    target = (step % 2 == 0) ? slice_address(step % 8, SLICE_SCRATCH) : TOP_SCRATCH;
    if (port >= 0) begin
      target = slice_address(port, SLICE_SCRATCH);
    end
    known = $urandom;
    value_a = $urandom;
    value_b = $urandom;
    a_write = (step % 4) < 2;
    b_write = ((step + kind) % 2) == 0;
    where = $sformatf("%s at pclk cycle %0d of a %s", reset_name(kind), step, a_write ? "write" : "read");
    write_register(target, known);

    // The access after the reset starts as the reset pin rises, unless the
    // access in flight has not ended by then
    @(negedge pclk);
    threads_running = 2;
    fork
      begin
        u_apb.access(a_write, target, value_a, 4'hf, 1'b1, data_a, outcome_a);
        end_a = u_apb.last_end;
        threads_running--;
      end
      begin
        timed_reset(kind, step);
        if (u_apb.busy == 0) begin
          first_b = 1'b1;
          u_apb.access(b_write, target, value_b, 4'hf, 1'b1, data_b, outcome_b);
        end
        threads_running--;
      end
    join_none
    while (threads_running != 0) begin
      @(edge_tick);
    end
    data = data_a;

    // THE ACCESS IN FLIGHT
    in_flight = end_a > reset_asserted_at;
    if (!in_flight) begin
      check(outcome_a == APB_OKAY, $sformatf("%s: access done before the reset ended with %0d", where, outcome_a));
      if (!a_write) begin
        check(data == known, $sformatf("%s: read 0x%08h, expected 0x%08h", where, data, known));
      end
    end else if (kind == 0) begin
      if (outcome_a == APB_OKAY) begin
        check(end_a - reset_asserted_at <= pclk_period,
              $sformatf("%s: access completed without pslverr %0.1f ns after the reset", where,
                        end_a - reset_asserted_at));
        if (!a_write) begin
          check(data == known, $sformatf("%s: read 0x%08h, expected 0x%08h", where, data, known));
        end
      end else begin
        check(outcome_a == APB_ERROR, $sformatf("%s: access in flight ended with outcome %0d", where, outcome_a));
      end
    end

    // Values the register may hold before the next write
    if (a_write && !in_flight) begin
      allowed.push_back(kind == 1 ? value_a : 32'h0);
    end else begin
      allowed.push_back(kind == 1 ? known : 32'h0);
      if (a_write) begin
        allowed.push_back(value_a);
      end
    end

    // THE FIRST ACCESS AFTER THE RESET
    if (!first_b) begin
      u_apb.access(b_write, target, value_b, 4'hf, 1'b0, data_b, outcome_b);
    end
    data = data_b;
    if (kind == 1) begin
      check(outcome_b == APB_OKAY, $sformatf("%s: first access after it ended with outcome %0d", where, outcome_b));
    end else begin
      check(outcome_b == APB_OKAY || outcome_b == APB_ERROR,
            $sformatf("%s: first access after it ended with outcome %0d", where, outcome_b));
    end
    carried = b_write && outcome_b == APB_OKAY;
    if (!b_write && outcome_b == APB_OKAY) begin
      check(value_allowed(data, allowed), $sformatf("%s: first read after it returned 0x%08h", where, data));
    end

    // A core still leaving reset answers with pslverr, and the access must have no effect
    tries = 0;
    while (outcome_b == APB_ERROR && tries < 40) begin
      u_apb.access(1'b0, target, 32'h0, 4'h0, 1'b0, data, outcome_b);
      tries++;
      if (outcome_b == APB_OKAY) begin
        check(value_allowed(data, allowed),
              $sformatf("%s: register reads 0x%08h after accesses with pslverr", where, data));
      end
    end
    if (outcome_b != APB_OKAY) begin
      fail($sformatf("%s: no access completed without pslverr afterwards", where));
    end
    if (!carried) begin
      u_apb.access(1'b1, target, value_b, 4'hf, 1'b0, data, outcome_b);
      check(outcome_b == APB_OKAY, $sformatf("%s: write after the reset ended with %0d", where, outcome_b));
    end

    // Exactly once, so the value stays and no late write lands on it
    u_apb.access(1'b0, target, 32'h0, 4'h0, 1'b0, data, outcome_b);
    check(outcome_b == APB_OKAY && data == value_b,
          $sformatf("%s: register reads 0x%08h (outcome %0d), expected 0x%08h", where, data, outcome_b, value_b));
    cycles(100);
    u_apb.access(1'b0, target, 32'h0, 4'h0, 1'b0, data, outcome_b);
    check(outcome_b == APB_OKAY && data == value_b,
          $sformatf("%s: register changed to 0x%08h later, expected 0x%08h", where, data, value_b));
    mirror_write(target, value_b, 4'hf);
  endtask

  task automatic test_apb_resets();
    int transfer;
    write_register(slice_address(4, SLICE_SCRATCH), 32'h5a5a0001);
    transfer = u_apb.last_wait + 1;
    $display("verden_sca_tb: an undisturbed APB access takes %0d pclk cycles", transfer + 1);
    slice_write(2, CONTROL, BURST_ENABLE);
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step <= transfer + 1; step++) begin
        sweep_point(kind, step);
        if (kind != 1) begin
          wait_map_ready();
        end
      end
      expect_mirror(slice_address(2, CONTROL));
    end

    // APB RESETS WHILE THE FARTHEST SLICE ANSWERS
    // The reset clears the request one pclk cycle after it rose. An access to
    // slice 7 takes about as long in the core, so the request can fall before
    // the answer arrives. The two clocks drift from one attempt to the next.
    note("apb resets while the farthest slice answers");
    for (int attempt = 0; attempt < 4; attempt++) begin
      sweep_point(1, 3, 7);
    end
  endtask

  //==========================================================================
  // PAUSED SAMPLES
  //==========================================================================

  // Waits until every port with a sample limit has reached it
  task automatic wait_limits();
    bit waiting;
    do begin
      waiting = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (sample_limit[port] >= 0 && serial[port] < sample_limit[port]) begin
          waiting = 1'b1;
        end
      end
      if (waiting) begin
        @(edge_tick);
      end
    end while (waiting);
  endtask

  task automatic release_limits();
    for (int port = 0; port < PORTS; port++) begin
      sample_limit[port] = -1;
    end
  endtask

  // Bursts of two symbols on every port, apart cycles from start to start
  task automatic pair_bursts(int bursts, int apart);
    for (int port = 0; port < PORTS; port++) begin
      threads_running++;
      fork
        automatic int lane = port;
        begin
          for (int index = 0; index < bursts; index++) begin
            send_burst(lane, 14'($urandom), 4'($urandom_range(1, 6)), 2);
            cycles(apart - 8);
          end
          threads_running--;
        end
      join_none
    end
    while (threads_running != 0) begin
      @(edge_tick);
    end
  endtask

  // Every record of the bursts since records_before must have left, with none
  // lost and none waiting, while the samples are still paused
  task automatic expect_records_sent(longint records_before, int bursts, string where);
    logic [31:0] data;
    for (int port = 0; port < PORTS; port++) begin
      slice_read(port, STATUS, data);
      check(data[8:6] == 3'd0 && data[1] == 1'b0,
            $sformatf("%s: port %0d STATUS 0x%08h, expected no window open and no record waiting", where, port, data));
      expect_slice(port, LOST_RECORDS, 32'h0, $sformatf("LOST_RECORDS %s", where));
    end
    check(records_checked - records_before == longint'(bursts * PORTS),
          $sformatf("%s: %0d of %0d burst records sent", where, records_checked - records_before, bursts * PORTS));
  endtask

  task automatic test_spectrum_pause();
    int shift;
    int pauses [PORTS] = '{9, 1, 0, 30, 60, 100, 120, 200};
    int points [PORTS] = '{60, 4, 0, 16, 40, 100, 200, 220};
    longint commanded [PORTS];
    longint records_before;
    bit found;

    if (!load_spectrum_case(shift)) begin
      return;
    end

    // FIVE FRAMES, THEN A PAUSE EARLY IN THE SIXTH
    // Port 2 pauses at the frame's end, where the FFT drains by itself
    note("five frames, then a pause early in the sixth");
    start_table(shift, SPECTRUM_ENABLE);
    for (int port = 0; port < PORTS; port++) begin
      sample_limit[port] = serial[port] + 5 * 256 + pauses[port];
    end
    wait_limits();
    cycles(2000);
    for (int port = 0; port < PORTS; port++) begin
      expect_slice(port, FRAME_COUNT, 32'd5,
                   $sformatf("FRAME_COUNT with the samples paused %0d samples into frame 5", pauses[port]));
    end
    snapshots.delete();
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, SNAPSHOT_AVERAGE | SNAPSHOT_PEAK);
    end
    drain(3000, "snapshots during a pause after five frames");
    check(snapshots.size() == 2 * PORTS,
          $sformatf("pause after five frames: %0d of %0d snapshots checked", snapshots.size(), 2 * PORTS));
    foreach (snapshots[index]) begin
      check(snapshots[index].first_frames == 5 && snapshots[index].last_frames == 5,
            $sformatf("port %0d: snapshot of type %0d counts frames %0d to %0d, expected 5 (paused %0d samples into frame 5)",
                      snapshots[index].port, snapshots[index].kind, snapshots[index].first_frames,
                      snapshots[index].last_frames, pauses[snapshots[index].port]));
    end
    release_limits();
    cycles(300);

    // SNAPSHOT AND BURSTS DURING A PAUSE INSIDE A FRAME
    // Port 2 again pauses at the frame's end
    note("snapshot and bursts during a pause inside a frame");
    start_table(shift, SPECTRUM_ENABLE | BURST_ENABLE);
    for (int port = 0; port < PORTS; port++) begin
      sample_limit[port] = serial[port] + 2 * 256 + points[port];
    end
    wait_limits();
    cycles(50);
    snapshots.delete();
    records_before = records_checked;
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, SNAPSHOT_AVERAGE);
      commanded[port] = edge_count;
    end
    pair_bursts(6, 200);
    cycles(200);

    // The read of 128 words and one frame's update take about two frame
    // times. Four are allowed for the merge's share and the APB write.
    for (int port = 0; port < PORTS; port++) begin
      found = 1'b0;
      foreach (snapshots[index]) begin
        if (snapshots[index].port == port) begin
          found = 1'b1;
          $display("verden_sca_tb: port %0d snapshot trailer %0d cycles after its command", port,
                   snapshots[index].end_edge - commanded[port]);
          check(snapshots[index].end_edge - commanded[port] <= 1024,
                $sformatf("port %0d: average snapshot ended %0d cycles after its command, paused %0d samples into frame 2",
                          port, snapshots[index].end_edge - commanded[port], points[port]));
        end
      end
      if (!found) begin
        fail($sformatf("port %0d: average snapshot not ended %0d cycles after its command, paused %0d samples into frame 2",
                       port, edge_count - commanded[port], points[port]));
      end
    end
    expect_records_sent(records_before, 6, "after six bursts during a pause inside a frame");
    release_limits();
    drain(3000, "snapshot and bursts after the pause");

    // PAUSES INSIDE THE PERIODS OF EVERY STAGE
    note("pauses inside the periods of every stage");
    start_table(shift, SPECTRUM_ENABLE);
    plan_stage_pauses(STAGE_PAUSE_FRAMES);
    for (int step = 0; step < 2; step++) begin
      wait_for_map(0, table_origin + 32'(256 * (4 * step + 4) + 60));
      for (int port = 0; port < PORTS; port++) begin
        snapshot(port, ((step + port) % 2 == 0) ? SNAPSHOT_AVERAGE : SNAPSHOT_PEAK);
      end
      drain(4000, "snapshots between pauses inside the stages' periods");
    end
    wait_limits();
    cycles(600);
    for (int port = 0; port < PORTS; port++) begin
      check(hold_index[port].size() == 0 && hold_left[port] == 0,
            $sformatf("port %0d: %0d pauses left at the end of the frames", port, hold_index[port].size()));
      expect_slice(port, FRAME_COUNT, 32'(STAGE_PAUSE_FRAMES), "FRAME_COUNT after frames with pauses inside the stages' periods");
    end
    snapshots.delete();
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, SNAPSHOT_AVERAGE | SNAPSHOT_PEAK);
    end
    drain(3000, "snapshots after frames with pauses inside the stages' periods");
    check(snapshots.size() == 2 * PORTS,
          $sformatf("pauses inside the stages' periods: %0d of %0d snapshots checked", snapshots.size(), 2 * PORTS));
    foreach (snapshots[index]) begin
      check(snapshots[index].first_frames == STAGE_PAUSE_FRAMES && snapshots[index].last_frames == STAGE_PAUSE_FRAMES,
            $sformatf("port %0d: snapshot of type %0d counts frames %0d to %0d after %0d frames with pauses",
                      snapshots[index].port, snapshots[index].kind, snapshots[index].first_frames,
                      snapshots[index].last_frames, STAGE_PAUSE_FRAMES));
    end
    release_limits();
    for (int port = 0; port < PORTS; port++) begin
      spectrum_checks[port] = 1'b0;
    end
  endtask

  // Each frame pauses inside the drains of stages 3 and 4 of the frame before
  // it, at a position of the stage's half period that moves from frame to frame
  // and port to port, and once more in the last 16 samples for the short
  // stages. A pause delays the rest of the frame against that drain, so the
  // pauses ahead of the stage 4 one together stay below 16 - its position.
  // The samples stop at the end of the last frame.
  function automatic void plan_stage_pauses(int frames);
    longint start;
    int stage3;
    int stage4;
    int lead;
    for (int port = 0; port < PORTS; port++) begin
      hold_index[port].delete();
      hold_length[port].delete();
      hold_left[port] = 0;
      sample_limit[port] = serial[port] + 256 * frames;
      for (int frame = 0; frame < frames; frame++) begin
        start = serial[port] + 256 * frame;
        stage3 = 2 * ((3 * frame + 5 * port) % 16);
        stage4 = 2 * ((frame + 3 * port) % 8);
        lead = $urandom_range(0, (14 - stage4 < 30 - stage3) ? 14 - stage4 : 30 - stage3);
        if (lead > 0) begin
          add_hold(port, start + 2 * $urandom_range(0, 95), lead);
        end
        add_hold(port, start + 192 + stage3, $urandom_range(1, 15 - stage4 - lead));
        add_hold(port, start + 224 + stage4, $urandom_range(1, 12));
        add_hold(port, start + 240 + 2 * $urandom_range(0, 7), $urandom_range(1, 8));
      end
    end
  endfunction

  function automatic void add_hold(int port, longint index, int length);
    hold_index[port].push_back(index);
    hold_length[port].push_back(length);
  endfunction

  task automatic test_grant_reach();
    int ages [PORTS] = '{1792, 1793, 1791, 1792, 1793, 1792, 1793, 1792};
    longint first;
    longint stop [PORTS];
    logic [31:0] data;
    int waited;
    bit quiet;

    sync_pulse();
    arm_all_ports(TRIGGER_ENABLE, 400);
    for (int port = 0; port < PORTS; port++) begin
      while (serial[port] < usable_serial[port] + 2048) begin
        @(edge_tick);
      end
    end

    // GRANTS AT THE RING'S REACH, OPENED WITH THE SAMPLES PAUSED
    // Window A holds the stream while the samples stop at index stop, so
    // grant B, aged from stop - 1, opens in a cycle with no sample.
    note("grants at the ring's reach, opened with the samples paused");
    next_tready = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      align();
      first = serial[port] + 60;
      stop[port] = first + 500;
      sample_limit[port] = stop[port];
      grant_raw(grant_word(port, map_time(port, first), 14'h00a, 4'h0, 11'd1), PLAN_CAPTURED);
      grant_raw(grant_word(port, map_time(port, stop[port] - 1 - ages[port]), 14'h00b, 4'h0, 11'd2),
                (ages[port] > RING_REACH) ? PLAN_DROP_AT_OPEN : PLAN_CAPTURED);
    end
    wait_limits();
    cycles(40);

    // A GRANT FOR THE SAMPLE AFTER THE PAUSE WAITS FOR IT
    note("a grant for the sample after the pause waits for it");
    for (int port = 0; port < PORTS; port++) begin
      grant_raw(grant_word(port, map_time(port, stop[port]), 14'h00c, 4'h0, 11'd3), PLAN_CAPTURED);
    end
    next_tready = 1'b1;
    waited = 0;
    do begin
      @(edge_tick);
      waited++;
      quiet = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (expected_windows[port].size() > 1 || u_stream.open_packet[port] != null) begin
          quiet = 1'b0;
        end
      end
    end while (!quiet && waited < 4000);
    for (int port = 0; port < PORTS; port++) begin
      expect_slice(port, DROPPED_GRANTS, 32'(model_drops[port]),
                   $sformatf("DROPPED_GRANTS after a grant %0d samples behind the newest at its open", ages[port]));
      slice_read(port, STATUS, data);
      check(data[1] == 1'b0 && data[5:2] == 4'd1,
            $sformatf("port %0d STATUS 0x%08h with the samples paused before a queued grant's first, expected no window open and one grant queued",
                      port, data));
    end
    release_limits();
    drain(3000, "grants at the ring's reach");
    for (int port = 0; port < PORTS; port++) begin
      expect_quiet_status(port);
    end
  endtask

  task automatic test_window_pause();
    int lengths [PORTS] = '{2, 4, 6, 10, 16, 24, 32, 40};
    int split_lengths [PORTS] = '{12, 4, 6, 8, 10, 14, 20, 40};
    int split_holds [PORTS] = '{3, 1, 2, 3, 4, 1, 2, 3};
    longint base [PORTS];
    longint first;
    longint records_before;
    string parity_name;

    restart_stopped();
    arm_all_ports(TRIGGER_ENABLE | BURST_ENABLE, 256);
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CAPTURE_LENGTH, 32'(lengths[port]));
    end
    align();
    for (int port = 0; port < PORTS; port++) begin
      base[port] = serial[port];
      sample_mode[port] = MODE_FULL;
    end
    cycles(100);

    // WINDOWS WITH THE SAMPLES PAUSED AFTER THEIR LAST, FROM AN EVEN AND AN ODD FIRST SAMPLE
    for (int parity = 0; parity < 2; parity++) begin
      parity_name = (parity == 0) ? "even" : "odd";
      note($sformatf("windows from an %s first sample, with the samples paused after their last", parity_name));
      records_before = records_checked;
      for (int port = 0; port < PORTS; port++) begin
        align();
        first = serial[port] + 100;
        if ((first - base[port]) % 2 != parity) begin
          first++;
        end
        sample_limit[port] = first + lengths[port];
        grant_raw(grant_word(port, map_time(port, first), 14'(port), 4'h0, 11'(lengths[port])), PLAN_CAPTURED);
      end
      wait_limits();
      cycles(200);
      for (int port = 0; port < PORTS; port++) begin
        check(expected_windows[port].size() == 0 && u_stream.open_packet[port] == null,
              $sformatf("port %0d: window of %0d samples from an %s first sample not sent 200 cycles after its last sample",
                        port, lengths[port], parity_name));
      end
      cycles(300);
      pair_bursts(6, 150);
      cycles(200);
      expect_records_sent(records_before, 6, $sformatf("after six bursts behind a window from an %s first sample",
                                                       parity_name));
      release_limits();
      drain(3000, $sformatf("windows from an %s first sample", parity_name));
    end

    // WINDOWS FROM AN ODD FIRST SAMPLE, THE TWO SAMPLES OF EACH RING WORD APART
    // The second sample of every ring word in the window is held back, so the
    // reader waits on each word while its first sample sits in the packing
    // register. Only the last word may then be taken from there.
    note("windows from an odd first sample, with the two samples of each ring word apart");
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CAPTURE_LENGTH, 32'(split_lengths[port]));
    end
    align();
    for (int port = 0; port < PORTS; port++) begin
      first = serial[port] + 60;
      if ((first - base[port]) % 2 == 0) begin
        first++;
      end
      for (longint sample = first; sample < first + split_lengths[port]; sample += 2) begin
        add_hold(port, sample, split_holds[port]);
      end
      sample_limit[port] = first + split_lengths[port];
      grant_raw(grant_word(port, map_time(port, first), 14'(port), 4'h0, 11'(split_lengths[port])), PLAN_CAPTURED);
    end
    wait_limits();
    cycles(200);
    for (int port = 0; port < PORTS; port++) begin
      check(expected_windows[port].size() == 0 && u_stream.open_packet[port] == null,
            $sformatf("port %0d: window of %0d samples with split ring words not sent 200 cycles after its last sample",
                      port, split_lengths[port]));
      check(hold_index[port].size() == 0,
            $sformatf("port %0d: %0d holds left after the window's last sample", port, hold_index[port].size()));
    end
    release_limits();
    drain(3000, "windows with split ring words");
    for (int port = 0; port < PORTS; port++) begin
      expect_quiet_status(port);
    end
  endtask

  //==========================================================================
  // WINDOWS BEHIND A SNAPSHOT
  //==========================================================================

  // Every port sends a lead window, then a snapshot, and a grant that arrives
  // with the snapshot's header opens a window of 1,472 samples at age 0 behind
  // it. A short filler window follows on each port, so that all eight ports
  // send until the last of those windows has ended. The leads start at a frame
  // start, and their lengths step by 16 samples from port to port and by 8
  // from round to round, which moves the snapshots through a frame in steps of
  // 16 cycles at the merge's share.
  task automatic test_snapshot_window();
    longint base [PORTS];
    longint first_offset;
    longint last_offset;
    int spanning;

    restart_stopped();
    arm_all_ports(TRIGGER_ENABLE | SPECTRUM_ENABLE, 256);
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, AVERAGE_SHIFT, 1);
    end
    align();
    for (int port = 0; port < PORTS; port++) begin
      base[port] = serial[port];
      sample_mode[port] = MODE_FULL;
    end
    snapshots.delete();
    lead_lengths(0);
    for (int round = 0; round < 2; round++) begin
      snapshot_window_round(round, base);
    end

    // SNAPSHOT FRAMES AND COUNTERS
    // Frames start at sample indices that are multiples of 256
    note("snapshot frames and counters");
    check(snapshots.size() == 2 * PORTS,
          $sformatf("snapshot_window: %0d of %0d snapshots checked", snapshots.size(), 2 * PORTS));
    spanning = 0;
    foreach (snapshots[index]) begin
      first_offset = longint'(snapshots[index].first_map) + sync_serial[snapshots[index].port] -
                     base[snapshots[index].port];
      last_offset = longint'(snapshots[index].last_map) + sync_serial[snapshots[index].port] -
                    base[snapshots[index].port];
      check(first_offset % 256 == 0 && last_offset % 256 == 0 &&
            first_offset - 256 * longint'(snapshots[index].first_frames) ==
            last_offset - 256 * longint'(snapshots[index].last_frames),
            $sformatf("port %0d: snapshot of type %0d counts frames %0d to %0d at sample indices %0d to %0d",
                      snapshots[index].port, snapshots[index].kind, snapshots[index].first_frames,
                      snapshots[index].last_frames, first_offset, last_offset));
      if (snapshots[index].last_frames != snapshots[index].first_frames) begin
        spanning++;
      end
    end
    $display("verden_sca_tb: snapshot_window: %0d of %0d snapshots span more than one frame", spanning,
             snapshots.size());

    // Window trailers carry DROPPED_GRANTS, so only OVERRUNS is read
    for (int port = 0; port < PORTS; port++) begin
      expect_slice(port, OVERRUNS, 32'h0, "OVERRUNS after windows behind snapshots");
    end
  endtask

  task automatic lead_lengths(int round);
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CAPTURE_LENGTH, 32'(1100 + 16 * port + 8 * round));
    end
  endtask

  task automatic snapshot_window_round(int round, longint base [PORTS]);
    logic [31:0] start;
    longint first;

    // LEAD WINDOWS ON EVERY PORT
    note($sformatf("round %0d: lead windows on every port", round));
    while ((serial[0] - base[0]) % 256 != 0) begin
      @(edge_tick);
    end
    start = map_time(0, serial[0]) + 16;
    for (int port = 0; port < PORTS; port++) begin
      behind_snapshot[port] = 0;
      grant_raw(grant_word(port, start, 14'(port), 4'h1, 11'(round)), PLAN_CAPTURED);
    end
    wait_for_map(0, start + 1);

    // SNAPSHOTS WAITING BEHIND THE LEAD WINDOWS
    threads_running++;
    fork
      begin
        watch_snapshot_windows(round, base);
        threads_running--;
      end
    join_none
    for (int port = 0; port < PORTS; port++) begin
      snapshot(port, ((port + round) % 2 == 0) ? SNAPSHOT_AVERAGE : SNAPSHOT_PEAK);
      slice_write(port, CAPTURE_LENGTH, 1472);
      check(behind_snapshot[port] == 0,
            $sformatf("bench: port %0d sent its snapshot before its command and length were written", port));
    end

    // FILLER WINDOWS
    // The filler's first sample lies 3,000 samples after that of the window
    // before it, so it opens less than 1,072 samples old and cannot overrun.
    for (int port = 0; port < PORTS; port++) begin
      while (behind_snapshot[port] == 0 && threads_running != 0) begin
        @(edge_tick);
      end
    end
    cycles(12);
    for (int port = 0; port < PORTS; port++) begin
      slice_write(port, CAPTURE_LENGTH, 400);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (expected_windows[port].size() > 0) begin
        first = expected_windows[port][expected_windows[port].size() - 1].first_serial + 3000;
        grant_raw(grant_word(port, map_time(port, first), 14'(port), 4'h3, 11'(round)), PLAN_CAPTURED);
      end
    end
    while (threads_running != 0) begin
      @(edge_tick);
    end
    if (round == 0) begin
      lead_lengths(round + 1);
    end
    drain(6000, $sformatf("round %0d of windows behind snapshots", round));
  endtask

  // Grants each port's window when its snapshot header is seen, and measures
  // the snapshot's beats and the window header's delay from its first sample
  task automatic watch_snapshot_windows(int round, longint base [PORTS]);
    packet_c packet;
    packet_c snapshot_packet [PORTS];
    packet_c window_packet [PORTS];
    longint first [PORTS];
    longint idle_since [PORTS];
    longint grown_at [PORTS];
    int words_seen [PORTS];
    longint widest [PORTS];
    longint worst_idle;
    bit waiting;
    bit started;
    int waited;

    worst_idle = 0;
    started = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      idle_since[port] = -1;
      snapshot_packet[port] = null;
      window_packet[port] = null;
      widest[port] = 0;
    end
    waited = 0;
    do begin
      @(edge_tick);
      waited++;
      waiting = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        packet = u_stream.open_packet[port];
        case (behind_snapshot[port])
          0: begin
            if (packet != null && packet.kind != TYPE_WINDOW) begin
              snapshot_packet[port] = packet;
              grown_at[port] = edge_count;
              words_seen[port] = packet.words.size();
              grant(port, 5, 14'(port), 4'h2, PLAN_CAPTURED, 11'(round));
              first[port] = expected_windows[port][expected_windows[port].size() - 1].first_serial;
              behind_snapshot[port] = 1;
              started = 1'b1;
              $display("verden_sca_tb: round %0d port %0d: snapshot header at sample %0d of its frame", round,
                       port, (first[port] - 5 - base[port]) % 256);
            end
          end
          1: begin
            if (packet != null && packet.kind == TYPE_WINDOW) begin
              window_packet[port] = packet;
              behind_snapshot[port] = 2;
              $display("verden_sca_tb: round %0d port %0d: snapshot beats up to %0d cycles apart, window header %0d cycles after its first sample",
                       round, port, widest[port], edge_count - history_edge[port][int'(first[port] % HISTORY)]);
              check(widest[port] <= 16,
                    $sformatf("port %0d: snapshot beats %0d cycles apart with all eight ports sending (round %0d)",
                              port, widest[port], round));
            end
          end
          2: begin
            if (packet != window_packet[port]) begin
              behind_snapshot[port] = 3;
            end
          end
          default: ;
        endcase
        if (behind_snapshot[port] < 3) begin
          waiting = 1'b1;
        end
        if (snapshot_packet[port] != null && snapshot_packet[port].words.size() != words_seen[port]) begin
          words_seen[port] = snapshot_packet[port].words.size();
          if (edge_count - grown_at[port] > widest[port]) begin
            widest[port] = edge_count - grown_at[port];
          end
          grown_at[port] = edge_count;
          if (words_seen[port] == 130) begin
            snapshot_packet[port] = null;
          end
        end
      end

      // All eight ports must hold a packet while any of the windows is sent
      for (int port = 0; port < PORTS; port++) begin
        if (u_stream.open_packet[port] != null) begin
          idle_since[port] = -1;
        end else if (idle_since[port] < 0) begin
          idle_since[port] = edge_count;
        end else if (started && waiting && edge_count - idle_since[port] > worst_idle) begin
          worst_idle = edge_count - idle_since[port];
        end
      end
    end while (waiting && waited < 9000);
    check(!waiting, $sformatf("round %0d: the windows behind snapshots did not end in 9000 cycles", round));
    $display("verden_sca_tb: round %0d: longest time a port held no packet while the windows were sent: %0d cycles",
             round, worst_idle);
    check(worst_idle <= 16, $sformatf("bench: round %0d: a port held no packet for %0d cycles", round, worst_idle));
  endtask

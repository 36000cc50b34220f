module frb_tb;

  import frb_tb_pkg::*;

  frb_bench bench = new();

  // clocks and pins
  real core_period = 8.695;
  real fclk_period [4] = '{10.0, 10.011, 9.989, 10.004};
  real fclk_phase [4] = '{1.1, 3.7, 6.2, 8.9};
  real mclk_period = 10.0;
  bit  mclk_paused = 0;
  bit  core_paused = 0;

  logic       core_clk = 0;
  logic       fclk [4] = '{0, 0, 0, 0};
  logic       mclk = 0;
  logic       rst_n = 0;
  logic [7:0] rx_data [4] = '{0, 0, 0, 0};
  logic       rx_frame [4] = '{0, 0, 0, 0};
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [3:0] scan_in = 0;
  wire  [3:0] scan_out;
  wire        cap_clk;
  wire [15:0] cap_data;
  wire        cap_valid;

  frb_top dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .fclk_a     (fclk[0]),
    .rx_a_data  (rx_data[0]),
    .rx_a_frame (rx_frame[0]),
    .fclk_b     (fclk[1]),
    .rx_b_data  (rx_data[1]),
    .rx_b_frame (rx_frame[1]),
    .fclk_c     (fclk[2]),
    .rx_c_data  (rx_data[2]),
    .rx_c_frame (rx_frame[2]),
    .fclk_d     (fclk[3]),
    .rx_d_data  (rx_data[3]),
    .rx_d_frame (rx_frame[3]),
    .mclk       (mclk),
    .cap_clk    (cap_clk),
    .cap_data   (cap_data),
    .cap_valid  (cap_valid),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // core_clk also pauses only in its low phase
  initial begin
    #0.37;
    forever begin
      while (core_paused)
        #1.0;
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_fclk
    initial begin
      #(fclk_phase[p]);
      forever begin
        fclk[p] = 1;
        #(fclk_period[p] / 2.0);
        fclk[p] = 0;
        #(fclk_period[p] / 2.0);
      end
    end
  end

  // mclk pauses only in its low phase, so no pulse is cut short
  initial begin
    #2.9;
    forever begin
      while (mclk_paused)
        #1.0;
      mclk = 1;
      #(mclk_period / 2.0);
      mclk = 0;
      #(mclk_period / 2.0);
    end
  end

  // watchdog
  realtime watchdog_ns = 3000000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime >= watchdog_ns)
        bench.fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    end
  end

  // frame drivers
  bit port_busy [4] = '{0, 0, 0, 0};
  int barrier_waiting = 0;
  int barrier_generation = 0;
  int finished_ports = 0;

  // in test mode every port samples on core_clk, so its driver follows that clock
  for (genvar p = 0; p < 4; p++) begin : g_driver
    wire port_clock = test_mode ? core_clk : fclk[p];

    initial begin
      frame_t frame;
      int     generation;
      forever begin
        @(negedge port_clock);
        rx_frame[p] = 0;
        if (bench.frame_queue[p].size() == 0) begin
          port_busy[p] = 0;
          continue;
        end
        port_busy[p] = 1;
        frame = bench.frame_queue[p].pop_front();

        if (frame.kind == FRAME_END) begin
          finished_ports++;
          continue;
        end

        if (frame.kind == FRAME_BARRIER) begin
          generation = barrier_generation;
          barrier_waiting++;
          while (barrier_generation == generation)
            @(negedge port_clock);
          repeat (frame.gap)
            @(negedge port_clock);
          continue;
        end

        repeat (frame.gap)
          @(negedge port_clock);
        if (frame.serial != 0)
          bench.sent_time[frame.serial] = $realtime;
        for (int beat = 0; beat < frame.beats; beat++) begin
          if (beat > 0)
            @(negedge port_clock);
          rx_frame[p] = (beat == 0) || (beat == 1 && frame.kind == FRAME_CONFIG);
          rx_data[p] = frame.payload[47 - 8 * beat -: 8];
        end
      end
    end
  end

  // a barrier of a case file also waits for the link to fall quiet, so a START meets drained streams
  initial begin
    forever begin
      @(posedge core_clk);
      if (barrier_waiting > 0 && barrier_waiting + finished_ports == 4) begin
        wait_link_quiet(1500.0);
        barrier_waiting = 0;
        barrier_generation++;
      end
    end
  end

  task automatic wait_sent(int port);
    while (bench.frame_queue[port].size() != 0 || port_busy[port])
      @(posedge core_clk);
  endtask

  task automatic wait_all_sent();
    for (int p = 0; p < 4; p++)
      wait_sent(p);
  endtask

  task automatic wait_fclk(int port, int cycles);
    repeat (cycles) begin
      case (port)
        0: @(posedge fclk[0]);
        1: @(posedge fclk[1]);
        2: @(posedge fclk[2]);
        default: @(posedge fclk[3]);
      endcase
    end
  endtask

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  // capture link monitor
  logic [15:0] beats [4];
  int          beat_count = 0;
  logic [15:0] held_data;
  bit          hold_known = 0;
  realtime     hold_check_after = 0.0;
  realtime     link_check_from = 0.0;
  realtime     cap_fall_time = -1.0;
  realtime     change_first = -1.0;
  realtime     change_last = -1.0;

  always @(negedge cap_clk)
    cap_fall_time = $realtime;

  always @(cap_data or cap_valid) begin
    if (change_first < 0.0)
      change_first = $realtime;
    change_last = $realtime;
  end

  always @(negedge rst_n) begin
    beat_count = 0;
    hold_known = 0;
  end

  always @(posedge rst_n)
    link_check_from = $realtime + 3.0 * mclk_period;

  // a lane change is judged at the next cap_clk rising edge, against the falling edge before it
  always @(posedge cap_clk) begin
    realtime window;
    window = mclk_period / 4.0 < 1.0 ? mclk_period / 4.0 : 1.0;
    if (rst_n === 1'b1 && $realtime > link_check_from) begin
      if (change_first >= 0.0 && (change_first < cap_fall_time || change_last - cap_fall_time > window))
        bench.error($sformatf("capture lanes switched at %0.3f ns, away from the cap_clk falling edge at %0.3f ns",
                              change_first < cap_fall_time ? change_first : change_last, cap_fall_time));
      if (cap_valid === 1'b1) begin
        beats[beat_count] = cap_data;
        beat_count++;
        held_data = cap_data;
        hold_known = 1;
        if (beat_count == 4) begin
          beat_count = 0;
          bench.take_record({beats[0], beats[1], beats[2], beats[3]});
        end
      end else if (cap_valid === 1'b0) begin
        if (beat_count != 0) begin
          bench.error($sformatf("record cut after %0d beats", beat_count));
          beat_count = 0;
        end
        if (hold_known && $realtime > hold_check_after && cap_data !== held_data)
          bench.error($sformatf("cap_data changed from %04h to %04h between records", held_data, cap_data));
      end else begin
        bench.error($sformatf("cap_valid is %b", cap_valid));
      end
    end
    change_first = -1.0;
  end

  task automatic wait_link_quiet(realtime quiet_ns, realtime timeout_ns = 400000.0);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while ($realtime - bench.last_record_time < quiet_ns || cap_valid === 1'b1) begin
      @(posedge core_clk);
      if ($realtime > deadline)
        bench.fail($sformatf("the capture link did not fall quiet within %0.0f ns", timeout_ns));
    end
  endtask

  // every mandatory record arrives, then the optional ones that never came are let go
  task automatic wait_records(realtime timeout_ns = 400000.0);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (bench.all_pending_mandatory() != 0) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        bench.show_pending();
        bench.fail($sformatf("records missing after %0.0f ns", timeout_ns));
      end
    end
    wait_link_quiet(1000.0, timeout_ns);
    bench.check_required_gaps("after a reset that cleared a FIFO");
    bench.forget_expected();
  endtask

  // status records
  task automatic read_status(output logic [63:0] status);
    realtime deadline;
    bench.request_status();
    deadline = $realtime + 200000.0;
    while (bench.status_received < bench.status_requested) begin
      @(posedge core_clk);
      if ($realtime > deadline)
        bench.fail($sformatf("no status record after %0d requests", bench.status_requested));
    end
    status = bench.status_records[bench.status_records.size() - 1];
  endtask

  task automatic expect_status(string what, logic [63:0] expected_status, logic [63:0] care = '1);
    logic [63:0] status;
    read_status(status);
    if ((status & care) != (expected_status & care))
      bench.error($sformatf("%s: status %016h, expected %016h under mask %016h", what, status, expected_status, care));
  endtask

  task automatic check_counters(string what, logic [31:0] dropped = 32'h0);
    expect_status(what, status_word(4'hF, 1'b0, 1'b0, 1'b0, dropped, bench.nocontext_tally()),
                  CARE_COUNTERS | CARE_IDLE);
  endtask

  task automatic check_backpressure(string what, bit expected);
    logic [63:0] status;
    read_status(status);
    if (status[BACKPRESSURE_BIT] != expected)
      bench.error($sformatf("%s: link back-pressure bit %0d, expected %0d (status %016h)", what,
                            status[BACKPRESSURE_BIT], expected, status));
  endtask

  // 528 records with the link standing fill the record FIFO and leave records waiting behind it
  task automatic fill_record_fifo();
    mclk_paused = 1;
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 132, 3, 30, 0, 0);
    wait_all_sent();
    wait_ns(1000.0);
  endtask

  task automatic backpressure_episode();
    fill_record_fifo();
    mclk_paused = 0;
    wait_records();
  endtask

  // resets and runs
  // rst_n rises only once the drivers are idle, so no frame begun before the reset runs into the first cycles after it
  task automatic chip_reset(realtime duration = 60.0);
    rst_n = 0;
    #(duration);
    wait_all_sent();
    rst_n = 1;
    bench.chip_reset_seen();
  endtask

  task automatic begin_run(logic [31:0] lag, logic [3:0] enable = 4'hF);
    logic [63:0] status;
    bench.write_register(REG_LAG, lag);
    bench.write_register(REG_PORT_ENABLE, {28'h0, enable});
    bench.load_program();
    bench.start_run();
    read_status(status);
    if (!status[53] && !bench.program_halts)
      bench.error($sformatf("run did not start: status %016h", status));
  endtask

  task automatic fresh_run(logic [31:0] lag, logic [3:0] enable = 4'hF);
    bench.flush_frames();
    wait_all_sent();
    chip_reset(60.0 + 7.0 * bench.random_range(0, 7));
    wait_ns(100.0);
    begin_run(lag, enable);
  endtask

  // sustained workload from the case files
  task automatic test_workload();
    real rate;
    wait_ns(150.0);
    rst_n = 1;
    wait_ns(200.0);
    bench.load_case("workload");
    while (finished_ports != 4)
      @(posedge core_clk);
    wait_records();
    rate = bench.link_mrecords_per_s(256);
    $display("FIGURE link_mrecords_per_s %0.3f", rate);
    bench.note($sformatf("%0d records on the link", bench.link_records));
    if (rate < 24.9)
      bench.error($sformatf("the saturated link carried %0.3f M records/s", rate));
  endtask

  // the cases of tests/cases, one after the other, each from a chip reset
  task automatic test_cases(string names);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(start, i - 1);
        start = i + 1;
        bench.flush_frames();
        wait_all_sent();
        chip_reset(60.0);
        wait_ns(200.0);
        finished_ports = 0;
        bench.note($sformatf("case %s", name));
        bench.load_case(name);
        while (finished_ports != 4)
          @(posedge core_clk);
        wait_records();
      end
    end
  endtask

  // history hits and window refill, port by port, since an idle port's ring only keeps the newest spans
  task automatic test_history();
    longint cycle;
    longint start;
    int     steps [$];
    logic [63:0] status;
    bench.short_program();
    bench.flush_frames();
    chip_reset();
    wait_ns(100.0);
    bench.write_register(REG_LAG, 32'h0100_0000);
    bench.load_program();
    bench.start_run();
    bench.align_cycles(0);

    // port A follows START closely, so its first events wait for spans as they are written
    for (int i = 0; i < 120; i++) begin
      bench.port_cycle[0] += bench.random_range(1, 9);
      bench.send_event(0, bench.port_cycle[0], bench.random_mask(), i == 0 ? 8 : bench.random_range(0, 2));
    end
    wait_all_sent();
    wait_records();
    read_status(status);
    if (!status[53])
      bench.error($sformatf("run did not start: status %016h", status));

    // port B jumps by growing numbers of spans, past any window and across the ring
    steps = '{1, 1, 2, 3, 5, 8, 9, 12, 15, 16, 17, 20, 24, 33, 40, 64, 100, 150, 200, 240, 1, 1, 2, 300, 1, 0, 0, 17,
              120, 1, 3, 250, 2, 33, 0, 1};
    cycle = bench.latest_cycle();
    foreach (steps[i]) begin
      start = bench.span_start(cycle, steps[i]) + bench.random_range(0, 20);
      cycle = start > cycle ? start : cycle + 1;
      bench.send_event(1, cycle, bench.random_mask(), bench.random_range(0, 3));
    end
    bench.port_cycle[1] = cycle;
    wait_all_sent();
    wait_records();

    // port C sends bursts inside one span, then jumps
    cycle = bench.latest_cycle();
    for (int burst = 0; burst < 12; burst++) begin
      cycle = bench.span_start(cycle, bench.random_range(1, 30));
      for (int i = 0; i < 8; i++) begin
        cycle += bench.random_range(1, 2);
        bench.send_event(2, cycle, bench.random_mask(), 0);
      end
    end
    bench.port_cycle[2] = cycle;
    wait_all_sent();
    wait_records();

    // port D sends the last cycle of a span and the first of the next
    cycle = bench.latest_cycle();
    for (int i = 0; i < 40; i++) begin
      start = bench.span_start(cycle, bench.random_range(1, 4));
      bench.send_event(3, start - 1, bench.random_mask(), bench.random_range(0, 2));
      bench.send_event(3, start, bench.random_mask(), 0);
      cycle = start;
    end
    bench.port_cycle[3] = cycle;
    wait_all_sent();
    wait_records();

    // each port in turn jumps by random numbers of spans within the ring
    for (int p = 0; p < 4; p++) begin
      cycle = bench.latest_cycle();
      for (int i = 0; i < 60; i++) begin
        start = bench.span_start(cycle, bench.random_range(0, 200)) + bench.random_range(0, 30);
        cycle = start > cycle ? start : cycle + 1;
        bench.send_event(p, cycle, bench.random_mask(), bench.random_range(0, 3));
      end
      bench.port_cycle[p] = cycle;
      wait_all_sent();
      wait_records();
    end

    // all four ports together, each within a few spans of the others
    bench.align_cycles(bench.latest_cycle());
    for (int round = 0; round < 20; round++)
      for (int p = 0; p < 4; p++)
        bench.traffic(p, 6, 1, 60, 0, 2);
    wait_all_sent();
    wait_records();
    check_counters("after history traffic");

    // spans of millions of cycles carry the cycle numbers of all ports together through every bit and across 2^32
    long_spans();
    cycle = 0;
    for (int i = 0; i < 120; i++) begin
      start = bench.span_start(cycle, bench.random_range(0, 40)) + bench.random_range(0, 2000);
      cycle = start > cycle ? start : cycle + 1;
      for (int p = 0; p < 4; p++)
        bench.send_event(p, cycle + p, bench.random_mask(), 0);
    end
    wait_all_sent();
    wait_records();
    bench.note($sformatf("long spans reached cycle %0d", cycle));
    check_counters("after long spans");

    coarse_segments();
    coarse_boundaries();
    end_at_segment();
    markers_before_search();
  endtask

  // port A jumps into every coarse segment of its full, wrapped ring in three sweeps of five, one and eleven
  // segments a jump, so each segment is met with the others both older and newer than it
  task automatic coarse_segments();
    longint cycle;
    int     index;
    int     offset;
    int     lowest;
    int     ahead;
    int     strides [3] = '{5, 1, 11};
    bench.short_program();
    fresh_run(32'd64);
    bench.align_cycles(0);

    // the ring address of a span is its number since START, modulo 256
    index = 2;
    cycle = bench.cycle_in_span(0, index);
    bench.send_event(0, cycle, bench.random_mask(), 0);
    foreach (strides[k]) begin
      for (int i = 0; i < 16; i++) begin
        offset = index % 16;
        lowest = offset + 6 - 16 * strides[k];
        ahead = 16 * strides[k] - offset + bench.random_range(lowest > 0 ? lowest : 0, 15);
        cycle = bench.cycle_in_span(cycle, ahead);
        index += ahead;

        // the gap lets the sequencer fill the ring again behind each jump
        bench.send_event(0, cycle, bench.random_mask(), i == 0 && k == 0 ? 600 : 2 * ahead + 40);
      end
    end
    bench.port_cycle[0] = cycle;
    wait_all_sent();
    wait_records();
    bench.note($sformatf("coarse segments: port A reached span %0d", index));
    check_counters("after the coarse segments");
  endtask

  // Spans of 16,000,000 cycles put each multiple of 2^28 inside a coarse segment, so the coarse compare of that
  // segment turns on one upper bit: bit 28 for odd multiples, bits 29 to 31 for even ones. Each boundary is
  // approached from five spans before the previous segment, so the coarse pick chooses between the two segments.
  // The multiples below reach every segment of the ring with both kinds.
  task automatic coarse_boundaries();
    longint count;
    longint boundary;
    longint index;
    longint approach;
    longint cycle;
    int     multiples [$];
    count = 16000000;
    bench.define_program(0, 0);
    bench.add_span(I_VEC, 'h2468A, count);
    bench.add_span(I_RPT, 'h13579, count);
    bench.add_span(I_SCAN, 'h0F0F0, count);
    bench.add_span(I_VEC, 'hEDCBA, count);
    fresh_run(32'd64);
    bench.align_cycles(0);
    for (int m = 3; m < 64; m += 2)
      multiples.push_back(m);
    for (int m = 66; m < 127; m += 2)
      multiples.push_back(m);

    foreach (multiples[i]) begin
      boundary = longint'(multiples[i]) << 28;
      index = boundary / count;
      approach = (index - index % 16 - 21) * count + bench.random_range(0, 1000000);
      if (approach > bench.port_cycle[3])
        for (int p = 0; p < 4; p++)
          bench.send_event(p, approach + p, bench.random_mask(), 0);
      cycle = boundary + bench.random_range(0, 5000);
      for (int p = 0; p < 4; p++) begin
        bench.send_event(p, cycle + p, bench.random_mask(), 80);
        bench.port_cycle[p] = cycle + p;
      end
    end
    wait_all_sent();
    wait_records();
    check_counters("after the coarse boundaries");
  endtask

  // Each port's event waits past the newest span until the end span is written at ring entry 240, the first of a
  // coarse segment. The coarse pick taken a cycle earlier still ends at the segment before, whose last span must not
  // be taken for the event's. The events arrive 15, 30 and 45 spans ahead of the end span. A waiting event lets its
  // window walk towards the newest span at a span a cycle, so an event that came much earlier would meet a window that
  // has caught up. The arrival is therefore timed from the span rate and start latency that probes on port A measure,
  // not from a fixed delay.
  task automatic end_at_segment();
    realtime started;
    realtime seen [2];
    realtime span_ns;
    realtime delay;
    realtime latency;
    int      probe_spans [2] = '{60, 180};
    int      first;
    int      found;
    int      serial;
    bench.define_program(240, 1);
    bench.add_span(I_VEC, 'h3C000, 16);

    // a probe waits until the span after its own is written, so its record dates that span
    fresh_run(32'h0100_0000);
    started = $realtime;
    first = bench.record_ports.size();
    foreach (probe_spans[k])
      bench.send_event(0, probe_spans[k] * 16 + 8, bench.random_mask(), 0);
    wait_all_sent();
    wait_records();
    found = 0;
    for (int i = first; i < bench.record_ports.size() && found < 2; i++) begin
      if (bench.record_ports[i] == 0) begin
        seen[found] = bench.record_times[i] - started;
        found++;
      end
    end
    if (found != 2)
      bench.fail($sformatf("%0d records of the span probes on port A", found));
    span_ns = (seen[1] - seen[0]) / (probe_spans[1] - probe_spans[0]);
    if (span_ns <= 0.0)
      bench.fail("the span probes gave no span rate");

    // a window hit times the way in and out of the chip, which both the probe records and the events carry
    first = bench.record_ports.size();
    serial = bench.next_serial;
    bench.send_event(0, probe_spans[1] * 16 + 12, bench.random_mask(), 0);
    wait_all_sent();
    wait_records();
    if (bench.record_ports.size() != first + 1 || !bench.sent_time.exists(serial))
      bench.fail("no record of the window hit on port A");
    latency = bench.record_times[first] - bench.sent_time[serial];
    bench.note($sformatf("span %0d seen %0.1f ns into the run, one span per %0.2f ns, %0.1f ns from frame to record",
                         probe_spans[0] + 1, seen[0], span_ns, latency));

    for (int ahead = 15; ahead <= 45; ahead += 15) begin
      fresh_run(32'h0100_0000);
      delay = seen[0] + (240 - ahead - 1 - probe_spans[0]) * span_ns - latency;
      wait_ns(delay > 0.0 ? delay : 0.0);
      for (int p = 0; p < 4; p++)
        bench.send_event(p, 240 * 16 + 5 + p, bench.random_mask(), 0, CONTEXT_NONE);
      wait_all_sent();
      wait_records();
    end
    check_counters("after an end span at a coarse segment");
  endtask

  // History hits seven spans apart take longer than the frames that bring them, so a backlog builds behind them. Two
  // time markers 24 spans past the last hit and an event 40 spans past it wait in that backlog, and the event becomes
  // the head in the cycle in which the second marker leaves. The coarse pick taken for that marker ends at the
  // marker's segment, so a search bounded by it would give the event the last span of that segment.
  task automatic markers_before_search();
    longint cycle;
    longint marker;
    int     hits [2] = '{12, 20};
    foreach (hits[k]) begin
      bench.short_program();
      fresh_run(32'h0100_0000);
      bench.align_cycles(0);
      cycle = bench.cycle_in_span(0, 2);
      for (int p = 0; p < 4; p++)
        bench.send_event(p, cycle, bench.random_mask(), 0);
      wait_all_sent();
      wait_records();

      // the ring fills before the backlog starts
      wait_ns(5000.0);
      for (int i = 0; i < hits[k]; i++) begin
        cycle = bench.cycle_in_span(cycle, 7);
        for (int p = 0; p < 4; p++)
          bench.send_event(p, cycle, bench.random_mask(), 0);
      end
      marker = bench.span_start(cycle, 24);
      for (int p = 0; p < 4; p++) begin
        bench.send_marker(p, marker, 0);
        bench.send_marker(p, marker + 1, 0);
      end
      cycle = bench.span_start(cycle, 40) + 1;
      for (int p = 0; p < 4; p++)
        bench.send_event(p, cycle, bench.random_mask(), 0);
      bench.align_cycles(cycle);
      wait_all_sent();
      wait_records(20000.0);
    end
    check_counters("after markers ahead of a search");
  endtask

  task automatic long_spans(logic [31:0] lag = 32'h0100_0000);
    bench.define_program(3, 0);
    bench.add_span(I_VEC, 'h12345, 'h0FFFFF);
    bench.add_span(I_RPT, 'hABCDE, 'h3FFFFF);
    bench.add_span(I_SCAN, 'h55555, 'h1FFFFF);
    bench.add_span(I_VEC, 'hFFF00, 'h0ABCDE);
    fresh_run(lag);
    bench.align_cycles(0);
  endtask

  // the ports take turns over long spans, so the last ones stay silent while the tester moves on by more than 2^31
  task automatic test_silent_port();
    longint cycle;
    longint start;
    long_spans();
    for (int p = 0; p < 4; p++) begin
      cycle = bench.latest_cycle();
      for (int i = 0; i < 40; i++) begin
        start = bench.span_start(cycle, bench.random_range(0, 40)) + bench.random_range(0, 2000);
        cycle = start > cycle ? start : cycle + 1;
        bench.send_event(p, cycle, bench.random_mask(), bench.random_range(0, 3));
      end
      bench.port_cycle[p] = cycle;
      wait_all_sent();
      wait_records();
      bench.note($sformatf("port %0d reached cycle %0d", p, cycle));
    end
    check_counters("after the silent ports");
  endtask

  // cycle numbers across 2^32, with markers paced so that the replay keeps up, or back to back
  task automatic test_wrap(bit paced);
    longint wrap;
    longint boundary;
    longint far;
    bench.define_program(0, 0);
    bench.add_span(I_VEC, 'h00100, 'hFFFFFF);
    bench.add_span(I_RPT, 'h0ABCD, 'hFFFFFF);
    bench.add_span(I_SCAN, 'hF0F0F, 'hFFFFFF);
    fresh_run(32'h0800_0000);
    wrap = 64'h1_0000_0000;

    for (int k = 1; k < 16; k++)
      for (int p = 0; p < 4; p++)
        bench.send_marker(p, longint'(k) << 28, paced ? 100 : 0);

    boundary = bench.span_start(wrap - 1, 1);
    for (int p = 0; p < 4; p++) begin
      bench.port_cycle[p] = wrap - 2100 + p;
      while (bench.port_cycle[p] < wrap + 2000) begin
        bench.send_event(p, bench.port_cycle[p], bench.random_mask(), bench.random_range(0, 2));
        bench.port_cycle[p] += bench.random_range(20, 60);
      end
      bench.send_event(p, wrap + 40000 + p, bench.random_mask(), 0);
      bench.send_event(p, boundary - 1, bench.random_mask(), 0);
      bench.send_event(p, boundary, bench.random_mask(), 0);
      bench.send_event(p, boundary + 1023 + p, bench.random_mask(), 0);
      bench.send_event(p, boundary + 1024 + p, bench.random_mask(), 0);
      bench.port_cycle[p] = bench.span_start(boundary, 1) + 5;
      bench.send_event(p, bench.port_cycle[p], bench.random_mask(), 0);
    end
    wait_all_sent();
    wait_records();

    // beyond the end span that STOP gives
    bench.stop_run();
    wait_all_sent();
    wait_ns(2000.0);
    for (int p = 0; p < 4; p++) begin
      far = bench.port_cycle[p] + (longint'(1) << 30) + (longint'(1) << 27);
      bench.send_event(p, far, bench.random_mask(), 0, CONTEXT_NONE);
    end
    wait_all_sent();
    wait_records();
    check_counters("after the wrap");
  endtask

  // event FIFO overflow and the dropped flag
  task automatic test_overflow();
    logic [63:0] status;
    int          lost [4];
    int          first_gaps;
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);

    // a cut-off frame is not counted, a configuration frame on ports B to D is, and the next event carries the flag
    bench.push_frame(0, FRAME_CUT, 48'h0000_0005_0001, 0);
    bench.frame_queue[0][bench.frame_queue[0].size() - 1].beats = 3;
    bench.traffic(0, 4, 5, 30, 0, 0);
    for (int gap = 0; gap < 6; gap++) begin
      bench.push_frame(1, FRAME_CONFIG, {OP_STOP, 12'h0, 32'h0}, 0);
      bench.port_cycle[1] = bench.span_start(bench.port_cycle[1], 10 * gap + 1) + 7;
      bench.send_event(1, bench.port_cycle[1], bench.random_mask(), gap, CONTEXT_EXACT, 0, 0, 0, FLAG_SET);
      bench.traffic(1, 2, 5, 30, 0, 4);
      bench.push_frame(2, FRAME_CONFIG, {OP_STATUS, 12'h0, 32'h0}, 0);
      bench.traffic(2, 1, 5, 30, gap, gap, CONTEXT_EXACT, 0, 0, 0, FLAG_SET);
      bench.traffic(2, 2, 5, 30, 0, 4);
      bench.push_frame(3, FRAME_CONFIG, {OP_START, 12'h0, 32'h0}, 0);
      bench.send_marker(3, bench.port_cycle[3] + 3, gap);
      bench.port_cycle[3] += 3;
      bench.traffic(3, 1, 5, 30, 0, 0, CONTEXT_EXACT, 0, 0, 0, FLAG_SET);
      wait_all_sent();
      wait_ns(500.0);
    end
    wait_records();
    bench.records_lost = '{0, 0, 0, 0};
    read_status(status);
    if (status[47:16] != 32'h0606_0600)
      bench.error($sformatf("dropped-frame counters %08h after six configuration frames on ports B, C and D",
                            status[47:16]));
    if (status[BACKPRESSURE_BIT])
      bench.error($sformatf("link back-pressure bit set with the link never full: status %016h", status));
    bench.records_lost = '{0, 0, 0, 0};

    // every port floods while the link stands, all from one cycle, as an idle port keeps only the newest spans
    bench.align_cycles(bench.latest_cycle());
    mclk_paused = 1;
    bench.traffic(0, 400, 3, 12, 0, 0, CONTEXT_EXACT, 0, 1, 1);
    bench.traffic(1, 700, 3, 12, 0, 0, CONTEXT_EXACT, 0, 1, 1);
    bench.traffic(2, 400, 3, 12, 0, 0, CONTEXT_EXACT, 0, 1, 1);
    bench.traffic(3, 420, 3, 12, 0, 0, CONTEXT_EXACT, 0, 1, 1);
    wait_all_sent();

    // a slow link lets single events in between drops, then it stands again
    mclk_period = 400.0;
    mclk_paused = 0;
    bench.traffic(1, 300, 3, 12, 0, 0, CONTEXT_EXACT, 0, 1, 1);
    wait_sent(1);
    mclk_paused = 1;
    bench.traffic(1, 40, 3, 12, 0, 0, CONTEXT_EXACT, 0, 1, 1);
    bench.traffic(3, 40, 3, 12, 0, 0, CONTEXT_EXACT, 0, 1, 1);
    wait_all_sent();
    wait_ns(500.0);

    // both FIFOs drain empty before the next event is written
    mclk_period = 10.0;
    mclk_paused = 0;
    wait_link_quiet(3000.0);
    bench.align_cycles(bench.latest_cycle());
    for (int p = 0; p < 4; p++) begin
      bench.port_cycle[p] = bench.span_start(bench.port_cycle[p], 12 * p + 1) + 3;
      bench.send_event(p, bench.port_cycle[p], bench.random_mask(), 0, CONTEXT_EXACT, 0, 0, 0, FLAG_SET);
      bench.traffic(p, 5, 5, 30, 0, 4);
    end
    wait_all_sent();
    wait_records();

    bench.note($sformatf("first drop after %0d %0d %0d %0d records; %0d %0d %0d %0d lost", bench.first_gap_at[0],
                         bench.first_gap_at[1], bench.first_gap_at[2], bench.first_gap_at[3], bench.records_lost[0],
                         bench.records_lost[1], bench.records_lost[2], bench.records_lost[3]));
    first_gaps = 0;
    for (int p = 0; p < 4; p++) begin
      if (bench.first_gap_at[p] < 170)
        bench.error($sformatf("port %0d: first drop after %0d events, before its FIFO was full", p,
                              bench.first_gap_at[p]));
      first_gaps += bench.first_gap_at[p];
    end
    if (first_gaps < 512 + 4 * 170)
      bench.error($sformatf("drops began after %0d events in all, before the record FIFO was full", first_gaps));
    read_status(status);
    lost = '{bench.records_lost[0], 6 + bench.records_lost[1], 6 + bench.records_lost[2], 6 + bench.records_lost[3]};
    for (int p = 0; p < 4; p++) begin
      if (status[16 + 8 * p +: 8] != 8'(lost[p]))
        bench.error($sformatf("port %0d: dropped-frame counter %0d for %0d lost frames", p, status[16 + 8 * p +: 8],
                              lost[p]));
    end
    if (status[15:0] != 16'h0)
      bench.error($sformatf("no-context counters %04h after the overflow", status[15:0]));

    // the floods stood on a full record FIFO, and the load of that status record cleared the flag
    if (!status[BACKPRESSURE_BIT])
      bench.error($sformatf("no link back-pressure bit after the floods: status %016h", status));
    check_backpressure("the status record after the one that saw the floods", 1'b0);
    status_in_backpressure();
  endtask

  // The first STATUS is loaded while records wait on the full record FIFO, and the second comes while the first
  // status record still waits, so it sends nothing. Back-pressure lasts through the load's cycle and after it, so
  // the next status record reads it again.
  task automatic status_in_backpressure();
    int received;
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    fill_record_fifo();
    received = bench.status_received;
    bench.request_status();
    wait_all_sent();
    wait_ns(1000.0);
    bench.configure(OP_STATUS, 12'h000, 32'h0);
    wait_all_sent();
    wait_ns(1000.0);
    mclk_paused = 0;
    wait_records();
    if (bench.status_received != received + 1)
      bench.error($sformatf("%0d status records for a request in back-pressure and one while its record waited",
                            bench.status_received - received));
    else if (!bench.status_records[bench.status_records.size() - 1][BACKPRESSURE_BIT])
      bench.error($sformatf("status %016h loaded in back-pressure lacks the link back-pressure bit",
                            bench.status_records[bench.status_records.size() - 1]));
    check_backpressure("the status record after one loaded in back-pressure", 1'b1);
    check_backpressure("a second status record with the link quiet", 1'b0);
  endtask

  // configuration during and between runs
  task automatic test_config();
    logic [63:0] status;

    // registers after reset, and a LAG write refused during a run
    bench.flush_frames();
    chip_reset();
    wait_ns(100.0);
    expect_status("after reset", status_word(4'hF, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0, 1'b0));
    bench.short_program();
    begin_run(32'h0010_0000);
    expect_status("after START", status_word(4'hF, 1'b1, 1'b0, 1'b0, 32'h0, 16'h0), CARE_FLAGS);
    bench.align_cycles(0);
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++)
        bench.traffic(p, 10, 5, 40, 0, 6);
      bench.request_status();
    end
    bench.write_register(REG_LAG, 32'h40);
    bench.request_status();
    wait_all_sent();
    wait_records();
    if (bench.status_received != bench.status_requested)
      bench.error($sformatf("%0d status records for %0d requests", bench.status_received, bench.status_requested));
    expect_status("LAG written during a run", status_word(4'hF, 1'b1, 1'b0, 1'b1, 32'h0, 16'h0), CARE_FLAGS);

    // a program write during a run is refused, so the replay keeps its spans
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 15, 20, 200, 0, 6);
    bench.write_instruction(1, instruction(I_VEC, 'hAAAAA, 40, 0));
    bench.write_instruction(3, instruction(I_SCAN, 'h55555, 50, 0));
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 60, 100, 300, 0, 6);
    wait_all_sent();
    wait_records();
    expect_status("program written during a run", status_word(4'hF, 1'b1, 1'b0, 1'b1, 32'h0, 16'h0), CARE_FLAGS);

    // the rings are full and every stream is idle, so the sequencer stands when STOP arrives
    bench.stop_run();
    wait_all_sent();
    wait_ns(1000.0);
    read_status(status);
    if (status[53]) begin
      bench.error($sformatf("STOP did not end the run while the sequencer waited for ring space: status %016h", status));
    end else begin
      bench.start_run();
      read_status(status);
      if (!status[53])
        bench.error($sformatf("START after STOP was refused: status %016h", status));
      bench.align_cycles(0);
      for (int p = 0; p < 4; p++)
        bench.traffic(p, 30, 20, 300, 0, 6);
      wait_all_sent();
      wait_records();
    end

    // START during a run is refused and the run goes on
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 20, 10, 100, 0, 6);
    bench.start_run();
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 40, 10, 100, 0, 6);
    wait_all_sent();
    wait_records();
    expect_status("START during a run", status_word(4'hF, 1'b1, 1'b0, 1'b1, 32'h0, 16'h0), CARE_FLAGS);

    // STOP, then events within and beyond the last span
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 30, 10, 100, 0, 6);
    wait_all_sent();
    wait_records();
    bench.stop_run();
    wait_all_sent();
    wait_ns(1000.0);
    read_status(status);
    if (status[53]) begin
      bench.error($sformatf("STOP did not end the run: status %016h", status));
      bench.short_program();
      fresh_run(32'h0100_0000);
      bench.stop_run();
      wait_all_sent();
      wait_ns(1000.0);
    end
    expect_status("after STOP", status_word(4'hF, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0), CARE_FLAGS);
    for (int p = 0; p < 4; p++) begin
      bench.traffic(p, 1, 1, 5, 0, 0);
      bench.port_cycle[p] += (longint'(1) << 30) + (longint'(1) << 27);
      bench.traffic(p, 3, 1, 5, 0, 0, CONTEXT_NONE);
    end
    wait_all_sent();
    wait_records();

    // START is refused while the streams hold events
    mclk_paused = 1;
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 160, 1, 5, 0, 0, CONTEXT_NONE);
    wait_all_sent();
    wait_ns(2000.0);
    bench.define_program(0, 0);
    bench.add_span(I_VEC, 'h70000, 300);
    bench.add_span(I_SCAN, 'h71000, 200);
    bench.load_program();
    bench.start_run();
    bench.request_status();
    wait_all_sent();
    wait_ns(1000.0);
    mclk_paused = 0;
    wait_records();
    if (bench.status_received != bench.status_requested)
      bench.error("no status record for the request made while the streams held events");
    else if ((bench.status_records[bench.status_records.size() - 1] & CARE_FLAGS) !=
             (status_word(4'h0, 1'b0, 1'b0, 1'b1, 32'h0, 16'h0) & CARE_FLAGS))
      bench.error($sformatf("status %016h while every stream held events after a refused START",
                            bench.status_records[bench.status_records.size() - 1]));
    expect_status("START while the streams held events",
                  status_word(4'hF, 1'b0, 1'b0, 1'b1, 32'h0, bench.nocontext_tally()), CARE_FLAGS | 64'hFFFF);

    // the next run gets the new program's context from cycle 0
    bench.start_run();
    read_status(status);
    if (!status[53])
      bench.error($sformatf("START with idle streams was refused: status %016h", status));
    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 30, 5, 60, 0, 6);
    wait_all_sent();
    wait_records();

    // unknown opcode, unknown register, PORT_ENABLE during a run
    bench.flush_frames();
    chip_reset();
    wait_ns(100.0);
    bench.configure(4'hA, 12'h0, 32'h0);
    expect_status("unknown opcode", status_word(4'hF, 1'b0, 1'b0, 1'b1, 32'h0, 16'h0), CARE_FLAGS);
    chip_reset();
    wait_ns(100.0);
    bench.write_register(12'h002, 32'h1);
    expect_status("unknown register", status_word(4'hF, 1'b0, 1'b0, 1'b1, 32'h0, 16'h0), CARE_FLAGS);
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.write_register(REG_PORT_ENABLE, 32'h0);
    expect_status("PORT_ENABLE during a run", status_word(4'hF, 1'b1, 1'b0, 1'b1, 32'h0, 16'h0), CARE_FLAGS);
    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 10, 5, 60, 0, 6);
    wait_all_sent();
    wait_records();

    // an illegal opcode and a return with an empty stack end the run with a program error
    bench.define_program(0, 1);
    bench.add_span(I_VEC, 'h00500, 100);
    bench.flush_frames();
    chip_reset();
    wait_ns(100.0);
    bench.write_instruction(0, instruction(I_VEC, 'h00500, 100, 0));
    bench.write_instruction(1, instruction(10, 0, 0, 0));
    bench.start_run();
    wait_all_sent();
    wait_ns(1000.0);
    bench.send_event(1, 50, 16'h0003);
    bench.send_event(1, 99, 16'h0100);
    bench.send_event(1, 100, 16'h0200, 0, CONTEXT_NONE);
    bench.send_event(1, 1000, 16'h0400, 0, CONTEXT_NONE);
    wait_all_sent();
    wait_records();
    expect_status("illegal opcode", status_word(4'hF, 1'b0, 1'b1, 1'b0, 32'h0, bench.nocontext_tally()),
                  CARE_FLAGS | 64'hFFFF);
    for (int opcode = 4; opcode <= 8; opcode += 2) begin
      bench.flush_frames();
      chip_reset();
      wait_ns(100.0);
      bench.write_instruction(1, instruction(opcode, 0, 0, 0));
      bench.start_run();
      wait_all_sent();
      wait_ns(1000.0);
      bench.send_event(2, 10, 16'h0003);
      bench.send_event(2, 150, 16'h0100, 0, CONTEXT_NONE);
      wait_all_sent();
      wait_records();
      expect_status($sformatf("opcode %0d with an empty stack", opcode),
                    status_word(4'hF, 1'b0, 1'b1, 1'b0, 32'h0, bench.nocontext_tally()), CARE_FLAGS | 64'hFFFF);
    end

    // a ninth push onto the loop, repeat or call stack
    for (int k = 0; k < 3; k++) begin
      bench.flush_frames();
      chip_reset();
      wait_ns(100.0);
      for (int i = 0; i < 9; i++)
        bench.write_instruction(i, instruction(k == 0 ? I_LOOP : (k == 1 ? 5 : I_CALL), 0, 2, i + 1));
      bench.write_instruction(9, instruction(I_VEC, 'h00600, 100, 0));
      bench.start_run();
      wait_all_sent();
      wait_ns(1000.0);
      bench.send_event(3, 20, 16'h0003, 0, CONTEXT_NONE);
      wait_all_sent();
      wait_records();
      expect_status("a push onto a full stack", status_word(4'hF, 1'b0, 1'b1, 1'b0, 32'h0, bench.nocontext_tally()),
                    CARE_FLAGS | 64'hFFFF);
    end

    // a disabled port stays out of flow control
    bench.short_program();
    fresh_run(32'h0000_0040, 4'b0111);
    bench.align_cycles(0);
    for (int round = 0; round < 6; round++)
      for (int p = 0; p < 3; p++)
        bench.traffic(p, 10, 5, 20, 0, 2);
    wait_all_sent();
    wait_records();
    expect_status("port D disabled", status_word(4'hF, 1'b1, 1'b0, 1'b0, 32'h0, 16'h0), CARE_FLAGS | 64'hFFFF);
  endtask

  // a frame whose beat 0 meets the given fclk edge after rst_n rises
  task automatic access_at_edge(int port, frame_t frame, int access_edge);
    wait_fclk(port, access_edge - 1);
    bench.frame_queue[port].push_back(frame);
  endtask

  // chip reset in mid-traffic, with the link running or standing so that every pipeline is full, then a frame on
  // every port at the third fclk edge, where it is taken, or at the second, where the port is still in reset
  task automatic reset_in_traffic(bit link_stands, int access_edge);
    logic [63:0] status;
    frame_t      access [4];
    bench.long_program();
    fresh_run(32'h0010_0000);
    bench.align_cycles(0);
    mclk_paused = link_stands;
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 200, 20, 200, 0, link_stands ? 0 : 4);
    wait_ns(2000.0 + 37.0 * bench.random_range(0, 99));

    bench.flush_frames();
    rst_n = 0;
    bench.chip_reset_seen();
    mclk_paused = 0;
    wait_ns(71.3);
    wait_all_sent();
    for (int p = 0; p < 4; p++)
      access[p] = bench.make_frame(FRAME_EVENT, {32'(5 + p), 16'h0001 << p}, 0);
    if (access_edge == 3) begin
      access[0] = bench.make_frame(FRAME_CONFIG, {OP_STATUS, 12'h0, 32'h0}, 0);
      bench.status_requested++;
    end
    rst_n = 1;
    fork
      access_at_edge(0, access[0], access_edge);
      access_at_edge(1, access[1], access_edge);
      access_at_edge(2, access[2], access_edge);
      access_at_edge(3, access[3], access_edge);
    join
    wait_all_sent();
    wait_ns(1500.0);
    if (bench.status_received != bench.status_requested)
      bench.error($sformatf("%0d status records after the chip reset, %0d expected",
                            bench.status_received - bench.status_requested + (access_edge == 3), access_edge == 3));
    else if (access_edge == 3 && (bench.status_records[bench.status_records.size() - 1] & ~CARE_IDLE) !=
             status_word(4'h0, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0, 1'b0))
      bench.error($sformatf("status after the chip reset %016h", bench.status_records[bench.status_records.size() - 1]));

    // with no run the events wait in their streams, as their partitions hold no span
    bench.status_requested = bench.status_received;
    read_status(status);
    if (status[57:54] != (access_edge == 3 ? 4'b0001 : 4'b1111))
      bench.error($sformatf("stream idle bits %04b after frames at fclk edge %0d after the chip reset", status[57:54],
                            access_edge));
    bench.soft_reset(5'b01110);
    wait_all_sent();
    wait_ns(1000.0);
    expect_status("after soft reset of ports B to D", status_word(4'hF, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0),
                  CARE_IDLE | CARE_RUNNING | 64'hFFFF_FFFF_0000);

    // the flow program outlives the chip reset
    bench.write_register(REG_LAG, 32'h0010_0000);
    bench.start_run();
    read_status(status);
    if (!status[53])
      bench.error($sformatf("START after the chip reset was refused: status %016h", status));
    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 30, 20, 200, 0, 4);
    wait_all_sent();
    wait_records();
  endtask

  // The flag is seen once, then set again by a flood on the standing link. 10 us into the flood more than 512
  // records have been made, so records wait on the full record FIFO when the chip reset comes. The STATUS frame
  // at the first fclk edge that port A takes after the reset must find the flag clear.
  task automatic reset_in_backpressure();
    frame_t access;
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    backpressure_episode();
    check_backpressure("after a full record FIFO", 1'b1);

    mclk_paused = 1;
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 200, 3, 30, 0, 0);
    wait_ns(10000.0);
    bench.flush_frames();
    rst_n = 0;
    bench.chip_reset_seen();
    mclk_paused = 0;
    wait_ns(71.3);
    wait_all_sent();
    access = bench.make_frame(FRAME_CONFIG, {OP_STATUS, 12'h0, 32'h0}, 0);
    bench.status_requested++;
    rst_n = 1;
    access_at_edge(0, access, 3);
    wait_all_sent();
    wait_ns(1500.0);
    if (bench.status_received != bench.status_requested)
      bench.error("no status record for the STATUS frame at the first fclk edge after a reset in back-pressure");
    else if (bench.status_records[bench.status_records.size() - 1] !==
             status_word(4'hF, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0, 1'b0))
      bench.error($sformatf("status %016h after a chip reset in back-pressure",
                            bench.status_records[bench.status_records.size() - 1]));
  endtask

  // no record may leave after a chip reset until an event arrives, and events with no run wait
  task automatic quick_resets(int count);
    logic [63:0] status;
    bench.short_program();
    for (int i = 0; i < count; i++) begin
      fresh_run(32'h0100_0000);
      bench.align_cycles(0);
      for (int p = 0; p < 4; p++)
        bench.traffic(p, 60, 3, 30, 0, 0);
      wait_ns(800.0 + 3.1 * bench.random_range(0, 300));
      bench.flush_frames();
      rst_n = 0;
      bench.chip_reset_seen();
      wait_ns(40.0);
      wait_all_sent();
      rst_n = 1;
      wait_all_sent();
      wait_ns(300.0);
      for (int p = 0; p < 4; p++)
        bench.send_marker(p, 100 + p, 0);
      for (int p = 0; p < 4; p++)
        bench.push_frame(p, FRAME_EVENT, {32'(200 + p), 16'h8001}, 0);
      wait_all_sent();
      wait_ns(1500.0);
      read_status(status);
      if (status[57:54] != 4'b0000)
        bench.error($sformatf("stream idle bits %04b with events waiting and no run", status[57:54]));
    end
  endtask

  task automatic test_chip_reset();
    quick_resets(16);
    reset_in_traffic(0, 3);
    reset_in_traffic(1, 3);
    reset_in_traffic(0, 2);
    reset_in_traffic(1, 2);
    reset_in_traffic(0, 3);
    reset_in_traffic(1, 3);

    // a reset while a record is on the link, then START in the first cycle, with LAG back at 64 and the ports in step
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 60, 20, 200, 0, 0);
    wait_ns(2500.0);
    while (cap_valid !== 1'b1)
      @(posedge core_clk);
    wait_ns(13.0);
    bench.flush_frames();
    chip_reset(40.0);
    access_at_edge(0, bench.make_frame(FRAME_CONFIG, {OP_START, 12'h0, 32'h0}, 0), 3);
    wait_all_sent();
    wait_ns(1000.0);
    bench.align_cycles(0);
    bench.lockstep_traffic(40, 5, 40, 4);
    wait_all_sent();
    wait_records();
    check_counters("after the chip resets");
    reset_in_backpressure();

    for (int edge_count = 0; edge_count < 6; edge_count++)
      reset_with_clock_stopped(edge_count);
    bench.flush_frames();
    wait_all_sent();
    rst_n = 0;
    test_mode = 0;
    chip_reset();
  endtask

  // In test mode every internal reset follows rst_n alone, so a reset while core_clk stands must clear every register
  // at once. The clock stops at one of six successive edges while every port retires an event every six cycles and
  // the spans arrive every two or four. After the reset no record may leave, and an event at cycle 0 on each port
  // must wait, since no ring holds a span.
  task automatic reset_with_clock_stopped(int edge_count);
    logic [63:0] status;
    bench.flush_frames();
    wait_all_sent();
    rst_n = 0;
    test_mode = 1;
    wait_ns(60.0);
    rst_n = 1;
    bench.chip_reset_seen();
    repeat (4)
      @(posedge core_clk);
    bench.short_program();
    begin_run(32'd64);
    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 300, 1, 3, 0, 0);
    repeat (150 + edge_count)
      @(posedge core_clk);

    core_paused = 1;
    wait_ns(2.0 * core_period);
    bench.flush_frames();
    rst_n = 0;
    bench.chip_reset_seen();
    wait_ns(20.0);
    rst_n = 1;
    wait_ns(20.0);
    core_paused = 0;

    repeat (20)
      @(posedge core_clk);
    for (int p = 0; p < 4; p++)
      bench.push_frame(p, FRAME_EVENT, {32'd0, 16'h0001}, 0);
    wait_all_sent();
    wait_ns(2000.0);
    read_status(status);
    if (status[57:54] != 4'b0000)
      bench.error($sformatf("stream idle bits %04b after an event on every port with no run, reset %0d edges in",
                            status[57:54], edge_count));
  endtask

  // soft reset of each port in mid-traffic
  task automatic test_port_reset();
    int group;
    bench.long_program();
    fresh_run(20000);
    bench.align_cycles(0);

    for (int target = 0; target < 4; target++) begin
      for (int phase = 0; phase < 6; phase++) begin
        group = bench.new_group();
        bench.pending_into_group(target, group);
        for (int i = 0; i < 30; i++) begin
          for (int p = 0; p < 4; p++) begin
            bench.port_cycle[p] += bench.random_range(30, 150);
            bench.send_event(p, bench.port_cycle[p], bench.random_mask(), p == target ? phase : bench.random_range(2, 8),
                             CONTEXT_EXACT, p == target ? group : 0);
          end
          if (i == 12) begin
            bench.soft_reset(5'(1 << target));
            if (target == 0)
              bench.request_status();
          end
        end
        wait_all_sent();
        wait_ns(1500.0);
        for (int p = 0; p < 4; p++)
          bench.traffic(p, 5, 30, 150, 0, 6);
        wait_all_sent();
        wait_records();
        bench.align_cycles(bench.latest_cycle());
      end
    end
    if (bench.status_received != bench.status_requested)
      bench.error($sformatf("%0d status records for %0d requests", bench.status_received, bench.status_requested));

    // a soft reset while the link stands and the port's FIFO holds events, which must be lost
    for (int target = 0; target < 4; target++) begin
      group = bench.new_group(1);
      mclk_paused = 1;
      bench.align_cycles(bench.latest_cycle());
      for (int i = 0; i < 150; i++)
        for (int p = 0; p < 4; p++) begin
          bench.port_cycle[p] += bench.random_range(10, 40);
          bench.send_event(p, bench.port_cycle[p], bench.random_mask(), 0, CONTEXT_EXACT, p == target ? group : 0);
        end
      wait_all_sent();
      bench.soft_reset(5'(1 << target));
      wait_all_sent();
      wait_ns(1500.0);
      mclk_paused = 0;
      wait_ns(1500.0);
      for (int p = 0; p < 4; p++)
        bench.traffic(p, 5, 30, 150, 0, 6);
      wait_all_sent();
      wait_records();
    end

    // a soft reset while the FIFO pointers stand at a non-zero address
    for (int target = 0; target < 4; target++) begin
      bench.traffic(target, 7 + target, 30, 150, 0, 2);
      wait_all_sent();
      wait_records();
      bench.soft_reset(5'(1 << target));
      if (target == 0)
        bench.request_status();
      wait_all_sent();
      wait_ns(1500.0);
      bench.traffic(target, 12, 30, 150, 0, 0);
      wait_all_sent();
      wait_records();
    end
    if (bench.status_received != bench.status_requested)
      bench.error("no status record for the STATUS frame right after the soft reset of port A");

    // port B falls behind the ring while the others run ahead
    bench.soft_reset(5'b00010);
    wait_all_sent();
    wait_ns(1000.0);
    for (int round = 0; round < 10; round++)
      for (int p = 0; p < 4; p++)
        if (p != 1)
          bench.traffic(p, 3, 1000, 3000, 0, 2);
    wait_all_sent();
    wait_records();
    bench.send_event(1, bench.port_cycle[1] + 100, 16'h0001, 0, CONTEXT_NONE);
    bench.port_cycle[1] = bench.latest_cycle() + 100;
    bench.send_event(1, bench.port_cycle[1], 16'h0001);
    bench.traffic(1, 5, 30, 150, 0, 2);
    wait_all_sent();
    wait_records();
    check_counters("after port resets");
  endtask

  // capture link soft reset in mid-traffic
  task automatic test_link_reset();
    int group [4];
    int lost;
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);

    // the record FIFO is full when the reset is asked for, and it is applied once the link runs again
    mclk_paused = 1;
    for (int p = 0; p < 4; p++) begin
      group[p] = bench.new_group();
      bench.traffic(p, 150, 3, 30, 0, 0, CONTEXT_EXACT, group[p]);
    end
    wait_all_sent();
    bench.soft_reset(5'b10000);
    hold_check_after = $realtime + 100000.0;
    wait_all_sent();
    wait_ns(1000.0);
    mclk_paused = 0;
    wait_ns(1000.0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 8, 3, 30, 0, 6);
    wait_all_sent();
    wait_records();
    lost = bench.records_lost[0] + bench.records_lost[1] + bench.records_lost[2] + bench.records_lost[3];
    bench.note($sformatf("link reset with a full record FIFO: %0d records lost", lost));
    if (lost < 400)
      bench.error($sformatf("a link reset with 512 records queued lost only %0d", lost));

    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < 4; p++) begin
        group[p] = bench.new_group();
        bench.pending_into_group(p, group[p]);
      end
      for (int i = 0; i < 40; i++) begin
        for (int p = 0; p < 4; p++) begin
          bench.port_cycle[p] += bench.random_range(3, 30);
          bench.send_event(p, bench.port_cycle[p], bench.random_mask(), 0, CONTEXT_EXACT, group[p]);
        end
        if (i == 15 + 3 * phase)
          bench.soft_reset(5'b10000, phase);
      end
      hold_check_after = $realtime + 100000.0;
      wait_all_sent();
      wait_ns(1000.0);
      for (int p = 0; p < 4; p++)
        bench.traffic(p, 8, 3, 30, 0, 6);
      wait_all_sent();
      wait_records();
      hold_check_after = $realtime;
      bench.note($sformatf("link reset %0d: %0d records lost so far", phase,
                           bench.records_lost[0] + bench.records_lost[1] + bench.records_lost[2] + bench.records_lost[3]));
    end
    check_counters("after link resets");
  endtask

  // each soft reset alone leaves the back-pressure flag set, and sets no clear one
  task automatic soft_resets_keep_backpressure();
    string names [5] = '{"port A", "port B", "port C", "port D", "link"};
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    for (int target = 0; target < 5; target++) begin
      backpressure_episode();
      for (int round = 0; round < 2; round++) begin
        bench.soft_reset(5'(1 << target));
        hold_check_after = $realtime + 5000.0;
        wait_all_sent();
        wait_ns(1500.0);
        if (round == 0)
          check_backpressure($sformatf("soft reset of %s after back-pressure", names[target]), 1'b1);
        else
          check_backpressure($sformatf("soft reset of %s with the flag clear", names[target]), 1'b0);
      end
    end
  endtask

  // flow control
  task automatic test_flow();
    longint      far;
    int          first;
    logic [31:0] lags [4] = '{32'd64, 32'd5000, 32'h0010_0000, 32'h0400_3039};

    // a silent port and an event far ahead, with LAG wider than the spread
    bench.define_program(0, 0);
    bench.add_span(I_VEC, 'h11000, 400);
    bench.add_span(I_RPT, 'h12000, 300);
    bench.add_span(I_SCAN, 'h13000, 700);
    bench.add_span(I_VEC, 'h14000, 600);
    fresh_run(32'h0010_0000);
    bench.align_cycles(0);
    bench.traffic(0, 10, 50, 150, 0, 4);
    far = bench.port_cycle[0] + 300000;
    bench.send_event(0, far, bench.random_mask(), 0);
    bench.port_cycle[0] = far;
    bench.traffic(0, 10, 50, 150, 0, 4);
    bench.traffic(1, 50, 50, 150, 0, 8);
    bench.traffic(3, 50, 50, 150, 0, 8);
    wait_all_sent();
    wait_records();

    // a port that falls behind by more than LAG loses its spans
    fresh_run(64);
    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 5, 50, 150, 0, 2);
    wait_all_sent();
    wait_records();
    far = bench.latest_cycle() + 300000;
    bench.send_event(0, far, bench.random_mask(), 0);
    bench.port_cycle[0] = far;
    bench.traffic(0, 5, 50, 150, 0, 4);
    wait_all_sent();
    wait_records();
    bench.traffic(1, 6, 50, 150, 0, 4, CONTEXT_NONE);
    bench.traffic(3, 3, 50, 150, 0, 4, CONTEXT_NONE);
    bench.port_cycle[3] = bench.port_cycle[0] - 30;
    bench.traffic(3, 10, 50, 150, 0, 4, CONTEXT_EITHER);
    wait_all_sent();
    wait_records();
    check_counters("LAG smaller than the spread");

    // ports A and C fall behind port B by more than LAG after the run has ended, so their rings keep only the end
    // span, which their first events precede
    bench.define_program(0, 1);
    bench.add_span(I_VEC, 'h15000, 100);
    fresh_run(64);
    bench.align_cycles(0);
    bench.send_event(1, 1000000, bench.random_mask(), 0, CONTEXT_NONE);
    wait_all_sent();
    wait_records();
    wait_ns(500.0);
    bench.send_event(0, 50, bench.random_mask(), 0, CONTEXT_NONE);
    bench.send_event(0, 99, bench.random_mask(), 0, CONTEXT_NONE);
    bench.send_event(0, 100, bench.random_mask(), 0, CONTEXT_NONE);
    bench.send_event(2, 99, bench.random_mask(), 0, CONTEXT_NONE);
    bench.send_event(2, 2000000, bench.random_mask(), 0, CONTEXT_NONE);
    wait_all_sent();
    wait_records();
    check_counters("behind the end span");

    // the idle ports' horizons follow the tester horizon less LAG, for LAG of several sizes
    foreach (lags[k]) begin
      long_spans(lags[k]);
      for (int p = 0; p < 4; p++)
        bench.traffic(p, 4, 1000, 90000, 0, 2);
      wait_all_sent();
      wait_records();
      far = bench.latest_cycle() + 4 * longint'(lags[k]) + 20000000;
      bench.send_event(0, far, bench.random_mask(), 0);
      bench.port_cycle[0] = far;
      wait_all_sent();
      wait_records();
      for (int p = 1; p < 4; p++) begin
        bench.port_cycle[p] += 100;
        bench.send_event(p, bench.port_cycle[p], bench.random_mask(), 0, CONTEXT_NONE);
        bench.port_cycle[p] = far - lags[k] / 2 + p;
        bench.send_event(p, bench.port_cycle[p], bench.random_mask(), 0);
      end
      wait_all_sent();
      wait_records();
      check_counters($sformatf("LAG %0d", lags[k]));
    end

    // a backlogged port keeps its spans while another port waits far ahead
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    mclk_paused = 1;
    bench.traffic(0, 172, 2, 10, 0, 0);
    bench.traffic(2, 172, 2, 10, 0, 0);
    bench.traffic(3, 172, 2, 10, 0, 0);
    wait_all_sent();
    for (int i = 0; i < 160; i++) begin
      bench.port_cycle[1] = bench.span_start(bench.port_cycle[1], 2) + bench.random_range(0, 20);
      bench.send_event(1, bench.port_cycle[1], bench.random_mask(), 0);
    end
    bench.port_cycle[0] += 100000;
    bench.send_event(0, bench.port_cycle[0], bench.random_mask(), 0);
    bench.traffic(0, 5, 2, 10, 0, 0);
    wait_all_sent();
    wait_ns(3000.0);
    mclk_paused = 0;
    wait_records();
    check_counters("backlog behind a far port");

    // four ports that wait for the arbiter take turns, once the record FIFO is full
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    mclk_paused = 1;
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 200, 2, 10, 0, 0);
    wait_all_sent();
    wait_ns(1000.0);
    first = bench.record_ports.size();
    mclk_paused = 0;
    wait_records();
    bench.check_rotation(first + 560, first + 760);

    // one port at full rate with the sequencer far ahead
    bench.short_program();
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    bench.traffic(0, 600, 3, 30, 0, 0);
    wait_all_sent();
    wait_records();
    check_counters("one port at full rate");
  endtask

  // retirement rate of one port draining a backlog of window hits
  task automatic test_drain();
    real cycles;
    int  count;
    bench.short_program();
    fclk_period[2] = 2.5;
    mclk_period = 1.0;
    fresh_run(32'h0100_0000);
    bench.align_cycles(0);
    bench.measure_port_times = 1;
    bench.traffic(2, 300, 4, 14, 0, 0);
    wait_all_sent();
    wait_records();
    count = bench.port_record_times[2].size();
    if (count < 300) begin
      bench.fail($sformatf("%0d records of port C", count));
    end else begin
      cycles = (bench.port_record_times[2][260] - bench.port_record_times[2][40]) / 220.0 / core_period;
      $display("FIGURE event_core_cycles %0.3f", cycles);
      if (cycles > 3.02)
        bench.error($sformatf("port C retired one event per %0.3f core cycles from its backlog", cycles));
    end
    check_counters("after the drain");

    history_backlog(10);
    history_backlog(15);
  endtask

  // a backlog of history hits, each sixteen spans past the last and the given number of spans into its coarse
  // segment, within a full ring, where each must still be retired within 12 core cycles
  task automatic history_backlog(int into_segment);
    real    cycles;
    int     count;
    int     first;
    longint cycle;
    bench.short_program();
    fresh_run(32'd64);
    bench.align_cycles(0);
    cycle = bench.cycle_in_span(0, into_segment);
    bench.send_event(2, cycle, bench.random_mask(), 0);
    wait_all_sent();
    wait_records();
    wait_ns(5000.0);
    first = bench.port_record_times[2].size();
    for (int i = 0; i < 15; i++) begin
      cycle = bench.cycle_in_span(cycle, 16);
      bench.send_event(2, cycle, bench.random_mask(), 0);
    end
    wait_all_sent();
    wait_records();
    count = bench.port_record_times[2].size() - first;
    if (count != 15) begin
      bench.error($sformatf("%0d records of port C from its history backlog", count));
    end else begin
      cycles = (bench.port_record_times[2][first + 14] - bench.port_record_times[2][first + 1]) / 13.0 / core_period;
      bench.note($sformatf("port C retired one history hit per %0.3f core cycles, %0d spans into each segment", cycles,
                           into_segment));
      if (cycles > 12.05)
        bench.error($sformatf("port C retired one history hit per %0.3f core cycles from its backlog", cycles));
    end
    check_counters("after the history backlog");
  endtask

  // pass or fail
  task automatic finish_bench();
    for (int p = 0; p < 4; p++) begin
      if (bench.pending_mandatory(p) != 0)
        bench.error($sformatf("port %0d: %0d records never arrived", p, bench.pending_mandatory(p)));
    end
    bench.note($sformatf("records per port %0d %0d %0d %0d, %0d allowed losses", bench.records_received[0],
                         bench.records_received[1], bench.records_received[2], bench.records_received[3],
                         bench.records_lost[0] + bench.records_lost[1] + bench.records_lost[2] + bench.records_lost[3]));
    if (bench.error_count != 0) begin
      $display("BENCH FAIL: %0d errors", bench.error_count);
      $finish;
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    int    seed;
    string case_names;
    if ($value$plusargs("period_ns=%f", core_period))
      bench.note($sformatf("core_clk period %0.3f ns", core_period));
    if ($value$plusargs("seed=%d", seed))
      bench.random_state = 32'h1234_5679 ^ seed;
    void'($value$plusargs("test=%s", bench.test_name));
    bench.trace = $test$plusargs("trace");
    rst_n = 0;
    case (bench.test_name)
      "workload": test_workload();
      "drain": test_drain();
      "history": test_history();
      "wrap": test_wrap(1);
      "wrap_burst": test_wrap(0);
      "overflow": test_overflow();
      "config": test_config();
      "chip_reset": test_chip_reset();
      "silent_port": test_silent_port();
      "soft_reset": begin
        test_port_reset();
        test_link_reset();
        soft_resets_keep_backpressure();
      end
      "flow": test_flow();
      "cases": begin
        if (!$value$plusargs("cases=%s", case_names))
          bench.fail("+cases= names no case");
        test_cases(case_names);
      end
      default: bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
    finish_bench();
  end

endmodule

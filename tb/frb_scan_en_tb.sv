module frb_scan_en_tb;

  import frb_tb_pkg::*;

  frb_bench bench = new();

  // clocks and pins
  real core_period = 8.695;
  real fclk_period [4] = '{10.0, 10.011, 9.989, 10.004};
  real fclk_phase [4] = '{1.1, 3.7, 6.2, 8.9};
  real mclk_period = 10.0;

  logic       core_clk = 0;
  logic       fclk [4] = '{0, 0, 0, 0};
  logic       mclk = 0;
  logic       rst_n = 0;
  logic [7:0] rx_data [4] = '{0, 0, 0, 0};
  logic       rx_frame [4] = '{0, 0, 0, 0};
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [3:0] scan_in = 0;

  // two chips on the same pins, except that the held chip keeps scan_en and scan_in at 0
  localparam int TOGGLED = 0;
  localparam int HELD = 1;
  localparam int STATUS_FRAMES = 12;

  string       chip_name [2] = '{"toggled chip", "held chip"};
  logic        cap_clk [2];
  logic [15:0] cap_data [2];
  logic        cap_valid [2];

  // the pad models' outputs are tristate nets, which Verilator cannot drive into an array
  for (genvar c = 0; c < 2; c++) begin : g_chip
    wire [3:0]  scan_out_pins;
    wire        cap_clk_pin;
    wire [15:0] cap_data_pins;
    wire        cap_valid_pin;

    assign cap_clk[c] = cap_clk_pin;
    assign cap_data[c] = cap_data_pins;
    assign cap_valid[c] = cap_valid_pin;

    frb_top chip (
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
      .cap_clk    (cap_clk_pin),
      .cap_data   (cap_data_pins),
      .cap_valid  (cap_valid_pin),
      .test_mode  (test_mode),
      .scan_en    (c == TOGGLED ? scan_en : 1'b0),
      .scan_in    (c == TOGGLED ? scan_in : 4'h0),
      .scan_out   (scan_out_pins)
    );
  end

  initial begin
    #0.37;
    forever begin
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

  initial begin
    #2.9;
    forever begin
      mclk = 1;
      #(mclk_period / 2.0);
      mclk = 0;
      #(mclk_period / 2.0);
    end
  end

  // watchdog
  realtime watchdog_ns = 1000000.0;

  initial begin
    #(watchdog_ns);
    bench.fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // scan stimulus
  // scan_en and scan_in draw from a generator of their own, so that another scan pattern leaves
  // the frames as they were
  int unsigned scan_random_state = 32'h9E37_79B9;
  int          core_cycles = 0;
  int          scan_en_cycles = 0;
  int          scan_en_rises = 0;
  int          scan_in_changes = 0;
  int          stretch = 0;
  int          longest_stretch = 0;

  function automatic int unsigned scan_random();
    scan_random_state ^= scan_random_state << 13;
    scan_random_state ^= scan_random_state >> 17;
    scan_random_state ^= scan_random_state << 5;
    return scan_random_state;
  endfunction

  always @(negedge core_clk) begin
    logic       next_enable;
    logic [3:0] next_in;
    if (scan_random() % 20 == 0) begin
      next_enable = 1'(scan_random() % 2);
      if (next_enable && !scan_en)
        scan_en_rises++;
      scan_en = next_enable;
    end
    if (scan_random() % 20 == 0) begin
      next_in = 4'(scan_random() % 16);
      if (next_in != scan_in)
        scan_in_changes++;
      scan_in = next_in;
    end

    core_cycles++;
    if (scan_en) begin
      scan_en_cycles++;
      stretch++;
      if (stretch > longest_stretch)
        longest_stretch = stretch;
    end else begin
      stretch = 0;
    end
  end

  // frame drivers, one per port, for both chips
  bit port_busy [4] = '{0, 0, 0, 0};

  for (genvar p = 0; p < 4; p++) begin : g_driver
    initial begin
      frame_t frame;
      forever begin
        @(negedge fclk[p]);
        rx_frame[p] = 0;
        if (bench.frame_queue[p].size() == 0) begin
          port_busy[p] = 0;
          continue;
        end
        port_busy[p] = 1;
        frame = bench.frame_queue[p].pop_front();
        repeat (frame.gap)
          @(negedge fclk[p]);
        for (int beat = 0; beat < frame.beats; beat++) begin
          if (beat > 0)
            @(negedge fclk[p]);
          rx_frame[p] = (beat == 0) || (beat == 1 && frame.kind == FRAME_CONFIG);
          rx_data[p] = frame.payload[47 - 8 * beat -: 8];
        end
      end
    end
  end

  task automatic wait_all_sent();
    for (int p = 0; p < 4; p++)
      while (bench.frame_queue[p].size() != 0 || port_busy[p])
        @(posedge core_clk);
  endtask

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  // capture link monitors
  // the held chip's records go to the package's checks, and the toggled chip's are compared
  // with them
  logic [63:0] records [2][$];
  realtime     last_record_time [2] = '{0.0, 0.0};

  function automatic void take_record(int chip, logic [63:0] record);
    records[chip].push_back(record);
    last_record_time[chip] = $realtime;
    if (chip == HELD)
      bench.take_record(record);
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_monitor
    logic [15:0] beats [4];
    int          beat_count = 0;

    always @(negedge rst_n)
      beat_count = 0;

    always @(posedge cap_clk[c]) begin
      if (rst_n === 1'b1) begin
        if (cap_valid[c] === 1'b1) begin
          beats[beat_count] = cap_data[c];
          beat_count++;
          if (beat_count == 4) begin
            beat_count = 0;
            take_record(c, {beats[0], beats[1], beats[2], beats[3]});
          end
        end else if (beat_count != 0) begin
          bench.error($sformatf("%s: record cut after %0d beats", chip_name[c], beat_count));
          beat_count = 0;
        end
      end
    end
  end

  // link pins of both chips, a quarter period after every mclk edge
  bit      lanes_compared = 0;
  int      lane_samples = 0;
  int      lane_differences = 0;
  string   first_difference_text = "";

  always @(posedge rst_n)
    lanes_compared = 1;

  always @(mclk) begin
    #(mclk_period / 4.0);
    if (lanes_compared) begin
      lane_samples++;
      if ({cap_clk[TOGGLED], cap_valid[TOGGLED], cap_data[TOGGLED]} !== {cap_clk[HELD], cap_valid[HELD], cap_data[HELD]}) begin
        if (lane_differences == 0)
          first_difference_text = $sformatf("at %0.1f ns cap_clk %b cap_valid %b cap_data %04h, held chip %b %b %04h",
                                            $realtime, cap_clk[TOGGLED], cap_valid[TOGGLED], cap_data[TOGGLED],
                                            cap_clk[HELD], cap_valid[HELD], cap_data[HELD]);
        lane_differences++;
      end
    end
  end

  task automatic wait_link_quiet(realtime quiet_ns, realtime timeout_ns = 200000.0);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    for (int c = 0; c < 2; c++) begin
      while ($realtime - last_record_time[c] < quiet_ns || cap_valid[c] === 1'b1) begin
        @(posedge core_clk);
        if ($realtime > deadline) begin
          bench.error($sformatf("%s: the capture link did not fall quiet within %0.0f ns", chip_name[c], timeout_ns));
          return;
        end
      end
    end
  endtask

  task automatic wait_records(realtime timeout_ns = 400000.0);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (bench.all_pending_mandatory() != 0) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        bench.show_pending();
        bench.fail($sformatf("held chip: records missing after %0.0f ns", timeout_ns));
      end
    end
  endtask

  task automatic read_status(output logic [63:0] status);
    realtime deadline;
    bench.request_status();
    deadline = $realtime + 100000.0;
    while (bench.status_received < bench.status_requested) begin
      @(posedge core_clk);
      if ($realtime > deadline)
        bench.fail($sformatf("held chip: no status record after %0d requests", bench.status_requested));
    end
    status = bench.status_records[bench.status_records.size() - 1];
  endtask

  // checks of one part
  function automatic void count_status(string part, int chip, int first, output int count, output int unlike,
                                       input logic [63:0] expected, input logic [63:0] care);
    int config_errors;
    int program_errors;
    count = 0;
    unlike = 0;
    config_errors = 0;
    program_errors = 0;
    for (int i = first; i < records[chip].size(); i++) begin
      if (records[chip][i][63:62] == 2'd2) begin
        count++;
        config_errors += int'(records[chip][i][51]);
        program_errors += int'(records[chip][i][52]);
        if ((records[chip][i] & care) != (expected & care))
          unlike++;
      end
    end
    bench.note($sformatf("%s, %s: %0d status records, configuration error in %0d, program error in %0d", part,
                         chip_name[chip], count, config_errors, program_errors));
    if (config_errors != 0 || program_errors != 0)
      bench.error($sformatf("%s, %s: configuration error in %0d and program error in %0d of %0d status records", part,
                            chip_name[chip], config_errors, program_errors, count));
  endfunction

  function automatic void split_records(int chip, int first, output logic [63:0] all [$],
                                        output logic [63:0] fails [$]);
    all.delete();
    fails.delete();
    for (int i = first; i < records[chip].size(); i++) begin
      all.push_back(records[chip][i]);
      if (records[chip][i][63:62] != 2'd2)
        fails.push_back(records[chip][i]);
    end
  endfunction

  // the toggled chip's records in order against the held chip's, and every sample of the link pins
  function automatic void compare_chips(string part, int first [2]);
    logic [63:0] all [2][$];
    logic [63:0] fails [2][$];
    int          differences;
    int          first_difference;
    for (int c = 0; c < 2; c++)
      split_records(c, first[c], all[c], fails[c]);

    differences = 0;
    first_difference = -1;
    for (int i = 0; i < fails[TOGGLED].size() && i < fails[HELD].size(); i++) begin
      if (fails[TOGGLED][i] != fails[HELD][i]) begin
        if (first_difference < 0)
          first_difference = i;
        differences++;
      end
    end
    bench.note($sformatf("%s: %0d records (%0d fail records) from the toggled chip, %0d (%0d) from the held chip, %0d fail records differ",
                         part, all[TOGGLED].size(), fails[TOGGLED].size(), all[HELD].size(), fails[HELD].size(),
                         differences));
    if (first_difference >= 0)
      bench.error($sformatf("%s: fail record %0d of the toggled chip is %s, the held chip sent %s", part,
                            first_difference, show_record(fails[TOGGLED][first_difference]),
                            show_record(fails[HELD][first_difference])));
    else if (all[TOGGLED] != all[HELD])
      bench.error($sformatf("%s: the toggled chip sent %0d records with %0d fail records, the held chip %0d with %0d",
                            part, all[TOGGLED].size(), fails[TOGGLED].size(), all[HELD].size(), fails[HELD].size()));

    bench.note($sformatf("%s: link pins differ in %0d of %0d samples", part, lane_differences, lane_samples));
    if (lane_differences != 0)
      bench.error($sformatf("%s: link pins of the two chips differ in %0d samples, first %s", part, lane_differences,
                            first_difference_text));
    lane_samples = 0;
    lane_differences = 0;
  endfunction

  // status frames from the chip reset on
  task automatic status_part();
    int          first [2];
    int          count;
    int          unlike;
    logic [63:0] clean;
    clean = status_word(4'hF, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0);
    wait_ns(150.0);
    rst_n = 1;
    wait_ns(200.0);

    first = '{records[0].size(), records[1].size()};
    for (int i = 0; i < STATUS_FRAMES; i++)
      bench.request_status(5);
    wait_all_sent();
    wait_link_quiet(1000.0);

    for (int c = 0; c < 2; c++) begin
      count_status("status frames", c, first[c], count, unlike, clean, '1);
      if (count != STATUS_FRAMES)
        bench.error($sformatf("%s: %0d status records for %0d STATUS frames", chip_name[c], count, STATUS_FRAMES));
      else if (unlike != 0)
        bench.error($sformatf("%s: %0d of %0d status records differ from %016h", chip_name[c], unlike, count, clean));
      if (records[c].size() - first[c] != count)
        bench.error($sformatf("%s: %0d records other than status", chip_name[c], records[c].size() - first[c] - count));
    end
    compare_chips("status frames", first);
    check_scan_stimulus("status frames", 0.15, 1);
  endtask

  // a run with events on every port
  task automatic workload_part();
    int          first [2];
    int          count;
    int          unlike;
    logic [63:0] status;
    logic [63:0] expected;
    bench.flush_frames();
    wait_all_sent();
    rst_n = 0;
    wait_ns(60.0);
    rst_n = 1;
    bench.chip_reset_seen();
    wait_ns(200.0);

    first = '{records[0].size(), records[1].size()};
    bench.short_program();
    bench.write_register(REG_LAG, 32'h0100_0000);
    bench.write_register(REG_PORT_ENABLE, 32'h0000_000F);
    bench.load_program();
    bench.start_run();
    read_status(status);
    if (!status[53])
      bench.error($sformatf("held chip: run did not start, status %016h", status));

    bench.align_cycles(0);
    for (int p = 0; p < 4; p++)
      bench.traffic(p, 150, 3, 30, 0, 4);
    wait_all_sent();
    wait_records();
    wait_link_quiet(1000.0);
    read_status(status);
    wait_link_quiet(1000.0);

    expected = status_word(4'hF, 1'b1, 1'b0, 1'b0, 32'h0, bench.nocontext_tally());
    for (int c = 0; c < 2; c++) begin
      count_status("run", c, first[c], count, unlike, expected, CARE_FLAGS | CARE_COUNTERS);
      if (c == HELD && unlike != 0)
        bench.error($sformatf("held chip: %0d of %0d status records of the run differ from %016h under %016h", unlike,
                              count, expected, CARE_FLAGS | CARE_COUNTERS));
    end
    compare_chips("run", first);
    check_scan_stimulus("run", 0.3, 20);
  endtask

  // a part judges nothing unless scan_en was 1 for a good share of it
  task automatic check_scan_stimulus(string part, real least_share, int least_rises);
    real share;
    share = core_cycles > 0 ? real'(scan_en_cycles) / core_cycles : 0.0;
    bench.note($sformatf("%s: scan_en was 1 in %0d of %0d core cycles, rose %0d times, longest stretch %0d cycles; scan_in changed %0d times",
                         part, scan_en_cycles, core_cycles, scan_en_rises, longest_stretch, scan_in_changes));
    if (share < least_share || scan_en_rises < least_rises)
      bench.error($sformatf("%s: scan_en was 1 in %0.2f of the core cycles and rose %0d times, at least %0.2f and %0d needed",
                            part, share, scan_en_rises, least_share, least_rises));
    core_cycles = 0;
    scan_en_cycles = 0;
    scan_en_rises = 0;
    scan_in_changes = 0;
    longest_stretch = stretch;
  endtask

  task automatic finish_bench();
    for (int p = 0; p < 4; p++)
      if (bench.pending_mandatory(p) != 0)
        bench.error($sformatf("held chip, port %0d: %0d records never arrived", p, bench.pending_mandatory(p)));
    if (bench.error_count != 0)
      $display("BENCH FAIL: %0d errors", bench.error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int seed;
    bench.test_name = "scan_en";
    if ($value$plusargs("seed=%d", seed)) begin
      bench.random_state ^= seed;
      scan_random_state ^= seed;
    end
    status_part();
    workload_part();
    finish_bench();
  end

endmodule
